module cgra_result_edge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         seq_stall,
  input  logic         seq_push,
  input  logic [127:0] lanes,
  output logic [127:0] result_data,
  output logic         result_valid,
  input  logic         result_ready,
  output logic         set_left
);

  logic push_entry;
  logic stall_entry;
  logic push_select;
  logic [127:0] captured;
  logic captured_valid;
  logic [7:0][127:0] contents;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] fill;
  logic advance;
  logic pop;

  // mirror of the tile entry and select stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_entry <= 1'b0;
      stall_entry <= 1'b0;
      push_select <= 1'b0;
    end else begin
      push_entry <= seq_push;
      stall_entry <= seq_stall;
      if (!stall_entry)
        push_select <= push_entry;
    end
  end

  // capture at the end of the context cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      captured_valid <= 1'b0;
    else
      captured_valid <= push_select && !stall_entry;
  end

  always_ff @(posedge clk) begin
    if (push_select && !stall_entry)
      captured <= lanes;
  end

  // FIFO
  for (genvar e = 0; e < 8; e++) begin : entry
    logic entry_clk;
    logic [127:0] value;

    cgra_clock_gate gate (
      .clk(clk),
      .enable(captured_valid && write_pointer == 3'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk)
      value <= captured;

    assign contents[e] = value;
  end

  assign advance = !result_valid || result_ready;
  assign pop = advance && fill != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fill <= 4'd0;
    end else begin
      if (captured_valid)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      fill <= fill + 4'(captured_valid) - 4'(pop);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else if (advance)
      result_valid <= fill != 4'd0;
  end

  always_ff @(posedge clk) begin
    if (pop)
      result_data <= contents[read_pointer];
  end

  // A set that leaves is counted back to the sequencer one cycle later, so
  // that result_ready reaches no register outside this module: its input
  // budget leaves no time for the way across the die to the sequencer.
  always_ff @(posedge clk) begin
    if (!rst_n)
      set_left <= 1'b0;
    else
      set_left <= result_valid && result_ready;
  end

endmodule
