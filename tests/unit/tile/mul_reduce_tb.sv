`timescale 1ns/1ps

module mul_reduce_tb;
  import giewont_pkg::*;

  localparam int LATENCY = 3;
  localparam longint P = 64'h7fff_ffff;
  localparam int RANDOM_ISSUES = 200000;

  logic                    clk = 1'b0;
  logic                    reset_n = 1'b0;
  logic                    issue_valid = 1'b0;
  logic [RF_ADDR_BITS-1:0] issue_dest = '0;
  logic [ELEMENT_BITS-1:0] operand_a = '0;
  logic [ELEMENT_BITS-1:0] operand_b = '0;
  logic                    result_valid;
  logic [RF_ADDR_BITS-1:0] result_dest;
  logic [ELEMENT_BITS-1:0] result;

  mul_reduce dut (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (1'b0),
    .issue_valid  (issue_valid),
    .issue_dest   (issue_dest),
    .operand_a    (operand_a),
    .operand_b    (operand_b),
    .result_valid (result_valid),
    .result_dest  (result_dest),
    .result       (result)
  );

  always #0.5 clk = ~clk;

  int                      expected_due [$];
  logic [RF_ADDR_BITS-1:0] expected_dest [$];
  logic [ELEMENT_BITS-1:0] expected_value [$];
  int cycle = 0;
  int errors = 0;
  int checked = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // corner operands, all ones (p, which reads as 0) among them
  logic [ELEMENT_BITS-1:0] corners [12] = '{0, 1, 2, 3, 31'h4000_0000, 31'h4000_0001, 31'h3fff_ffff,
                                            31'h7fff_fffc, 31'h7fff_fffd, 31'h7fff_fffe, 31'h5555_5555,
                                            31'h7fff_ffff};

  task automatic issue(logic [ELEMENT_BITS-1:0] a, logic [ELEMENT_BITS-1:0] b);
    longint product;
    @(negedge clk);
    issue_valid = 1'b1;
    operand_a = a;
    operand_b = b;
    issue_dest = RF_ADDR_BITS'($urandom);
    product = longint'(a) * longint'(b);
    expected_due.push_back(cycle + LATENCY);
    expected_dest.push_back(issue_dest);
    expected_value.push_back(ELEMENT_BITS'(product % P));
  endtask

  task automatic idle();
    @(negedge clk);
    issue_valid = 1'b0;
    operand_a = ELEMENT_BITS'($urandom);
    operand_b = ELEMENT_BITS'($urandom);
  endtask

  always @(posedge clk) begin
    if (reset_n && result_valid) begin
      if (expected_due.size() == 0) begin
        $display("FAIL cycle %0d: result_valid with nothing in flight", cycle);
        errors++;
      end else begin
        int due;
        logic [RF_ADDR_BITS-1:0] dest;
        logic [ELEMENT_BITS-1:0] value;
        due = expected_due.pop_front();
        dest = expected_dest.pop_front();
        value = expected_value.pop_front();
        if (due != cycle || result !== value || result_dest !== dest) begin
          $display("FAIL cycle %0d: result %08x dest %0d, expected %08x dest %0d due %0d",
                   cycle, result, result_dest, value, dest, due);
          errors++;
        end
        checked++;
      end
    end
    if (reset_n && expected_due.size() != 0 && expected_due[0] < cycle) begin
      $display("FAIL cycle %0d: result due in cycle %0d never came", cycle, expected_due[0]);
      errors++;
      void'(expected_due.pop_front());
      void'(expected_dest.pop_front());
      void'(expected_value.pop_front());
    end
  end

  initial begin
    repeat (3) @(negedge clk);
    reset_n = 1'b1;

    foreach (corners[i])
      foreach (corners[j])
        issue(corners[i], corners[j]);

    for (int n = 0; n < RANDOM_ISSUES; n++) begin
      if ($urandom_range(7) == 0)
        idle();
      else if ($urandom_range(15) == 0)
        issue(corners[$urandom_range(11)], ELEMENT_BITS'($urandom_range(32'h7fff_fffe)));
      else
        issue(ELEMENT_BITS'($urandom_range(32'h7fff_fffe)), ELEMENT_BITS'($urandom_range(32'h7fff_fffe)));
    end
    idle();
    repeat (LATENCY + 2) @(negedge clk);

    if (errors == 0 && expected_due.size() == 0)
      $display("PASS %0d products", checked);
    else
      $display("FAIL %0d errors, %0d products checked, %0d left", errors, checked, expected_due.size());
    $finish;
  end

endmodule
