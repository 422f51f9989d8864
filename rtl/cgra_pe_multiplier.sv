module cgra_pe_multiplier #(
  parameter bit SUBTRACT = 1'b0
) (
  input  logic        stage1_clk,
  input  logic        stage2_clk,
  input  logic [15:0] first_multiplicand,
  input  logic [15:0] first_multiplier,
  input  logic [15:0] second_multiplicand,
  input  logic [15:0] second_multiplier,
  output logic [39:0] sum,
  output logic [39:0] carry
);

  // sum of the -2^16 x 4^i sign terms of all 16 booth rows, modulo 2^40
  localparam logic [39:0] SIGN_BIAS = 40'hFF_5556_0000;

  logic [16:0] first_digits;
  logic [16:0] second_digits;
  logic [7:0][16:0] first_rows;
  logic [7:0][16:0] second_rows;
  logic [7:0] first_negative;
  logic [7:0] second_negative;
  logic [39:0] first_correction;
  logic [39:0] second_correction;
  logic [17:0][39:0] partial;
  logic [11:0][39:0] level1;
  logic [7:0][39:0] level2;
  logic [5:0][39:0] level3;
  logic [5:0][39:0] stage1;
  logic [3:0][39:0] level4;
  logic [2:0][39:0] level5;
  logic [1:0][39:0] level6;

  assign first_digits = {first_multiplier, 1'b0};
  assign second_digits = {second_multiplier, 1'b0};

  // booth rows
  for (genvar i = 0; i < 8; i++) begin : booth
    cgra_booth_row first_row (
      .multiplicand(first_multiplicand),
      .digit(first_digits[2*i+2:2*i]),
      .negate(1'b0),
      .row(first_rows[i]),
      .negative(first_negative[i])
    );

    cgra_booth_row second_row (
      .multiplicand(second_multiplicand),
      .digit(second_digits[2*i+2:2*i]),
      .negate(SUBTRACT),
      .row(second_rows[i]),
      .negative(second_negative[i])
    );

    assign partial[2*i] = 40'(first_rows[i]) << (2*i);
    assign partial[2*i+1] = 40'(second_rows[i]) << (2*i);
  end

  // correction rows
  always_comb begin
    first_correction = SIGN_BIAS;
    second_correction = '0;
    for (int i = 0; i < 8; i++) begin
      first_correction[2*i] = first_negative[i];
      second_correction[2*i] = second_negative[i];
    end
  end

  assign partial[16] = first_correction;
  assign partial[17] = second_correction;

  // stage 1 compression, 18 to 6 rows
  for (genvar g = 0; g < 6; g++) begin : level1_group
    cgra_compressor #(.WIDTH(40)) compressor (
      .first(partial[3*g]),
      .second(partial[3*g+1]),
      .third(partial[3*g+2]),
      .sum(level1[2*g]),
      .carry(level1[2*g+1])
    );
  end

  for (genvar g = 0; g < 4; g++) begin : level2_group
    cgra_compressor #(.WIDTH(40)) compressor (
      .first(level1[3*g]),
      .second(level1[3*g+1]),
      .third(level1[3*g+2]),
      .sum(level2[2*g]),
      .carry(level2[2*g+1])
    );
  end

  for (genvar g = 0; g < 2; g++) begin : level3_group
    cgra_compressor #(.WIDTH(40)) compressor (
      .first(level2[3*g]),
      .second(level2[3*g+1]),
      .third(level2[3*g+2]),
      .sum(level3[2*g]),
      .carry(level3[2*g+1])
    );
  end

  assign level3[4] = level2[6];
  assign level3[5] = level2[7];

  always_ff @(posedge stage1_clk)
    stage1 <= level3;

  // stage 2 compression, 6 to 2 rows
  for (genvar g = 0; g < 2; g++) begin : level4_group
    cgra_compressor #(.WIDTH(40)) compressor (
      .first(stage1[3*g]),
      .second(stage1[3*g+1]),
      .third(stage1[3*g+2]),
      .sum(level4[2*g]),
      .carry(level4[2*g+1])
    );
  end

  cgra_compressor #(.WIDTH(40)) level5_compressor (
    .first(level4[0]),
    .second(level4[1]),
    .third(level4[2]),
    .sum(level5[0]),
    .carry(level5[1])
  );

  assign level5[2] = level4[3];

  cgra_compressor #(.WIDTH(40)) level6_compressor (
    .first(level5[0]),
    .second(level5[1]),
    .third(level5[2]),
    .sum(level6[0]),
    .carry(level6[1])
  );

  always_ff @(posedge stage2_clk) begin
    sum <= level6[0];
    carry <= level6[1];
  end

endmodule
