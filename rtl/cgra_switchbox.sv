module cgra_switchbox
  import cgra_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      stall,
  input  logic [3:0][9:0]           out_choice,
  input  logic [3:0]                operand_a_select,
  input  logic [3:0]                operand_b_select,
  input  logic [3:0]                operand_c_select,
  input  logic [3:0][3:0]           route_select,
  input  logic [3:0]                input_pass,
  input  logic [3:0][1:0]           pass_select,
  input  logic [3:0][DATA_BITS-1:0] mesh_in,
  input  logic [3:0][DATA_BITS-1:0] mesh_pass_in,
  input  logic [DATA_BITS-1:0]      result,
  input  logic [DATA_BITS-1:0]      rf_read_data,
  output logic [3:0][DATA_BITS-1:0] mesh_out,
  output logic [3:0][DATA_BITS-1:0] mesh_pass_out,
  output logic [DATA_BITS-1:0]      operand_a,
  output logic [DATA_BITS-1:0]      operand_b,
  output logic [DATA_BITS-1:0]      operand_c
);

  logic [3:0][DATA_BITS-1:0] input_register;
  logic [3:0][DATA_BITS-1:0] route_register;
  logic [15:0][DATA_BITS-1:0] sources;

  // flat and-or per destination, unused codes give zero
  function automatic logic [DATA_BITS-1:0] pick(
    input logic [3:0] code,
    input logic [15:0][DATA_BITS-1:0] candidates
  );
    logic [DATA_BITS-1:0] value;
    value = '0;
    for (int s = 0; s < 16; s++)
      value = value | ({DATA_BITS{code == 4'(s)}} & candidates[s]);
    return value;
  endfunction

  function automatic logic [DATA_BITS-1:0] pick_one_hot(
    input logic [9:0] choice,
    input logic [15:0][DATA_BITS-1:0] candidates
  );
    logic [DATA_BITS-1:0] value;
    value = '0;
    for (int s = 0; s < 10; s++)
      value = value | ({DATA_BITS{choice[s]}} & candidates[s + 1]);
    return value;
  endfunction

  // crossbar sources
  always_comb begin
    sources = '0;
    sources[SOURCE_WEST:SOURCE_NORTH] = input_register;
    sources[SOURCE_ROUTE0+3:SOURCE_ROUTE0] = route_register;
    sources[SOURCE_RESULT] = result;
    sources[SOURCE_REGFILE] = rf_read_data;
  end

  // input registers
  for (genvar d = 0; d < 4; d++) begin : port
    logic port_clk;
    logic [DATA_BITS-1:0] captured;

    cgra_clock_gate gate (
      .clk(clk),
      .enable(!stall),
      .test_enable(scan_en),
      .gated_clk(port_clk)
    );

    always_ff @(posedge port_clk)
      captured <= input_pass[d] ? mesh_pass_in[d] : mesh_in[d];

    assign input_register[d] = captured;
  end

  // route-through registers
  for (genvar r = 0; r < 4; r++) begin : route
    logic route_clk;
    logic [DATA_BITS-1:0] held;

    cgra_clock_gate gate (
      .clk(clk),
      .enable(!stall),
      .test_enable(scan_en),
      .gated_clk(route_clk)
    );

    always_ff @(posedge route_clk)
      held <= pick(route_select[r], sources);

    assign route_register[r] = held;
  end

  // crossbar outputs
  for (genvar d = 0; d < 4; d++) begin : out
    assign mesh_out[d] = pick_one_hot(out_choice[d], sources);
  end

  assign operand_a = pick(operand_a_select, sources);
  assign operand_b = pick(operand_b_select, sources);
  assign operand_c = pick(operand_c_select, sources);

  // bypass, a direction never passes its own input
  for (genvar d = 0; d < 4; d++) begin : bypass
    always_comb begin
      mesh_pass_out[d] = '0;
      for (int e = 0; e < 4; e++) begin
        if (e != d)
          mesh_pass_out[d] = mesh_pass_out[d] | ({DATA_BITS{pass_select[d] == 2'(e)}} & mesh_in[e]);
      end
    end
  end

endmodule
