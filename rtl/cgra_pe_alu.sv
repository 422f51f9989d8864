module cgra_pe_alu
  import cgra_pkg::*;
(
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [3:0]  opcode,
  output logic [31:0] result
);

  logic [17:0] a_i;
  logic [17:0] a_q;
  logic [17:0] b_i;
  logic [17:0] b_q;
  logic [17:0] sum_i;
  logic [17:0] sum_q;
  logic [17:0] difference_i;
  logic [17:0] difference_q;
  logic [17:0] magnitude_sum;
  logic [17:0] magnitude_carry;
  logic [17:0] magnitude;
  logic equal_i;
  logic equal_q;

  function automatic logic [15:0] saturate(input logic [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111)
      return value[15:0];
    return value[17] ? 16'h8000 : 16'h7FFF;
  endfunction

  function automatic logic [15:0] sign(input logic less, input logic equal);
    if (less)
      return 16'hFFFF;
    if (equal)
      return 16'h0000;
    return 16'h0001;
  endfunction

  assign a_i = {{2{operand_a[31]}}, operand_a[31:16]};
  assign a_q = {{2{operand_a[15]}}, operand_a[15:0]};
  assign b_i = {{2{operand_b[31]}}, operand_b[31:16]};
  assign b_q = {{2{operand_b[15]}}, operand_b[15:0]};

  // every result is formed in parallel and the opcode selects at the end
  cgra_prefix_adder #(.WIDTH(18)) sum_i_adder (
    .first(a_i),
    .second(b_i),
    .carry_in(1'b0),
    .sum(sum_i)
  );

  cgra_prefix_adder #(.WIDTH(18)) sum_q_adder (
    .first(a_q),
    .second(b_q),
    .carry_in(1'b0),
    .sum(sum_q)
  );

  cgra_prefix_adder #(.WIDTH(18)) difference_i_adder (
    .first(a_i),
    .second(~b_i),
    .carry_in(1'b1),
    .sum(difference_i)
  );

  cgra_prefix_adder #(.WIDTH(18)) difference_q_adder (
    .first(a_q),
    .second(~b_q),
    .carry_in(1'b1),
    .sum(difference_q)
  );

  // MAG adds both ones' complements and both increments
  cgra_compressor #(.WIDTH(18)) magnitude_merge (
    .first({2'b00, operand_a[31:16] ^ {16{operand_a[31]}}}),
    .second({2'b00, operand_a[15:0] ^ {16{operand_a[15]}}}),
    .third({17'd0, operand_a[15]}),
    .sum(magnitude_sum),
    .carry(magnitude_carry)
  );

  cgra_prefix_adder #(.WIDTH(18)) magnitude_adder (
    .first(magnitude_sum),
    .second(magnitude_carry),
    .carry_in(operand_a[31]),
    .sum(magnitude)
  );

  assign equal_i = operand_a[31:16] == operand_b[31:16];
  assign equal_q = operand_a[15:0] == operand_b[15:0];

  always_comb begin
    case (opcode)
      OP_SUB:
        result = {saturate(difference_i), saturate(difference_q)};
      OP_CMP:
        result = {sign(difference_i[17], equal_i), sign(difference_q[17], equal_q)};
      OP_MAG:
        result = {saturate(magnitude), 16'h0000};
      default:
        result = {saturate(sum_i), saturate(sum_q)};
    endcase
  end

endmodule
