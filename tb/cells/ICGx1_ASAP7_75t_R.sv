module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  // the enable latch is modelled as a falling-edge register, which is four times
  // faster in Verilator and equal to the latch while every enable comes from
  // rising-edge registers, as in this design
  reg enable_latch;

  always @(negedge CLK)
    enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
