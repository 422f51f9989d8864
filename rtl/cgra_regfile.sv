module cgra_regfile (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [2:0]  read_index,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [2:0]  write_index,
  input  logic [31:0] write_data,
  input  logic        load_enable,
  input  logic [2:0]  load_index,
  input  logic [31:0] load_data
);

  logic [7:0][31:0] contents;
  logic [31:0] data;

  // a load takes the write port for its cycle and a PE write in that cycle is dropped
  assign data = load_enable ? load_data : write_data;

  // entries
  for (genvar e = 0; e < 8; e++) begin : entry
    logic selected;
    logic entry_clk;
    logic [31:0] value;

    assign selected = load_enable ? load_index == 3'(e) : write_enable && write_index == 3'(e);

    cgra_clock_gate gate (
      .clk(clk),
      .enable(selected),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk)
      value <= data;

    assign contents[e] = value;
  end

  // read port
  // the read is registered with the select register, so a write on the same
  // edge is seen one context later, and no read mux sits ahead of the crossbar
  logic read_clk;

  cgra_clock_gate read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk)
    read_data <= contents[read_index];

endmodule
