`timescale 1ns/1ps

module hash_tile_tb;
  import giewont_pkg::*;

  localparam int DIGEST_LATENCY = 3;
  localparam int MAX_CYCLES = 16 * 6000;
  localparam int MAX_BATCHES = 16;
  localparam int WORD_BITS = 320;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    uop_valid = 1'b0;
  logic [UOP_BITS-1:0]     uop_code = '0;
  logic [ELEMENT_BITS-1:0] uop_const = '0;
  logic                    load_valid = 1'b0;
  logic                    load_half = 1'b0;
  logic [LOAD_BITS-1:0]    load_data = '0;
  logic                    digest_valid;
  logic [ELEMENT_BITS-1:0] digest_data;
  logic [TILE_CHAINS-1:0]  scan_out;

  hash_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .uop_valid    (uop_valid),
    .uop_code     (uop_code),
    .uop_const    (uop_const),
    .load_valid   (load_valid),
    .load_half    (load_half),
    .load_data    (load_data),
    .digest_valid (digest_valid),
    .digest_data  (digest_data),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  always #0.5 clk = ~clk;

  logic [WORD_BITS-1:0] program_words [MAX_CYCLES];
  logic [31:0]          digests [MAX_BATCHES*RATE];
  int                   lengths [MAX_BATCHES];

  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int expected_index = 0;
  int digest_issue [$];

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string reason);
    $display("FAIL cycle %0d: %s", cycle, reason);
    errors++;
  endtask

  // The program was built for back-to-back issue. Pauses slip idle cycles in
  // at random, which only ever lengthens the distance between dependent steps.
  task automatic play(int first, int length, int pause_percent);
    int c;
    logic [WORD_BITS-1:0] word;
    c = 0;
    while (c < length) begin
      @(negedge clk);
      if ($urandom_range(99) < pause_percent) begin
        uop_valid = 1'b0;
        uop_code = UOP_BITS'({$urandom, $urandom});
        uop_const = ELEMENT_BITS'($urandom);
        load_valid = 1'b0;
        load_half = 1'($urandom);
        load_data = {8{$urandom}};
      end else begin
        word = program_words[first + c];
        {load_valid, load_half, uop_valid, uop_code, uop_const, load_data} = word[315:0];
        if (uop_valid && uop_code[0])
          digest_issue.push_back(cycle + 1);
        c++;
      end
    end
    @(negedge clk);
    uop_valid = 1'b0;
    load_valid = 1'b0;
  endtask

  // control outputs must be known from the second cycle after reset
  logic [1:0] settled = '0;

  always @(posedge clk) begin
    settled <= rst_n ? {settled[0], 1'b1} : settled;
    if (settled[1] && ($isunknown(digest_valid) || $isunknown(scan_out)))
      fail("control output unknown after reset");
  end

  always @(posedge clk) begin
    if (rst_n && digest_valid) begin
      if (digest_issue.size() == 0) begin
        fail("digest_valid with no digest row in flight");
      end else begin
        int issued;
        issued = digest_issue.pop_front();
        if (cycle - issued != DIGEST_LATENCY)
          fail($sformatf("digest came %0d cycles after its row, not %0d", cycle - issued, DIGEST_LATENCY));
        if (digest_data !== digests[expected_index][ELEMENT_BITS-1:0])
          fail($sformatf("batch %0d element %0d is %08x, expected %08x", expected_index / RATE,
                         expected_index % RATE, digest_data, digests[expected_index]));
        expected_index++;
        checked++;
      end
    end
  end

  task automatic reset_tile(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    string folder;
    int batches;
    int file;
    int pause_percent;
    int first;

    if (!$value$plusargs("vectors=%s", folder))
      folder = "build/unit/tile";
    if (!$value$plusargs("pause=%d", pause_percent))
      pause_percent = 0;
    $readmemh({folder, "/program.hex"}, program_words);
    $readmemh({folder, "/digests.hex"}, digests);
    file = $fopen({folder, "/batches.txt"}, "r");
    if (file == 0)
      $fatal(1, "no vectors in %s", folder);
    void'($fscanf(file, "%d", batches));
    for (int batch = 0; batch < batches; batch++)
      void'($fscanf(file, "%d", lengths[batch]));
    $fclose(file);
    $display("MUL_LATENCY %0d ROW_LATENCY %0d GATHER_LATENCY %0d LOAD_LATENCY %0d, batch of %0d cycles",
             MUL_LATENCY, ROW_LATENCY, GATHER_LATENCY, LOAD_LATENCY, lengths[0]);

    reset_tile(4);

    first = 0;
    for (int batch = 0; batch < batches; batch++) begin
      play(first, lengths[batch], pause_percent);
      repeat (DIGEST_LATENCY + 2) @(negedge clk);
      if (expected_index != RATE * (batch + 1))
        fail($sformatf("batch %0d gave %0d digest elements", batch, expected_index - RATE * batch));
      expected_index = RATE * (batch + 1);
      digest_issue.delete();

      // cut the next batch short by a reset, then run it whole
      if (batch == 1) begin
        play(first + lengths[batch], lengths[batch + 1] / 2, 0);
        reset_tile(2);
        repeat (8) @(negedge clk);
        if (digest_valid !== 1'b0)
          fail("digest_valid not low after reset");
      end
      first += lengths[batch];
    end

    if (errors == 0 && checked == RATE * batches)
      $display("PASS %0d digest elements over %0d batches", checked, batches);
    else
      $display("FAIL %0d errors, %0d of %0d digest elements checked", errors, checked, RATE * batches);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
