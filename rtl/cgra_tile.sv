module cgra_tile
  import cgra_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [4:0]  seq_context,
  input  logic        seq_stall,
  input  logic        load_valid,
  input  logic [7:0]  load_addr,
  input  logic [31:0] load_data,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out,
  input  logic [31:0] north_in,
  input  logic [31:0] east_in,
  input  logic [31:0] south_in,
  input  logic [31:0] west_in,
  input  logic [31:0] north_pass_in,
  input  logic [31:0] east_pass_in,
  input  logic [31:0] south_pass_in,
  input  logic [31:0] west_pass_in,
  output logic [31:0] north_out,
  output logic [31:0] east_out,
  output logic [31:0] south_out,
  output logic [31:0] west_out,
  output logic [31:0] north_pass_out,
  output logic [31:0] east_pass_out,
  output logic [31:0] south_pass_out,
  output logic [31:0] west_pass_out
);

  logic tile_rst_n;
  logic stall;
  logic [3:0][9:0] out_choice;
  logic [3:0] operand_a_select;
  logic [3:0] operand_b_select;
  logic [3:0] operand_c_select;
  logic [3:0][3:0] route_select;
  logic [3:0] input_pass;
  logic [3:0][1:0] pass_select;
  logic [3:0] opcode;
  logic [2:0] accumulator;
  logic [2:0] next_rf_read;
  logic [2:0] rf_write;
  logic rf_write_enable;
  logic rf_load_valid;
  logic [2:0] rf_load_addr;
  logic [DATA_BITS-1:0] rf_load_data;
  logic [3:0][DATA_BITS-1:0] mesh_in;
  logic [3:0][DATA_BITS-1:0] mesh_pass_in;
  logic [3:0][DATA_BITS-1:0] mesh_out;
  logic [3:0][DATA_BITS-1:0] mesh_pass_out;
  logic [DATA_BITS-1:0] operand_a;
  logic [DATA_BITS-1:0] operand_b;
  logic [DATA_BITS-1:0] operand_c;
  logic [DATA_BITS-1:0] result;
  logic [DATA_BITS-1:0] rf_read_data;

  // the reset is registered at the pin so that its tree has a full cycle, and
  // the tile therefore enters and leaves reset one cycle after the pin
  always_ff @(posedge clk)
    tile_rst_n <= rst_n;

  // scan chains are stitched in the flow
  assign scan_out = '0;

  // mesh ports by direction
  assign mesh_in[NORTH] = north_in;
  assign mesh_in[EAST] = east_in;
  assign mesh_in[SOUTH] = south_in;
  assign mesh_in[WEST] = west_in;

  assign mesh_pass_in[NORTH] = north_pass_in;
  assign mesh_pass_in[EAST] = east_pass_in;
  assign mesh_pass_in[SOUTH] = south_pass_in;
  assign mesh_pass_in[WEST] = west_pass_in;

  assign north_out = mesh_out[NORTH];
  assign east_out = mesh_out[EAST];
  assign south_out = mesh_out[SOUTH];
  assign west_out = mesh_out[WEST];

  assign north_pass_out = mesh_pass_out[NORTH];
  assign east_pass_out = mesh_pass_out[EAST];
  assign south_pass_out = mesh_pass_out[SOUTH];
  assign west_pass_out = mesh_pass_out[WEST];

  cgra_context_store store (
    .clk(clk),
    .rst_n(tile_rst_n),
    .scan_en(scan_en),
    .seq_context(seq_context),
    .seq_stall(seq_stall),
    .load_valid(load_valid),
    .load_addr(load_addr),
    .load_data(load_data),
    .entry_stall(stall),
    .out_choice(out_choice),
    .operand_a_select(operand_a_select),
    .operand_b_select(operand_b_select),
    .operand_c_select(operand_c_select),
    .route_select(route_select),
    .input_pass(input_pass),
    .pass_select(pass_select),
    .opcode(opcode),
    .accumulator(accumulator),
    .next_rf_read(next_rf_read),
    .rf_write(rf_write),
    .rf_write_enable(rf_write_enable),
    .rf_load_valid(rf_load_valid),
    .rf_load_addr(rf_load_addr),
    .rf_load_data(rf_load_data)
  );

  cgra_switchbox switchbox (
    .clk(clk),
    .scan_en(scan_en),
    .stall(stall),
    .out_choice(out_choice),
    .operand_a_select(operand_a_select),
    .operand_b_select(operand_b_select),
    .operand_c_select(operand_c_select),
    .route_select(route_select),
    .input_pass(input_pass),
    .pass_select(pass_select),
    .mesh_in(mesh_in),
    .mesh_pass_in(mesh_pass_in),
    .result(result),
    .rf_read_data(rf_read_data),
    .mesh_out(mesh_out),
    .mesh_pass_out(mesh_pass_out),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .operand_c(operand_c)
  );

  cgra_pe pe (
    .clk(clk),
    .rst_n(tile_rst_n),
    .scan_en(scan_en),
    .stall(stall),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .operand_c(operand_c),
    .opcode(opcode),
    .accumulator(accumulator),
    .next_rf_read(next_rf_read),
    .rf_write(rf_write),
    .rf_write_enable(rf_write_enable),
    .load_rf_valid(rf_load_valid),
    .load_rf_addr(rf_load_addr),
    .load_data(rf_load_data),
    .result(result),
    .rf_read_data(rf_read_data)
  );

endmodule
