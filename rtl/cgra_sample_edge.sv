module cgra_sample_edge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] sample_data,
  input  logic         sample_valid,
  output logic         sample_credit,
  input  logic         seq_stall,
  input  logic         seq_take,
  output logic         set_written,
  output logic         sample_overflow,
  input  logic         overflow_clear,
  output logic [127:0] lanes
);

  localparam logic [4:0] DEPTH = 5'd16;

  logic [127:0] data_in;
  logic valid_in;
  logic full;
  logic [15:0][127:0] contents;
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] fill;
  logic take_entry;
  logic stall_entry;
  logic pop;
  logic [4:0] holdoff;
  logic [4:0] credits_owed;
  logic credit;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_in <= 1'b0;
    else
      valid_in <= sample_valid;
  end

  always_ff @(posedge clk)
    data_in <= sample_data;

  // FIFO
  assign full = fill == DEPTH;
  assign set_written = valid_in && !full;

  for (genvar e = 0; e < 16; e++) begin : entry
    logic entry_clk;
    logic [127:0] value;

    cgra_clock_gate gate (
      .clk(clk),
      .enable(set_written && write_pointer == 4'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk)
      value <= data_in;

    assign contents[e] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      fill <= 5'd0;
    end else begin
      if (set_written)
        write_pointer <= write_pointer + 4'd1;
      if (pop)
        read_pointer <= read_pointer + 4'd1;
      fill <= fill + 5'(set_written) - 5'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      sample_overflow <= 1'b0;
    else if (valid_in && full)
      sample_overflow <= 1'b1;
    else if (overflow_clear)
      sample_overflow <= 1'b0;
  end

  // mirror of the tile entry and select stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_entry <= 1'b0;
      stall_entry <= 1'b0;
    end else begin
      take_entry <= seq_take;
      stall_entry <= seq_stall;
    end
  end

  assign pop = take_entry && !stall_entry;

  always_ff @(posedge clk) begin
    if (!stall_entry)
      lanes <= take_entry ? contents[read_pointer] : 128'd0;
  end

  // credits, held off after reset until the sender has surely left reset too
  assign credit = holdoff == DEPTH && credits_owed != 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff <= 5'd0;
      credits_owed <= DEPTH;
      sample_credit <= 1'b0;
    end else begin
      if (holdoff != DEPTH)
        holdoff <= holdoff + 5'd1;
      credits_owed <= credits_owed + 5'(pop) - 5'(credit);
      sample_credit <= credit;
    end
  end

endmodule
