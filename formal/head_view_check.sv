module head_view_check
  import giewont_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic                 in_valid,
  input logic [BEAT_BITS-1:0] in_data,
  input logic                 out_ready
);

  localparam int ENTRIES = 16;

  // codes of the collector's output states
  localparam logic [2:0] EMIT_IDLE = 3'd0;
  localparam logic [2:0] EMIT_START = 3'd1;
  localparam logic [2:0] EMIT_DIGESTS = 3'd2;
  localparam logic [2:0] EMIT_STATUS = 3'd3;
  localparam logic [2:0] EMIT_SENT = 3'd4;

  logic                   in_ready;
  logic                   out_valid;
  logic [BEAT_BITS-1:0]   out_data;
  logic [SCAN_CHAINS-1:0] scan_out;

  giewont_mtb dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  // job entries in use, counted from the head
  logic [ENTRIES-1:0] in_use;
  logic [3:0]         offset [ENTRIES];
  logic               head_entry_valid;

  assign head_entry_valid = dut.u_job_scheduler.entry_valid[dut.u_job_scheduler.head];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      offset[e] = 4'(e) - dut.u_job_scheduler.head;
      in_use[e] = {1'b0, offset[e]} < dut.u_job_scheduler.entries_used;
    end
  end

  // every flop starts at 0, so the synchronized reset is low at the first edge
  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  // The head view is set whenever entry 0 is valid, so a view that also took entry 0 alone would be
  // the same. The other assertions make this inductive, since entries are taken at the tail and freed
  // at the head, and the collector sends a status beat only for a valid head.
  always @(posedge clk) begin
    assert (!(dut.u_job_scheduler.entry_valid[0] && !dut.u_job_scheduler.view_valid));
    if (started) begin
      assert (dut.u_job_scheduler.head_select == ENTRIES'(1) << dut.u_job_scheduler.head);
      assert (dut.u_job_scheduler.tail_select == ENTRIES'(1) << dut.u_job_scheduler.tail);
      assert (dut.u_job_scheduler.entries_used <= 5'(ENTRIES));
      assert (dut.u_job_scheduler.tail == dut.u_job_scheduler.head + dut.u_job_scheduler.entries_used[3:0]);
      assert (dut.u_job_scheduler.entry_valid == in_use);
      assert (!(dut.u_job_scheduler.taking && dut.u_job_scheduler.entries_used == 5'(ENTRIES)));
      assert (!(dut.u_config_decoder.alloc && dut.u_job_scheduler.taking));
      assert (!(dut.u_digest_collector.status_sent && !head_entry_valid));
      assert (!(dut.u_digest_collector.status_sent && dut.u_digest_collector.emit_state != EMIT_SENT));
      assert (!(dut.u_digest_collector.out_valid_q && dut.u_digest_collector.out_status
                && dut.u_digest_collector.emit_state != EMIT_SENT));
      assert (!(dut.u_digest_collector.emit_state inside {EMIT_START, EMIT_DIGESTS, EMIT_STATUS, EMIT_SENT} && !head_entry_valid));
      assert (!(dut.u_digest_collector.emit_state == EMIT_IDLE && dut.u_digest_collector.head_valid && !head_entry_valid));
    end
  end

endmodule
