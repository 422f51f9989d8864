module cgra_sequencer
  import cgra_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        drain,
  input  logic        stop,
  input  logic        kernel_length_write,
  input  logic        fill_count_write,
  input  logic        sequence_write,
  input  logic [4:0]  sequence_index,
  input  logic [7:0]  write_data,
  input  logic        set_written,
  input  logic        set_left,
  output logic [3:0]  state,
  output logic [4:0]  kernel_length,
  output logic [7:0]  fill_count,
  output logic [31:0] sets_taken,
  output logic [31:0] sets_pushed,
  output logic [4:0]  seq_context,
  output logic        seq_stall,
  output logic        seq_take,
  output logic        seq_push
);

  // one-hot, as read in STATUS
  localparam logic [3:0] FLUSH = 4'b0001;
  localparam logic [3:0] STOPPED = 4'b0010;
  localparam logic [3:0] RUNNING = 4'b0100;
  localparam logic [3:0] DRAINING = 4'b1000;

  // result FIFO entries and the output register
  localparam logic [3:0] RESULT_SPACE = 4'd9;

  logic [31:0] take_word;
  logic [31:0] push_word;
  logic [3:0] flush_count;
  logic [4:0] index;
  logic [4:0] sets_available;
  logic [3:0] result_space;
  logic [7:0] fill_remaining;
  logic [4:0] drain_remaining;
  logic [7:0] tail_pushes;

  logic running;
  logic draining;
  logic drained;
  logic take;
  logic push;
  logic masked;
  logic real_take;
  logic claim_space;
  logic stall;
  logic issue;
  logic [4:0] available_claimed;

  assign running = state[2] || state[3];
  assign draining = state[3];

  // per-context flags, zero above the context depth
  for (genvar c = 0; c < 32; c++) begin : flags
    if (c < CONTEXTS) begin : stored
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          take_word[c] <= 1'b0;
          push_word[c] <= 1'b0;
        end else if (sequence_write && sequence_index == 5'(c)) begin
          take_word[c] <= write_data[0];
          push_word[c] <= write_data[1];
        end
      end
    end else begin : absent
      assign take_word[c] = 1'b0;
      assign push_word[c] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      kernel_length <= 5'd1;
    else if (kernel_length_write)
      kernel_length <= write_data[4:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_count <= 8'd0;
    else if (fill_count_write)
      fill_count <= write_data[7:0];
  end

  // slot decision
  assign take = take_word[index];
  assign push = push_word[index];
  assign masked = fill_remaining != 8'd0;
  assign real_take = take && (!draining || drain_remaining != 5'd0);
  assign claim_space = push && !masked;
  // a drained kernel issues no further slot, so no extra PUSH is counted
  assign drained = draining && drain_remaining == 5'd0 && tail_pushes == fill_count;
  assign stall = (real_take && sets_available == 5'd0) || (claim_space && result_space == 4'd0);
  assign issue = running && !drained && !stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_context <= IDLE_CONTEXT;
      seq_stall <= 1'b0;
      seq_take <= 1'b0;
      seq_push <= 1'b0;
    end else begin
      seq_context <= running && !drained ? index : IDLE_CONTEXT;
      seq_stall <= running && !drained && stall;
      seq_take <= issue && real_take;
      seq_push <= issue && claim_space;
    end
  end

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FLUSH;
      flush_count <= 4'd0;
    end else begin
      case (state)
        FLUSH: begin
          flush_count <= flush_count + 4'd1;
          if (flush_count == 4'd15)
            state <= STOPPED;
        end
        STOPPED: begin
          if (start)
            state <= RUNNING;
        end
        RUNNING: begin
          if (stop)
            state <= FLUSH;
          else if (drain)
            state <= DRAINING;
        end
        default: begin
          if (stop || drained)
            state <= FLUSH;
        end
      endcase
    end
  end

  // context index
  always_ff @(posedge clk) begin
    if (!rst_n)
      index <= 5'd0;
    else if (state[1])
      index <= 5'd0;
    else if (issue)
      index <= index == kernel_length - 5'd1 ? 5'd0 : index + 5'd1;
  end

  // sets in the sample FIFO not claimed by a TAKE slot
  assign available_claimed = sets_available - 5'(issue && real_take);

  always_ff @(posedge clk) begin
    if (!rst_n)
      sets_available <= 5'd0;
    else
      sets_available <= available_claimed + 5'(set_written);
  end

  // result entries free and not claimed by a PUSH slot
  always_ff @(posedge clk) begin
    if (!rst_n)
      result_space <= RESULT_SPACE;
    else
      result_space <= result_space + 4'(set_left) - 4'(issue && claim_space);
  end

  // fill mask
  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_remaining <= 8'd0;
    else if (state[1] && start)
      fill_remaining <= fill_count;
    else if (issue && push && masked)
      fill_remaining <= fill_remaining - 8'd1;
  end

  // drain
  always_ff @(posedge clk) begin
    if (!rst_n)
      drain_remaining <= 5'd0;
    else if (state[2] && drain)
      drain_remaining <= available_claimed;
    else if (draining && issue && real_take)
      drain_remaining <= drain_remaining - 5'd1;
  end

  // PUSH slots since the last real take, held once they reach FILL_COUNT
  always_ff @(posedge clk) begin
    if (!rst_n)
      tail_pushes <= 8'd0;
    else if (state[1] && start)
      tail_pushes <= 8'd0;
    else if (issue && real_take)
      tail_pushes <= 8'd0;
    else if (issue && push && tail_pushes != fill_count)
      tail_pushes <= tail_pushes + 8'd1;
  end

  // set counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sets_taken <= 32'd0;
      sets_pushed <= 32'd0;
    end else if (state[1] && start) begin
      sets_taken <= 32'd0;
      sets_pushed <= 32'd0;
    end else begin
      if (issue && real_take)
        sets_taken <= sets_taken + 32'd1;
      if (issue && claim_space)
        sets_pushed <= sets_pushed + 32'd1;
    end
  end

endmodule
