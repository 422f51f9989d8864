module cgra_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic [127:0] sample_data,
  input  logic         sample_valid,
  output logic         sample_credit,
  output logic [127:0] result_data,
  output logic         result_valid,
  input  logic         result_ready,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]   scan_out
);

  logic compute_rst_n;
  logic port_rst_n;
  logic tile_rst_n;
  logic compute_reset;

  logic request;
  logic request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic acknowledge;
  logic [31:0] acknowledge_data;

  logic [3:0] state;
  logic [4:0] kernel_length;
  logic [7:0] fill_count;
  logic [31:0] sets_taken;
  logic [31:0] sets_pushed;
  logic start;
  logic drain;
  logic stop;
  logic kernel_length_write;
  logic fill_count_write;
  logic sequence_write;
  logic [4:0] sequence_index;
  logic [7:0] write_data;
  logic [4:0] seq_context;
  logic seq_stall;
  logic seq_take;
  logic seq_push;

  logic set_written;
  logic set_left;
  logic sample_overflow;
  logic overflow_clear;
  logic [127:0] sample_lanes;
  logic [127:0] result_lanes;

  logic [15:0] load_valid;
  logic [7:0] load_addr;
  logic [31:0] load_data;

  // resets
  cgra_reset_sync u_reset_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .rst_n(compute_rst_n)
  );

  cgra_reset_sync u_cfg_reset_sync (
    .clk(cfg_clk),
    .async_rst_n(cfg_rst_n),
    .rst_n(port_rst_n)
  );

  always_ff @(posedge clk)
    tile_rst_n <= compute_rst_n;

  always_ff @(posedge clk) begin
    if (!compute_rst_n)
      compute_reset <= 1'b1;
    else
      compute_reset <= 1'b0;
  end

  // register port and loader
  cgra_reg_port u_reg_port (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(port_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .acknowledge_data(acknowledge_data),
    .compute_reset(compute_reset)
  );

  cgra_loader u_loader (
    .clk(clk),
    .rst_n(compute_rst_n),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .acknowledge_data(acknowledge_data),
    .state(state),
    .kernel_length(kernel_length),
    .fill_count(fill_count),
    .sets_taken(sets_taken),
    .sets_pushed(sets_pushed),
    .sample_overflow(sample_overflow),
    .start(start),
    .drain(drain),
    .stop(stop),
    .kernel_length_write(kernel_length_write),
    .fill_count_write(fill_count_write),
    .sequence_write(sequence_write),
    .sequence_index(sequence_index),
    .write_data(write_data),
    .overflow_clear(overflow_clear),
    .load_valid(load_valid),
    .load_addr(load_addr),
    .load_data(load_data)
  );

  // sequencer
  cgra_sequencer u_sequencer (
    .clk(clk),
    .rst_n(compute_rst_n),
    .start(start),
    .drain(drain),
    .stop(stop),
    .kernel_length_write(kernel_length_write),
    .fill_count_write(fill_count_write),
    .sequence_write(sequence_write),
    .sequence_index(sequence_index),
    .write_data(write_data),
    .set_written(set_written),
    .set_left(set_left),
    .state(state),
    .kernel_length(kernel_length),
    .fill_count(fill_count),
    .sets_taken(sets_taken),
    .sets_pushed(sets_pushed),
    .seq_context(seq_context),
    .seq_stall(seq_stall),
    .seq_take(seq_take),
    .seq_push(seq_push)
  );

  // stream edges
  cgra_sample_edge u_sample_edge (
    .clk(clk),
    .rst_n(compute_rst_n),
    .scan_en(scan_en),
    .sample_data(sample_data),
    .sample_valid(sample_valid),
    .sample_credit(sample_credit),
    .seq_stall(seq_stall),
    .seq_take(seq_take),
    .set_written(set_written),
    .sample_overflow(sample_overflow),
    .overflow_clear(overflow_clear),
    .lanes(sample_lanes)
  );

  cgra_result_edge u_result_edge (
    .clk(clk),
    .rst_n(compute_rst_n),
    .scan_en(scan_en),
    .seq_stall(seq_stall),
    .seq_push(seq_push),
    .lanes(result_lanes),
    .result_data(result_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .set_left(set_left)
  );

  // mesh, indexed [row][column] with row 0 at the south and column 0 at the west
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0][3:0][31:0] north_out;
  logic [3:0][3:0][31:0] east_out;
  logic [3:0][3:0][31:0] south_out;
  logic [3:0][3:0][31:0] west_out;
  logic [3:0][3:0][31:0] north_pass_out;
  logic [3:0][3:0][31:0] east_pass_out;
  logic [3:0][3:0][31:0] south_pass_out;
  logic [3:0][3:0][31:0] west_pass_out;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0][3:0][31:0] north_in;
  logic [3:0][3:0][31:0] east_in;
  logic [3:0][3:0][31:0] south_in;
  logic [3:0][3:0][31:0] west_in;
  logic [3:0][3:0][31:0] north_pass_in;
  logic [3:0][3:0][31:0] east_pass_in;
  logic [3:0][3:0][31:0] south_pass_in;
  logic [3:0][3:0][31:0] west_pass_in;

  for (genvar r = 0; r < 4; r++) begin : row
    for (genvar c = 0; c < 4; c++) begin : column
      if (r < 3) begin : north_link
        assign north_in[r][c] = south_out[r+1][c];
        assign north_pass_in[r][c] = south_pass_out[r+1][c];
      end else begin : north_edge
        assign north_in[r][c] = 32'd0;
        assign north_pass_in[r][c] = 32'd0;
      end

      if (r > 0) begin : south_link
        assign south_in[r][c] = north_out[r-1][c];
        assign south_pass_in[r][c] = north_pass_out[r-1][c];
      end else begin : south_edge
        assign south_in[r][c] = 32'd0;
        assign south_pass_in[r][c] = 32'd0;
      end

      if (c < 3) begin : east_link
        assign east_in[r][c] = west_out[r][c+1];
        assign east_pass_in[r][c] = west_pass_out[r][c+1];
      end else begin : east_edge
        assign east_in[r][c] = 32'd0;
        assign east_pass_in[r][c] = 32'd0;
      end

      if (c > 0) begin : west_link
        assign west_in[r][c] = east_out[r][c-1];
        assign west_pass_in[r][c] = east_pass_out[r][c-1];
      end else begin : west_edge
        assign west_in[r][c] = sample_lanes[32*r +: 32];
        assign west_pass_in[r][c] = 32'd0;
      end
    end

    assign result_lanes[32*r +: 32] = east_out[r][3];
  end

  // scan, top chain k runs through chain k mod 4 of the tiles in rows 2(k div 4) and 2(k div 4) + 1
  logic [15:0][3:0] tile_scan_in;
  logic [15:0][3:0] tile_scan_out;

  for (genvar k = 0; k < 8; k++) begin : chain
    localparam int FIRST = 8 * (k / 4);

    assign tile_scan_in[FIRST][k%4] = scan_in[k];

    for (genvar s = 1; s < 8; s++) begin : link
      assign tile_scan_in[FIRST+s][k%4] = tile_scan_out[FIRST+s-1][k%4];
    end

    assign scan_out[k] = tile_scan_out[FIRST+7][k%4];
  end

  // the cfg_clk chain holds the register port only and is stitched in the flow
  assign scan_out[8] = 1'b0;

  // tiles
  cgra_tile u_tile_0_0 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .seq_context(seq_context),
    .seq_stall(seq_stall),
    .load_valid(load_valid[0]),
    .load_addr(load_addr),
    .load_data(load_data),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[0]),
    .scan_out(tile_scan_out[0]),
    .north_in(north_in[0][0]),
    .east_in(east_in[0][0]),
    .south_in(south_in[0][0]),
    .west_in(west_in[0][0]),
    .north_pass_in(north_pass_in[0][0]),
    .east_pass_in(east_pass_in[0][0]),
    .south_pass_in(south_pass_in[0][0]),
    .west_pass_in(west_pass_in[0][0]),
    .north_out(north_out[0][0]),
    .east_out(east_out[0][0]),
    .south_out(south_out[0][0]),
    .west_out(west_out[0][0]),
    .north_pass_out(north_pass_out[0][0]),
    .east_pass_out(east_pass_out[0][0]),
    .south_pass_out(south_pass_out[0][0]),
    .west_pass_out(west_pass_out[0][0])
  );

  cgra_tile u_tile_0_1 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .seq_context(seq_context),
    .seq_stall(seq_stall),
    .load_valid(load_valid[1]),
    .load_addr(load_addr),
    .load_data(load_data),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[1]),
    .scan_out(tile_scan_out[1]),
    .north_in(north_in[0][1]),
    .east_in(east_in[0][1]),
    .south_in(south_in[0][1]),
    .west_in(west_in[0][1]),
    .north_pass_in(north_pass_in[0][1]),
    .east_pass_in(east_pass_in[0][1]),
    .south_pass_in(south_pass_in[0][1]),
    .west_pass_in(west_pass_in[0][1]),
    .north_out(north_out[0][1]),
    .east_out(east_out[0][1]),
    .south_out(south_out[0][1]),
    .west_out(west_out[0][1]),
    .north_pass_out(north_pass_out[0][1]),
    .east_pass_out(east_pass_out[0][1]),
    .south_pass_out(south_pass_out[0][1]),
    .west_pass_out(west_pass_out[0][1])
  );

  cgra_tile u_tile_0_2 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .seq_context(seq_context),
    .seq_stall(seq_stall),
    .load_valid(load_valid[2]),
    .load_addr(load_addr),
    .load_data(load_data),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[2]),
    .scan_out(tile_scan_out[2]),
    .north_in(north_in[0][2]),
    .east_in(east_in[0][2]),
    .south_in(south_in[0][2]),
    .west_in(west_in[0][2]),
    .north_pass_in(north_pass_in[0][2]),
    .east_pass_in(east_pass_in[0][2]),
    .south_pass_in(south_pass_in[0][2]),
    .west_pass_in(west_pass_in[0][2]),
    .north_out(north_out[0][2]),
    .east_out(east_out[0][2]),
    .south_out(south_out[0][2]),
    .west_out(west_out[0][2]),
    .north_pass_out(north_pass_out[0][2]),
    .east_pass_out(east_pass_out[0][2]),
    .south_pass_out(south_pass_out[0][2]),
    .west_pass_out(west_pass_out[0][2])
  );

  cgra_tile u_tile_0_3 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .seq_context(seq_context),
    .seq_stall(seq_stall),
    .load_valid(load_valid[3]),
    .load_addr(load_addr),
    .load_data(load_data),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[3]),
    .scan_out(tile_scan_out[3]),
    .north_in(north_in[0][3]),
    .east_in(east_in[0][3]),
    .south_in(south_in[0][3]),
    .west_in(west_in[0][3]),
    .north_pass_in(north_pass_in[0][3]),
    .east_pass_in(east_pass_in[0][3]),
    .south_pass_in(south_pass_in[0][3]),
    .west_pass_in(west_pass_in[0][3]),
    .north_out(north_out[0][3]),
    .east_out(east_out[0][3]),
    .south_out(south_out[0][3]),
    .west_out(west_out[0][3]),
    .north_pass_out(north_pass_out[0][3]),
    .east_pass_out(east_pass_out[0][3]),
    .south_pass_out(south_pass_out[0][3]),
    .west_pass_out(west_pass_out[0][3])
  );

  cgra_tile u_tile_1_0 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .seq_context(seq_context),
    .seq_stall(seq_stall),
    .load_valid(load_valid[4]),
    .load_addr(load_addr),
    .load_data(load_data),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[4]),
    .scan_out(tile_scan_out[4]),
    .north_in(north_in[1][0]),
    .east_in(east_in[1][0]),
    .south_in(south_in[1][0]),
    .west_in(west_in[1][0]),
    .north_pass_in(north_pass_in[1][0]),
    .east_pass_in(east_pass_in[1][0]),
    .south_pass_in(south_pass_in[1][0]),
    .west_pass_in(west_pass_in[1][0]),
    .north_out(north_out[1][0]),
    .east_out(east_out[1][0]),
    .south_out(south_out[1][0]),
    .west_out(west_out[1][0]),
    .north_pass_out(north_pass_out[1][0]),
    .east_pass_out(east_pass_out[1][0]),
    .south_pass_out(south_pass_out[1][0]),
    .west_pass_out(west_pass_out[1][0])
  );

  cgra_tile u_tile_1_1 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .seq_context(seq_context),
    .seq_stall(seq_stall),
    .load_valid(load_valid[5]),
    .load_addr(load_addr),
    .load_data(load_data),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[5]),
    .scan_out(tile_scan_out[5]),
    .north_in(north_in[1][1]),
    .east_in(east_in[1][1]),
    .south_in(south_in[1][1]),
    .west_in(west_in[1][1]),
    .north_pass_in(north_pass_in[1][1]),
    .east_pass_in(east_pass_in[1][1]),
    .south_pass_in(south_pass_in[1][1]),
    .west_pass_in(west_pass_in[1][1]),
    .north_out(north_out[1][1]),
    .east_out(east_out[1][1]),
    .south_out(south_out[1][1]),
    .west_out(west_out[1][1]),
    .north_pass_out(north_pass_out[1][1]),
    .east_pass_out(east_pass_out[1][1]),
    .south_pass_out(south_pass_out[1][1]),
    .west_pass_out(west_pass_out[1][1])
  );

  cgra_tile u_tile_1_2 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .seq_context(seq_context),
    .seq_stall(seq_stall),
    .load_valid(load_valid[6]),
    .load_addr(load_addr),
    .load_data(load_data),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[6]),
    .scan_out(tile_scan_out[6]),
    .north_in(north_in[1][2]),
    .east_in(east_in[1][2]),
    .south_in(south_in[1][2]),
    .west_in(west_in[1][2]),
    .north_pass_in(north_pass_in[1][2]),
    .east_pass_in(east_pass_in[1][2]),
    .south_pass_in(south_pass_in[1][2]),
    .west_pass_in(west_pass_in[1][2]),
    .north_out(north_out[1][2]),
    .east_out(east_out[1][2]),
    .south_out(south_out[1][2]),
    .west_out(west_out[1][2]),
    .north_pass_out(north_pass_out[1][2]),
    .east_pass_out(east_pass_out[1][2]),
    .south_pass_out(south_pass_out[1][2]),
    .west_pass_out(west_pass_out[1][2])
  );

  cgra_tile u_tile_1_3 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .seq_context(seq_context),
    .seq_stall(seq_stall),
    .load_valid(load_valid[7]),
    .load_addr(load_addr),
    .load_data(load_data),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[7]),
    .scan_out(tile_scan_out[7]),
    .north_in(north_in[1][3]),
    .east_in(east_in[1][3]),
    .south_in(south_in[1][3]),
    .west_in(west_in[1][3]),
    .north_pass_in(north_pass_in[1][3]),
    .east_pass_in(east_pass_in[1][3]),
    .south_pass_in(south_pass_in[1][3]),
    .west_pass_in(west_pass_in[1][3]),
    .north_out(north_out[1][3]),
    .east_out(east_out[1][3]),
    .south_out(south_out[1][3]),
    .west_out(west_out[1][3]),
    .north_pass_out(north_pass_out[1][3]),
    .east_pass_out(east_pass_out[1][3]),
    .south_pass_out(south_pass_out[1][3]),
    .west_pass_out(west_pass_out[1][3])
  );

  cgra_tile u_tile_2_0 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .seq_context(seq_context),
    .seq_stall(seq_stall),
    .load_valid(load_valid[8]),
    .load_addr(load_addr),
    .load_data(load_data),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[8]),
    .scan_out(tile_scan_out[8]),
    .north_in(north_in[2][0]),
    .east_in(east_in[2][0]),
    .south_in(south_in[2][0]),
    .west_in(west_in[2][0]),
    .north_pass_in(north_pass_in[2][0]),
    .east_pass_in(east_pass_in[2][0]),
    .south_pass_in(south_pass_in[2][0]),
    .west_pass_in(west_pass_in[2][0]),
    .north_out(north_out[2][0]),
    .east_out(east_out[2][0]),
    .south_out(south_out[2][0]),
    .west_out(west_out[2][0]),
    .north_pass_out(north_pass_out[2][0]),
    .east_pass_out(east_pass_out[2][0]),
    .south_pass_out(south_pass_out[2][0]),
    .west_pass_out(west_pass_out[2][0])
  );

  cgra_tile u_tile_2_1 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .seq_context(seq_context),
    .seq_stall(seq_stall),
    .load_valid(load_valid[9]),
    .load_addr(load_addr),
    .load_data(load_data),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[9]),
    .scan_out(tile_scan_out[9]),
    .north_in(north_in[2][1]),
    .east_in(east_in[2][1]),
    .south_in(south_in[2][1]),
    .west_in(west_in[2][1]),
    .north_pass_in(north_pass_in[2][1]),
    .east_pass_in(east_pass_in[2][1]),
    .south_pass_in(south_pass_in[2][1]),
    .west_pass_in(west_pass_in[2][1]),
    .north_out(north_out[2][1]),
    .east_out(east_out[2][1]),
    .south_out(south_out[2][1]),
    .west_out(west_out[2][1]),
    .north_pass_out(north_pass_out[2][1]),
    .east_pass_out(east_pass_out[2][1]),
    .south_pass_out(south_pass_out[2][1]),
    .west_pass_out(west_pass_out[2][1])
  );

  cgra_tile u_tile_2_2 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .seq_context(seq_context),
    .seq_stall(seq_stall),
    .load_valid(load_valid[10]),
    .load_addr(load_addr),
    .load_data(load_data),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[10]),
    .scan_out(tile_scan_out[10]),
    .north_in(north_in[2][2]),
    .east_in(east_in[2][2]),
    .south_in(south_in[2][2]),
    .west_in(west_in[2][2]),
    .north_pass_in(north_pass_in[2][2]),
    .east_pass_in(east_pass_in[2][2]),
    .south_pass_in(south_pass_in[2][2]),
    .west_pass_in(west_pass_in[2][2]),
    .north_out(north_out[2][2]),
    .east_out(east_out[2][2]),
    .south_out(south_out[2][2]),
    .west_out(west_out[2][2]),
    .north_pass_out(north_pass_out[2][2]),
    .east_pass_out(east_pass_out[2][2]),
    .south_pass_out(south_pass_out[2][2]),
    .west_pass_out(west_pass_out[2][2])
  );

  cgra_tile u_tile_2_3 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .seq_context(seq_context),
    .seq_stall(seq_stall),
    .load_valid(load_valid[11]),
    .load_addr(load_addr),
    .load_data(load_data),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[11]),
    .scan_out(tile_scan_out[11]),
    .north_in(north_in[2][3]),
    .east_in(east_in[2][3]),
    .south_in(south_in[2][3]),
    .west_in(west_in[2][3]),
    .north_pass_in(north_pass_in[2][3]),
    .east_pass_in(east_pass_in[2][3]),
    .south_pass_in(south_pass_in[2][3]),
    .west_pass_in(west_pass_in[2][3]),
    .north_out(north_out[2][3]),
    .east_out(east_out[2][3]),
    .south_out(south_out[2][3]),
    .west_out(west_out[2][3]),
    .north_pass_out(north_pass_out[2][3]),
    .east_pass_out(east_pass_out[2][3]),
    .south_pass_out(south_pass_out[2][3]),
    .west_pass_out(west_pass_out[2][3])
  );

  cgra_tile u_tile_3_0 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .seq_context(seq_context),
    .seq_stall(seq_stall),
    .load_valid(load_valid[12]),
    .load_addr(load_addr),
    .load_data(load_data),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[12]),
    .scan_out(tile_scan_out[12]),
    .north_in(north_in[3][0]),
    .east_in(east_in[3][0]),
    .south_in(south_in[3][0]),
    .west_in(west_in[3][0]),
    .north_pass_in(north_pass_in[3][0]),
    .east_pass_in(east_pass_in[3][0]),
    .south_pass_in(south_pass_in[3][0]),
    .west_pass_in(west_pass_in[3][0]),
    .north_out(north_out[3][0]),
    .east_out(east_out[3][0]),
    .south_out(south_out[3][0]),
    .west_out(west_out[3][0]),
    .north_pass_out(north_pass_out[3][0]),
    .east_pass_out(east_pass_out[3][0]),
    .south_pass_out(south_pass_out[3][0]),
    .west_pass_out(west_pass_out[3][0])
  );

  cgra_tile u_tile_3_1 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .seq_context(seq_context),
    .seq_stall(seq_stall),
    .load_valid(load_valid[13]),
    .load_addr(load_addr),
    .load_data(load_data),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[13]),
    .scan_out(tile_scan_out[13]),
    .north_in(north_in[3][1]),
    .east_in(east_in[3][1]),
    .south_in(south_in[3][1]),
    .west_in(west_in[3][1]),
    .north_pass_in(north_pass_in[3][1]),
    .east_pass_in(east_pass_in[3][1]),
    .south_pass_in(south_pass_in[3][1]),
    .west_pass_in(west_pass_in[3][1]),
    .north_out(north_out[3][1]),
    .east_out(east_out[3][1]),
    .south_out(south_out[3][1]),
    .west_out(west_out[3][1]),
    .north_pass_out(north_pass_out[3][1]),
    .east_pass_out(east_pass_out[3][1]),
    .south_pass_out(south_pass_out[3][1]),
    .west_pass_out(west_pass_out[3][1])
  );

  cgra_tile u_tile_3_2 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .seq_context(seq_context),
    .seq_stall(seq_stall),
    .load_valid(load_valid[14]),
    .load_addr(load_addr),
    .load_data(load_data),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[14]),
    .scan_out(tile_scan_out[14]),
    .north_in(north_in[3][2]),
    .east_in(east_in[3][2]),
    .south_in(south_in[3][2]),
    .west_in(west_in[3][2]),
    .north_pass_in(north_pass_in[3][2]),
    .east_pass_in(east_pass_in[3][2]),
    .south_pass_in(south_pass_in[3][2]),
    .west_pass_in(west_pass_in[3][2]),
    .north_out(north_out[3][2]),
    .east_out(east_out[3][2]),
    .south_out(south_out[3][2]),
    .west_out(west_out[3][2]),
    .north_pass_out(north_pass_out[3][2]),
    .east_pass_out(east_pass_out[3][2]),
    .south_pass_out(south_pass_out[3][2]),
    .west_pass_out(west_pass_out[3][2])
  );

  cgra_tile u_tile_3_3 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .seq_context(seq_context),
    .seq_stall(seq_stall),
    .load_valid(load_valid[15]),
    .load_addr(load_addr),
    .load_data(load_data),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[15]),
    .scan_out(tile_scan_out[15]),
    .north_in(north_in[3][3]),
    .east_in(east_in[3][3]),
    .south_in(south_in[3][3]),
    .west_in(west_in[3][3]),
    .north_pass_in(north_pass_in[3][3]),
    .east_pass_in(east_pass_in[3][3]),
    .south_pass_in(south_pass_in[3][3]),
    .west_pass_in(west_pass_in[3][3]),
    .north_out(north_out[3][3]),
    .east_out(east_out[3][3]),
    .south_out(south_out[3][3]),
    .west_out(west_out[3][3]),
    .north_pass_out(north_pass_out[3][3]),
    .east_pass_out(east_pass_out[3][3]),
    .south_pass_out(south_pass_out[3][3]),
    .west_pass_out(west_pass_out[3][3])
  );

endmodule
