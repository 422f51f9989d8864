module cgra_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  logic first_stage;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      rst_n <= first_stage;
    end
  end

endmodule
