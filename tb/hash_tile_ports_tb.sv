`timescale 1ns/1ps

module hash_tile_ports_tb;
  import giewont_pkg::*;

  localparam int DIGEST_LATENCY = 3;
  localparam int RESET_CYCLES = 4;
  localparam int CYCLE_LIMIT = 40000;

  // idle cycles after each micro-op, one more than the longest latency, so that no read meets a
  // write in flight and the bank never changes under a row
  localparam int GAP = MUL_LATENCY + 1;

  // m[0] to m[15] of the circulant row
  localparam int MDS [STATE_WIDTH] = '{1, 1, 51, 1, 11, 17, 2, 1, 101, 63, 15, 2, 67, 22, 13, 3};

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

  string test = "";
  real period_ns = 0.888;
  bit done = 1'b0;
  int cycle = 0;
  int checked = 0;
  int expected_count = 0;
  logic [31:0] random_state = 32'h1;

  // the tile as the specification describes it, updated when a micro-op is issued
  logic [ELEMENT_BITS-1:0] registers [RF_DEPTH];
  logic [ELEMENT_BITS-1:0] bank [STATE_WIDTH];

  int                      digest_cycle [$];
  logic [ELEMENT_BITS-1:0] digest_value [$];
  string                   digest_label [$];

  task automatic fail(input string reason);
    if (!done) begin
      $display("BENCH FAIL %s: %s (cycle %0d)", test, reason, cycle);
      done = 1'b1;
      $finish;
    end
  endtask

  function automatic logic [31:0] shuffle(input logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [ELEMENT_BITS-1:0] random_element();
    random_state = shuffle(random_state);
    return ELEMENT_BITS'(random_state % MODULUS);
  endfunction

  // reference arithmetic on 31-bit codes, with p taken as 0
  function automatic logic [ELEMENT_BITS-1:0] add(input logic [ELEMENT_BITS-1:0] x, input logic [ELEMENT_BITS-1:0] y);
    return ELEMENT_BITS'((64'(x) + 64'(y)) % 64'(MODULUS));
  endfunction

  function automatic logic [ELEMENT_BITS-1:0] multiply(input logic [ELEMENT_BITS-1:0] x, input logic [ELEMENT_BITS-1:0] y);
    return ELEMENT_BITS'((64'(x) * 64'(y)) % 64'(MODULUS));
  endfunction

  function automatic logic [ELEMENT_BITS-1:0] mds_row(input int index);
    logic [63:0] sum;
    sum = 0;
    for (int k = 0; k < STATE_WIDTH; k++)
      sum += 64'(MDS[k]) * 64'(bank[(index + k) % STATE_WIDTH]);
    return ELEMENT_BITS'(sum % 64'(MODULUS));
  endfunction

  // clock, reset and watchdog
  initial begin
    if (!$value$plusargs("test=%s", test))
      fail("no +test given");
    void'($value$plusargs("period_ns=%f", period_ns));
    if (test != "registers" && test != "arithmetic")
      fail({"unknown test ", test});
    random_state = shuffle(test == "registers" ? 32'h5eed_0001 : 32'h5eed_0002);
    if (!done) begin
      fork
        forever #(period_ns / 2.0) clk = ~clk;
        run();
      join
    end
  end

  // The outputs are sampled before this edge is counted, so they belong to the cycle that it ends.
  // Each one is checked against the rows issued with row_digest.
  always @(posedge clk) begin
    if (cycle > CYCLE_LIMIT)
      fail("cycle limit reached");
    if (!done && cycle > RESET_CYCLES + 2) begin
      if ($isunknown(digest_valid)) begin
        fail("digest_valid unknown after reset");
      end else if (digest_valid) begin
        if (digest_cycle.size() == 0) begin
          fail("digest_valid with no digest row in flight");
        end else if (cycle - digest_cycle[0] != DIGEST_LATENCY) begin
          fail($sformatf("digest of %s came %0d cycles after its row, not %0d", digest_label[0],
                         cycle - digest_cycle[0], DIGEST_LATENCY));
        end else if (digest_data !== digest_value[0]) begin
          fail($sformatf("%s gave %08x, expected %08x", digest_label[0], digest_data, digest_value[0]));
        end else begin
          void'(digest_cycle.pop_front());
          void'(digest_value.pop_front());
          void'(digest_label.pop_front());
          checked++;
        end
      end else if (digest_cycle.size() > 0 && cycle - digest_cycle[0] >= DIGEST_LATENCY) begin
        fail($sformatf("no digest for %s", digest_label[0]));
      end
    end
    cycle++;
  end

  // micro-ops at the falling edge, with random fields in idle cycles
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      random_state = shuffle(random_state);
      uop_valid = 1'b0;
      uop_code = UOP_BITS'({random_state, shuffle(random_state)});
      uop_const = ELEMENT_BITS'(shuffle(~random_state));
      load_valid = 1'b0;
      load_half = random_state[7];
      load_data = {8{random_state}};
    end
  endtask

  task automatic issue(input uop_t uop, input logic [ELEMENT_BITS-1:0] constant);
    @(negedge clk);
    uop_valid = 1'b1;
    uop_code = uop;
    uop_const = constant;
    load_valid = 1'b0;
  endtask

  task automatic load(input bit half, input logic [ELEMENT_BITS-1:0] lanes [RATE]);
    @(negedge clk);
    uop_valid = 1'b0;
    load_valid = 1'b1;
    load_half = half;
    for (int i = 0; i < RATE; i++) begin
      load_data[ELEMENT_BITS*i +: ELEMENT_BITS] = lanes[i];
      bank[RATE * half + i] = lanes[i];
    end
    idle(GAP);
  endtask

  task automatic multiply_op(input int a, input int b, input int destination);
    uop_t uop;
    uop = '0;
    uop.mul_en = 1'b1;
    uop.mul_a = RF_ADDR_BITS'(a);
    uop.mul_b = RF_ADDR_BITS'(b);
    uop.mul_dest = RF_ADDR_BITS'(destination);
    issue(uop, random_element());
    registers[destination] = multiply(registers[a], registers[b]);
    idle(GAP);
  endtask

  task automatic gather(input int address);
    uop_t uop;
    uop = '0;
    uop.gather_en = 1'b1;
    uop.gather_addr = RF_ADDR_BITS'(address);
    issue(uop, random_element());
    bank[address % STATE_WIDTH] = registers[address];
    idle(GAP);
  endtask

  task automatic row(input int index, input bit pass, input bit write, input bit digest,
                     input logic [ELEMENT_BITS-1:0] constant, input string label, input int gap = GAP);
    uop_t uop;
    logic [ELEMENT_BITS-1:0] value;
    uop = '0;
    uop.row_en = 1'b1;
    uop.row_index = 4'(index);
    uop.row_pass = pass;
    uop.row_write = write;
    uop.row_digest = digest;
    issue(uop, constant);
    value = add(pass ? bank[index] : mds_row(index), constant);
    if (write)
      registers[index] = value;
    if (digest) begin
      digest_cycle.push_back(cycle + 1);
      digest_value.push_back(value);
      digest_label.push_back(label);
      expected_count++;
    end
    idle(gap);
  endtask

  // a read on port C, seen through a pass row
  task automatic read_c(input int address, input string label);
    gather(address);
    row(address % STATE_WIDTH, 1'b1, 1'b0, 1'b1, '0, label);
  endtask

  // every entry holds one value of the pattern, or its complement in the second pass, so that
  // each bit of each entry is read as 0 and as 1 on every port
  function automatic logic [ELEMENT_BITS-1:0] pattern(input int pass, input int entry);
    logic [ELEMENT_BITS-1:0] value;
    value = ELEMENT_BITS'(shuffle(32'h9e37_79b9 * (entry + 1)) % (MODULUS - 1)) + 1'b1;
    return pass == 0 ? value : ~value;
  endfunction

  task automatic registers_test();
    logic [ELEMENT_BITS-1:0] lanes [RATE];

    for (int pass = 0; pass < 2; pass++) begin
      // W0 into entries 16 and up, as base entries written on W1 times one
      for (int group = 0; group < (RF_DEPTH - STATE_WIDTH) / RATE; group++) begin
        for (int i = 0; i < RATE; i++)
          lanes[i] = pattern(pass, STATE_WIDTH + RATE * group + i);
        load(1'b0, lanes);
        for (int i = 0; i < RATE; i++)
          lanes[i] = i == RATE - 1 ? ELEMENT_BITS'(1) : random_element();
        load(1'b1, lanes);
        for (int i = 0; i < RATE; i++)
          row(i, 1'b1, 1'b1, 1'b0, '0, "a value row");
        row(STATE_WIDTH - 1, 1'b1, 1'b1, 1'b0, '0, "the row of one");
        for (int i = 0; i < RATE; i++) begin
          if (i % 2 == 0)
            multiply_op(i, STATE_WIDTH - 1, STATE_WIDTH + RATE * group + i);
          else
            multiply_op(STATE_WIDTH - 1, i, STATE_WIDTH + RATE * group + i);
        end
      end

      // W0 into the base entries, then W1 over the same entries
      for (int e = 0; e < STATE_WIDTH; e++)
        multiply_op(STATE_WIDTH + e, 2 * STATE_WIDTH + e, e);
      for (int e = 0; e < STATE_WIDTH; e++)
        read_c(e, $sformatf("pass %0d, entry %0d after W0", pass, e));
      for (int half = 0; half < 2; half++) begin
        for (int i = 0; i < RATE; i++)
          lanes[i] = pattern(pass, RATE * half + i);
        load(1'(half), lanes);
      end
      for (int e = 0; e < STATE_WIDTH; e++)
        row(e, 1'b1, 1'b1, 1'b0, '0, "a base row");

      // port C, then the circulant rows over the bank as the gathers left it
      for (int e = 0; e < RF_DEPTH; e++)
        read_c(e, $sformatf("pass %0d, entry %0d on port C", pass, e));
      for (int i = 0; i < STATE_WIDTH; i++)
        row(i, 1'b0, 1'b0, 1'b1, '0, $sformatf("pass %0d, row %0d of the gathered bank", pass, i));

      // ports A and B, into the last entry once that entry has been read on both
      multiply_op(RF_DEPTH - 1, RF_DEPTH - 1, RF_DEPTH - 1);
      read_c(RF_DEPTH - 1, $sformatf("pass %0d, entry %0d on ports A and B", pass, RF_DEPTH - 1));
      for (int e = 0; e < RF_DEPTH - 1; e++) begin
        multiply_op(e, (e + 1) % (RF_DEPTH - 1), RF_DEPTH - 1);
        read_c(RF_DEPTH - 1, $sformatf("pass %0d, entry %0d on port A and entry %0d on port B", pass, e,
                                       (e + 1) % (RF_DEPTH - 1)));
      end
    end
  endtask

  // the final adder takes every 31-bit pair, so the constant also runs through p, the other code of 0
  task automatic arithmetic_test();
    logic [ELEMENT_BITS-1:0] lanes [RATE];
    logic [ELEMENT_BITS-1:0] constants [6];
    logic [ELEMENT_BITS-1:0] values [RATE];

    values = '{0, 1, 2, MODULUS - 8, MODULUS - 1, MODULUS, 31'h4000_0000, random_element()};
    constants = '{0, 1, MODULUS - 1, MODULUS, 31'h4000_0000, random_element()};
    load(1'b0, values);
    for (int i = 0; i < RATE; i++)
      for (int c = 0; c < 6; c++)
        row(i, 1'b1, 1'b0, 1'b1, constants[c], $sformatf("pass row %08x plus %08x", values[i], constants[c]));

    // circulant rows, one at a time and then a whole set in consecutive cycles
    for (int set = 0; set < 4; set++) begin
      for (int half = 0; half < 2; half++) begin
        for (int i = 0; i < RATE; i++)
          lanes[i] = set == 0 ? MODULUS - 1 : random_element();
        load(1'(half), lanes);
      end
      for (int i = 0; i < STATE_WIDTH; i++)
        row(i, 1'b0, 1'b0, 1'b1, set == 0 ? MODULUS - 1 : random_element(),
            $sformatf("set %0d row %0d", set, i), set == 3 ? 0 : GAP);
      idle(GAP);
    end
  endtask

  task automatic run();
    for (int e = 0; e < RF_DEPTH; e++)
      registers[e] = 'x;
    rst_n = 1'b0;
    idle(RESET_CYCLES);
    rst_n = 1'b1;
    idle(2);

    if (test == "registers")
      registers_test();
    else
      arithmetic_test();

    idle(DIGEST_LATENCY + 2);
    if (digest_cycle.size() != 0)
      fail($sformatf("%0d digests missing", digest_cycle.size()));
    $display("checked %0d digest elements of %0d, %0d cycles", checked, expected_count, cycle);
    if (checked != expected_count || checked == 0)
      fail("digest count");
    $display("BENCH PASS");
    done = 1'b1;
    $finish;
  endtask

endmodule
