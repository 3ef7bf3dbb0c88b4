`timescale 1ns/1ps

module four_state_tb;
  import giewont_pkg::*;

  parameter int RESET_CYCLES = 8;
  parameter int TIMEOUT = 40000;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   in_valid = 1'b0;
  logic                   in_ready;
  logic [BEAT_BITS-1:0]   in_data = 'x;
  logic                   out_valid;
  logic                   out_ready = 1'b0;
  logic [BEAT_BITS-1:0]   out_data;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  giewont_mtb dut (.*);

  always #0.444 clk = ~clk;

  wire [TILES-1:0] digest_valid = {
    dut.u_tile_7.digest_valid, dut.u_tile_6.digest_valid, dut.u_tile_5.digest_valid, dut.u_tile_4.digest_valid,
    dut.u_tile_3.digest_valid, dut.u_tile_2.digest_valid, dut.u_tile_1.digest_valid, dut.u_tile_0.digest_valid
  };

  int cycle = 0;
  int checked = 0;
  int unknown = 0;
  int status_beats = 0;
  int digest_beats = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic report_unknown(string name, string value);
    if (unknown < 20) $display("FAIL cycle %0d: %s is %s", cycle, name, value);
    unknown++;
  endtask

  // Sample halfway through each cycle, from the last edge of the minimum reset on, when every
  // pipeline that the reset must clear has been cleared.
  always @(negedge clk) begin
    if (cycle >= RESET_CYCLES) begin
      checked++;
      if ($isunknown(in_ready)) report_unknown("in_ready", $sformatf("%b", in_ready));
      if ($isunknown(out_valid)) report_unknown("out_valid", $sformatf("%b", out_valid));
      for (int t = 0; t < TILES; t++) begin
        if ($isunknown(digest_valid[t])) begin
          report_unknown($sformatf("u_tile_%0d.digest_valid", t), $sformatf("%b", digest_valid[t]));
        end
      end
      if (out_valid === 1'b1 && $isunknown(out_data)) report_unknown("out_data", $sformatf("%h", out_data));
    end
  end

  always @(posedge clk) begin
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      if (out_data[BEAT_BITS-1] === 1'b1) status_beats <= status_beats + 1;
      else digest_beats <= digest_beats + 1;
    end
  end

  // Data is left unknown whenever in_valid is low.
  task automatic send(logic [BEAT_BITS-1:0] beat);
    in_valid <= 1'b1;
    in_data <= beat;
    @(posedge clk);
    while (in_ready !== 1'b1) @(posedge clk);
    in_valid <= 1'b0;
    in_data <= 'x;
  endtask

  function automatic logic [BEAT_BITS-1:0] header(logic [2:0] kind, logic [3:0] k, logic [15:0] tag);
    logic [BEAT_BITS-1:0] beat;
    beat = '0;
    beat[255] = 1'b1;
    beat[254:252] = kind;
    beat[251:248] = k;
    beat[247] = 1'b1;
    beat[15:0] = tag;
    return beat;
  endfunction

  function automatic logic [BEAT_BITS-1:0] canonical_beat();
    logic [BEAT_BITS-1:0] beat;
    for (int lane = 0; lane < 8; lane++) begin
      beat[32 * lane +: 32] = {1'b0, 31'($urandom % 32'h7fff_ffff)};
    end
    return beat;
  endfunction

  // out_ready wanders so that the output register also holds beats
  always @(posedge clk) out_ready <= ($urandom % 4) != 0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // a bad header, a constant packet, then a tree of two leaves with every digest
    send(header(3'd5, 4'd0, 16'h0001));
    send(header(TYPE_CONSTANTS, 4'd0, 16'h0002));
    for (int b = 0; b < CONSTANTS / 8; b++) send(canonical_beat());
    send(header(TYPE_TREE, 4'd1, 16'h0003));
    repeat (2) send(canonical_beat());

    // three status beats and three digests (two leaves and the root)
    while (status_beats < 3 && cycle < TIMEOUT) @(posedge clk);
    repeat (4) @(posedge clk);
    $display("FIGURE four_state_cycles %0d", checked);
    $display("FIGURE four_state_unknown %0d", unknown);
    if (status_beats < 3 || digest_beats < 3) begin
      $display("FAIL four-state: %0d of 3 status beats and %0d of 3 digests after %0d cycles", status_beats,
               digest_beats, cycle);
    end else if (unknown > 0) begin
      $display("FAIL four-state: %0d unknown control samples in %0d cycles", unknown, checked);
    end else begin
      $display("PASS four-state: no unknown control output in %0d cycles, %0d status beats, %0d digests", checked,
               status_beats, digest_beats);
    end
    $finish;
  end

endmodule
