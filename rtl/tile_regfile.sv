module tile_regfile
  import giewont_pkg::*;
#(
  parameter int READ_AB_COPIES = 2,
  parameter int READ_C_COPIES = 4
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    write0_enable,
  input  logic [RF_ADDR_BITS-1:0] write0_addr,
  input  logic [ELEMENT_BITS-1:0] write0_data,
  input  logic                    write1_enable,
  input  logic [3:0]              write1_addr,
  input  logic [ELEMENT_BITS-1:0] write1_data,
  input  logic                    read_ab_enable,
  input  logic [READ_AB_COPIES-1:0][RF_ADDR_BITS-1:0] read_a_addr,
  input  logic [READ_AB_COPIES-1:0][RF_ADDR_BITS-1:0] read_b_addr,
  input  logic                    read_c_enable,
  input  logic [READ_C_COPIES-1:0][RF_ADDR_BITS-1:0] read_c_addr,
  output logic [ELEMENT_BITS-1:0] read_a,
  output logic [ELEMENT_BITS-1:0] read_b,
  output logic [ELEMENT_BITS-1:0] read_c
);

  logic [RF_DEPTH-1:0][ELEMENT_BITS-1:0] entries;

  // entries
  for (genvar e = 0; e < RF_DEPTH; e++) begin : g_entry
    logic                    write0_hit;
    logic                    write1_hit;
    logic                    entry_clk;
    logic [ELEMENT_BITS-1:0] value;

    assign write0_hit = write0_enable && write0_addr == RF_ADDR_BITS'(e);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write0_hit || write1_hit),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    // W1 reaches the base entries only
    if (e < STATE_WIDTH) begin : g_both
      assign write1_hit = write1_enable && write1_addr == 4'(e);

      always_ff @(posedge entry_clk) begin
        if (write0_hit)
          value <= write0_data;
        else
          value <= write1_data;
      end
    end else begin : g_multiplier_only
      assign write1_hit = 1'b0;

      always_ff @(posedge entry_clk) begin
        value <= write0_data;
      end
    end

    assign entries[e] = value;
  end

  // read ports
  function automatic logic [ELEMENT_BITS-1:0] pick(logic [RF_ADDR_BITS-1:0] addr,
                                                   logic [RF_DEPTH-1:0][ELEMENT_BITS-1:0] values);
    logic [ELEMENT_BITS-1:0] value;
    value = '0;
    for (int e = 0; e < RF_DEPTH; e++)
      value |= values[e] & {ELEMENT_BITS{addr == RF_ADDR_BITS'(e)}};
    return value;
  endfunction

  // A read of the entry being written in the same cycle takes the new value.
  function automatic logic [ELEMENT_BITS-1:0] bypass(logic [RF_ADDR_BITS-1:0] addr, logic [ELEMENT_BITS-1:0] stored);
    if (write0_enable && write0_addr == addr)
      return write0_data;
    else if (write1_enable && addr == RF_ADDR_BITS'(write1_addr))
      return write1_data;
    else
      return stored;
  endfunction

  // operand registers
  logic ab_clk;
  logic c_clk;

  clock_gate u_ab_gate (
    .clk       (clk),
    .enable    (read_ab_enable),
    .scan_en   (scan_en),
    .gated_clk (ab_clk)
  );

  clock_gate u_c_gate (
    .clk       (clk),
    .enable    (read_c_enable),
    .scan_en   (scan_en),
    .gated_clk (c_clk)
  );

  // one bit slice for each address copy
  localparam int AB_SLICE = (ELEMENT_BITS + READ_AB_COPIES - 1) / READ_AB_COPIES;
  localparam int C_SLICE = (ELEMENT_BITS + READ_C_COPIES - 1) / READ_C_COPIES;

  for (genvar c = 0; c < READ_AB_COPIES; c++) begin : g_ab_slice
    localparam int LOW = c * AB_SLICE;
    localparam int WIDTH = LOW + AB_SLICE > ELEMENT_BITS ? ELEMENT_BITS - LOW : AB_SLICE;
    logic [WIDTH-1:0] a;
    logic [WIDTH-1:0] b;

    always_ff @(posedge ab_clk) begin
      a <= WIDTH'(bypass(read_a_addr[c], pick(read_a_addr[c], entries)) >> LOW);
      b <= WIDTH'(bypass(read_b_addr[c], pick(read_b_addr[c], entries)) >> LOW);
    end

    assign read_a[LOW +: WIDTH] = a;
    assign read_b[LOW +: WIDTH] = b;
  end

  for (genvar c = 0; c < READ_C_COPIES; c++) begin : g_c_slice
    localparam int LOW = c * C_SLICE;
    localparam int WIDTH = LOW + C_SLICE > ELEMENT_BITS ? ELEMENT_BITS - LOW : C_SLICE;
    logic [WIDTH-1:0] value;

    always_ff @(posedge c_clk) begin
      value <= WIDTH'(bypass(read_c_addr[c], pick(read_c_addr[c], entries)) >> LOW);
    end

    assign read_c[LOW +: WIDTH] = value;
  end

endmodule
