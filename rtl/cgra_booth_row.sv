module cgra_booth_row (
  input  logic [15:0] multiplicand,
  input  logic [2:0]  digit,
  input  logic        negate,
  output logic [16:0] row,
  output logic        negative
);

  logic one;
  logic two;
  logic [16:0] inverted;
  logic [16:0] selected;

  // radix-4 recoding of multiplier bits 2i+1, 2i, 2i-1
  assign one = digit[1] ^ digit[0];
  assign two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);

  // a zero digit must not be negated, its row would read as -0 plus the correction one
  assign negative = negate ? ~digit[2] & (digit[1] | digit[0]) : digit[2] & ~(digit[1] & digit[0]);

  // invert the multiplicand ahead of the select to keep the encoder off the xor
  assign inverted = {multiplicand[15], multiplicand} ^ {17{negative}};
  assign selected = ({17{one}} & inverted) | ({17{two}} & {inverted[15:0], negative});

  // inverted sign, the -2^16 of every row is in the bias constant
  assign row = {~selected[16], selected[15:0]};

endmodule
