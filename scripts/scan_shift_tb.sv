`timescale 1ns/10ps

module scan_shift_tb;

  parameter int CHAINS = 8;
  parameter int LIMIT = 400;
  parameter string LENGTHS = "lengths.txt";
  parameter int DEPTH = 4096;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `DUT dut (
    .clk      (clk),
    .rst_n    (1'b0),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  int expected [CHAINS];
  int listed_longest;
  int cycles;
  logic [CHAINS-1:0] stimulus [DEPTH];
  logic [CHAINS-1:0] response [DEPTH];

  // expected lengths, one chain a line
  initial begin
    int file;
    int chain;
    int length;
    file = $fopen(LENGTHS, "r");
    if (file == 0) begin
      $display("FAIL scan shift: cannot open %s", LENGTHS);
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      expected[c] = -1;
    end
    while ($fscanf(file, "%d %d", chain, length) == 2) begin
      if (chain < 0 || chain >= CHAINS) begin
        $display("FAIL scan shift: %s names chain %0d, outside 0..%0d", LENGTHS, chain, CHAINS - 1);
        $finish;
      end
      expected[chain] = length;
    end
    $fclose(file);
    listed_longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (expected[c] < 0) begin
        $display("FAIL scan shift: %s has no length for chain %0d", LENGTHS, c);
        $finish;
      end
      if (expected[c] > listed_longest) listed_longest = expected[c];
    end

    // every flop carries at least 128 random bits that reach scan_out
    cycles = listed_longest + 128;
    if (cycles > DEPTH) begin
      $display("FAIL scan shift: a chain of %0d flops needs more than %0d cycles", listed_longest, DEPTH);
      $finish;
    end
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        stimulus[t][c] = $urandom % 2;
      end
    end
  end

  // response[t] is sampled after t rising edges, just before stimulus[t] is applied
  initial begin
    #1;
    for (int t = 0; t < cycles; t++) begin
      #4;
      response[t] = scan_out;
      scan_in = stimulus[t];
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end
    check;
    $finish;
  end

  // A chain of L flops returns the bit that entered L edges earlier, inverted L times, because
  // every scan flop has only QN. A match with the other polarity means that some flop took its
  // neighbour's new value in the same edge.
  function automatic int delay_of(int c, bit flipped);
    int t;
    for (int d = 0; d < cycles - 32; d++) begin
      t = d;
      while (t < cycles && response[t][c] === (stimulus[t - d][c] ^ (d % 2 == 1) ^ flipped)) t++;
      if (t == cycles) return d;
    end
    return -1;
  endfunction

  task automatic check;
    int failures;
    int total;
    int shortest;
    int longest;
    int measured;
    failures = 0;
    total = 0;
    shortest = cycles;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      measured = delay_of(c, 1'b0);
      if (measured < 0) begin
        measured = delay_of(c, 1'b1);
        if (measured >= 0) begin
          $display("FAIL chain %0d: scan_out follows scan_in after %0d edges but with the wrong polarity", c, measured);
        end else begin
          $display("FAIL chain %0d: scan_out never follows scan_in (%0d flops expected)", c, expected[c]);
        end
        measured = -1;
        failures++;
      end else if (measured != expected[c]) begin
        $display("FAIL chain %0d: %0d flops, but the stitch report lists %0d", c, measured, expected[c]);
        failures++;
      end else if (measured > LIMIT) begin
        $display("FAIL chain %0d: %0d flops, over the limit of %0d", c, measured, LIMIT);
        failures++;
      end else begin
        $display("chain %0d: %0d flops, %0d bits checked", c, measured, cycles - measured);
      end
      if (measured >= 0) begin
        total += measured;
        if (measured < shortest) shortest = measured;
        if (measured > longest) longest = measured;
      end
    end
    $display("FIGURE scan_chains %0d", CHAINS);
    $display("FIGURE scan_flops %0d", total);
    $display("FIGURE scan_longest_chain %0d", longest);
    if (failures > 0) begin
      $display("FAIL scan shift: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("PASS scan shift: %0d chains of %0d to %0d flops", CHAINS, shortest, longest);
    end
  endtask

endmodule
