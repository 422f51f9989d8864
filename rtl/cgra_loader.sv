module cgra_loader
  import cgra_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] acknowledge_data,
  input  logic [3:0]  state,
  input  logic [4:0]  kernel_length,
  input  logic [7:0]  fill_count,
  input  logic [31:0] sets_taken,
  input  logic [31:0] sets_pushed,
  input  logic        sample_overflow,
  output logic        start,
  output logic        drain,
  output logic        stop,
  output logic        kernel_length_write,
  output logic        fill_count_write,
  output logic        sequence_write,
  output logic [4:0]  sequence_index,
  output logic [7:0]  write_data,
  output logic        overflow_clear,
  output logic [15:0] load_valid,
  output logic [7:0]  load_addr,
  output logic [31:0] load_data
);

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_KERNEL_LENGTH = 16'h0003;
  localparam logic [15:0] ADDRESS_FILL_COUNT = 16'h0004;
  localparam logic [15:0] ADDRESS_SETS_TAKEN = 16'h0005;
  localparam logic [15:0] ADDRESS_SETS_PUSHED = 16'h0006;

  logic request_seen;
  logic armed;
  logic pending;
  logic capture;
  logic access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic load_error;

  logic write;
  logic stopped;
  logic at_control;
  logic at_status;
  logic at_kernel_length;
  logic at_fill_count;
  logic at_sequence;
  logic at_tile;
  logic length_valid;
  logic load;
  logic load_rejected;
  logic tile_load;
  logic [31:0] status;
  logic [31:0] read_value;

  // request synchronizer has no reset, so the first low seen after reset is a real one
  cgra_sync request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .data_in(request),
    .data_out(request_seen)
  );

  // handshake, one transfer per rising request
  assign capture = armed && request_seen && !acknowledge && !pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      pending <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_seen)
        armed <= 1'b1;
      pending <= capture;
      if (pending)
        acknowledge <= 1'b1;
      else if (!request_seen)
        acknowledge <= 1'b0;
    end
  end

  // held transfer taken into the clk domain
  always_ff @(posedge clk) begin
    if (capture) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  // decode
  assign write = pending && access_write;
  assign stopped = state[1];
  assign at_control = access_address == ADDRESS_CONTROL;
  assign at_status = access_address == ADDRESS_STATUS;
  assign at_kernel_length = access_address == ADDRESS_KERNEL_LENGTH;
  assign at_fill_count = access_address == ADDRESS_FILL_COUNT;
  assign at_sequence = access_address[15:8] == 8'h01 && access_address[7:0] < 8'(CONTEXTS);
  assign at_tile = access_address[15:12] == 4'h1;
  assign length_valid = access_data[4:0] != 5'd0 && access_data[4:0] <= 5'(CONTEXTS);

  assign load = write && (at_kernel_length || at_fill_count || at_sequence || at_tile);
  assign load_rejected = load && (!stopped || (at_kernel_length && !length_valid));
  assign tile_load = write && at_tile && stopped;

  // commands, the highest bit set wins
  assign stop = write && at_control && access_data[2];
  assign drain = write && at_control && access_data[1] && !access_data[2];
  assign start = write && at_control && access_data[0] && !access_data[1] && !access_data[2];

  // kernel loads
  assign kernel_length_write = write && at_kernel_length && stopped && length_valid;
  assign fill_count_write = write && at_fill_count && stopped;
  assign sequence_write = write && at_sequence && stopped;
  assign sequence_index = access_address[4:0];
  assign write_data = access_data[7:0];

  assign overflow_clear = write && at_status && access_data[9];

  always_ff @(posedge clk) begin
    if (!rst_n)
      load_error <= 1'b0;
    else if (load_rejected)
      load_error <= 1'b1;
    else if (write && at_status && access_data[8])
      load_error <= 1'b0;
  end

  // load bus
  always_ff @(posedge clk) begin
    if (!rst_n)
      load_valid <= 16'd0;
    else
      load_valid <= tile_load ? 16'd1 << access_address[11:8] : 16'd0;
  end

  always_ff @(posedge clk) begin
    if (tile_load) begin
      load_addr <= access_address[7:0];
      load_data <= access_data;
    end
  end

  // read data
  assign status = {22'd0, sample_overflow, load_error, 4'd0, state};

  always_comb begin
    case (access_address)
      ADDRESS_ID: read_value = {16'h0001, 8'd0, 8'(CONTEXTS)};
      ADDRESS_STATUS: read_value = status;
      ADDRESS_KERNEL_LENGTH: read_value = {27'd0, kernel_length};
      ADDRESS_FILL_COUNT: read_value = {24'd0, fill_count};
      ADDRESS_SETS_TAKEN: read_value = sets_taken;
      ADDRESS_SETS_PUSHED: read_value = sets_pushed;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (pending)
      acknowledge_data <= access_write ? 32'd0 : read_value;
  end

endmodule
