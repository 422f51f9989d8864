module cgra_reg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data,
  input  logic        compute_reset
);

  logic acknowledge_seen;
  logic compute_reset_seen;
  logic closed;
  logic start;
  logic finish;

  // the synchronizers are not reset, so they show the far side as soon as the port leaves reset
  cgra_sync acknowledge_sync (
    .clk(cfg_clk),
    .rst_n(1'b1),
    .data_in(acknowledge),
    .data_out(acknowledge_seen)
  );

  cgra_sync compute_reset_sync (
    .clk(cfg_clk),
    .rst_n(1'b1),
    .data_in(compute_reset),
    .data_out(compute_reset_seen)
  );

  // handshake
  assign closed = !request && !acknowledge_seen;
  assign start = closed && reg_req && !compute_reset_seen;
  assign finish = request && (acknowledge_seen || compute_reset_seen);

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request <= start || (request && !finish);
      reg_ack <= finish;
    end
  end

  // transfer held for the compute side
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst_n && start) begin
      request_write <= reg_write;
      request_address <= reg_addr;
      request_data <= reg_wdata;
    end
  end

  // a transfer cut by the compute reset returns zero
  always_ff @(posedge cfg_clk) begin
    if (finish)
      reg_rdata <= compute_reset_seen ? 32'd0 : acknowledge_data;
  end

endmodule
