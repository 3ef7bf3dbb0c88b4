`timescale 1ns/1ps

module top_smoke_tb;

  localparam int MAX_BEATS = 4096;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [255:0] in_data = '0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [255:0] out_data;
  logic [79:0]  scan_out;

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

  always #0.444 clk = ~clk;

  logic [255:0] inputs [MAX_BEATS];
  logic [255:0] expected [MAX_BEATS];
  string        input_file;
  string        expected_file;
  int           beats;
  int           outputs;
  int           permutations;
  int           throttle;
  longint       cycle = 0;
  int           sent = 0;
  int           received = 0;
  int           errors = 0;
  longint       first_tree_header = -1;
  longint       first_tree_status = -1;
  longint       last_status = -1;
  int           tree_statuses = 0;
  int           first_permutations = 0;

  initial begin
    if (!$value$plusargs("input=%s", input_file) || !$value$plusargs("expected=%s", expected_file)
        || !$value$plusargs("beats=%d", beats) || !$value$plusargs("outputs=%d", outputs)
        || !$value$plusargs("permutations=%d", permutations)) begin
      $display("BENCH FAIL: +input, +expected, +beats, +outputs and +permutations are needed");
      $finish;
    end
    if (!$value$plusargs("throttle=%d", throttle)) begin
      throttle = 0;
    end
    $readmemh(input_file, inputs);
    $readmemh(expected_file, expected);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // input side
  always @(posedge clk) begin
    if (cycle == 10) begin
      rst_n <= 1'b1;
    end
    if (in_valid && in_ready) begin
      if (inputs[sent][255] && inputs[sent][254:252] == 3'd0 && first_tree_header < 0) begin
        first_tree_header = cycle;
      end
      sent = sent + 1;
    end
    if (rst_n && sent < beats && (throttle == 0 || $urandom_range(99) >= throttle)) begin
      in_valid <= 1'b1;
      in_data <= inputs[sent];
    end else begin
      in_valid <= 1'b0;
    end
  end

  // output side
  always @(posedge clk) begin
    if (out_valid && out_ready) begin
      if (received >= outputs) begin
        $display("BENCH FAIL: unexpected output beat %064x", out_data);
        errors = errors + 1;
      end else if (out_data !== expected[received]) begin
        $display("mismatch at output %0d, cycle %0d\n  got      %064x\n  expected %064x", received, cycle, out_data, expected[received]);
        errors = errors + 1;
      end
      if (out_data[255]) begin
        last_status = cycle;
        if (out_data[254:252] == 3'd0 && out_data[243:240] == 4'd0) begin
          tree_statuses = tree_statuses + 1;
          if (first_tree_status < 0) begin
            first_tree_status = cycle;
            first_permutations = (2 << out_data[251:248]) - 1;
          end
        end
      end
      received = received + 1;
    end
    out_ready <= throttle == 0 || $urandom_range(99) >= throttle;
  end

  // end of run
  always @(posedge clk) begin
    if (received == outputs && outputs > 0) begin
      if (first_tree_header >= 0) begin
        $display("FIGURE cycles_per_permutation %0d", (last_status - first_tree_header + permutations / 2) / permutations);
      end
      if (tree_statuses > 1) begin
        $display("FIGURE steady_cycles_per_permutation %0.1f",
                 real'(last_status - first_tree_status) / real'(permutations - first_permutations));
      end
      $display("cycles %0d, errors %0d", cycle, errors);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    end
    if (cycle > 64'd4_000_000) begin
      $display("BENCH FAIL: watchdog, %0d of %0d beats sent, %0d of %0d received", sent, beats, received, outputs);
      $finish;
    end
  end

endmodule
