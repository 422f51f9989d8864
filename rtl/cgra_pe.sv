module cgra_pe
  import cgra_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stall,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [31:0] operand_c,
  input  logic [3:0]  opcode,
  input  logic [2:0]  accumulator,
  input  logic [2:0]  next_rf_read,
  input  logic [2:0]  rf_write,
  input  logic        rf_write_enable,
  input  logic        load_rf_valid,
  input  logic [2:0]  load_rf_addr,
  input  logic [31:0] load_data,
  output logic [31:0] result,
  output logic [31:0] rf_read_data
);

  typedef struct packed {
    logic [3:0] opcode;
    logic [2:0] accumulator;
    logic [2:0] rf_write;
    logic       rf_write_enable;
  } operation_t;

  function automatic logic multiplies(input logic [3:0] code);
    return code == OP_MUL || code == OP_MAC || code == OP_MACC;
  endfunction

  function automatic logic computes(input logic [3:0] code);
    return code == OP_ADD || code == OP_SUB || code == OP_CMP || code == OP_MAG;
  endfunction

  operation_t issued;
  operation_t operand_op;
  operation_t stage1_op;
  operation_t stage2_op;
  logic operand_clk;
  logic operand_c_clk;
  logic product1_clk;
  logic word1_clk;
  logic product2_clk;
  logic word2_clk;
  logic result_clk;
  logic [31:0] register_a;
  logic [31:0] register_b;
  logic [31:0] register_c;
  logic [31:0] alu_result;
  logic [31:0] word1;
  logic [31:0] word2;
  logic [1:0][39:0] product_sum;
  logic [1:0][39:0] product_carry;
  logic [31:0] rounded;
  logic [31:0] result_next;

  // operation fields, opcodes 8 to 15 become NOP
  assign issued.opcode = opcode[3] ? OP_NOP : opcode;
  assign issued.accumulator = accumulator;
  assign issued.rf_write = rf_write;
  assign issued.rf_write_enable = rf_write_enable && !opcode[3] && opcode != OP_NOP;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_op <= '0;
      stage1_op <= '0;
      stage2_op <= '0;
    end else if (!stall) begin
      operand_op <= issued;
      stage1_op <= operand_op;
      stage2_op <= stage1_op;
    end
  end

  // clock gates
  cgra_clock_gate operand_gate (
    .clk(clk),
    .enable(!stall && issued.opcode != OP_NOP),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  cgra_clock_gate operand_c_gate (
    .clk(clk),
    .enable(!stall && issued.opcode == OP_MACC),
    .test_enable(scan_en),
    .gated_clk(operand_c_clk)
  );

  cgra_clock_gate product1_gate (
    .clk(clk),
    .enable(!stall && multiplies(operand_op.opcode)),
    .test_enable(scan_en),
    .gated_clk(product1_clk)
  );

  cgra_clock_gate word1_gate (
    .clk(clk),
    .enable(!stall && (computes(operand_op.opcode) || operand_op.opcode == OP_MACC)),
    .test_enable(scan_en),
    .gated_clk(word1_clk)
  );

  cgra_clock_gate product2_gate (
    .clk(clk),
    .enable(!stall && multiplies(stage1_op.opcode)),
    .test_enable(scan_en),
    .gated_clk(product2_clk)
  );

  cgra_clock_gate word2_gate (
    .clk(clk),
    .enable(!stall && computes(stage1_op.opcode)),
    .test_enable(scan_en),
    .gated_clk(word2_clk)
  );

  cgra_clock_gate result_gate (
    .clk(clk),
    .enable(!stall && stage2_op.opcode != OP_NOP),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  // operand registers
  always_ff @(posedge operand_clk) begin
    register_a <= operand_a;
    register_b <= operand_b;
  end

  always_ff @(posedge operand_c_clk)
    register_c <= operand_c;

  // complex product, in-phase and quadrature parts
  cgra_pe_multiplier #(.SUBTRACT(1'b1)) multiplier_i (
    .stage1_clk(product1_clk),
    .stage2_clk(product2_clk),
    .first_multiplicand(register_a[31:16]),
    .first_multiplier(register_b[31:16]),
    .second_multiplicand(register_a[15:0]),
    .second_multiplier(register_b[15:0]),
    .sum(product_sum[1]),
    .carry(product_carry[1])
  );

  cgra_pe_multiplier #(.SUBTRACT(1'b0)) multiplier_q (
    .stage1_clk(product1_clk),
    .stage2_clk(product2_clk),
    .first_multiplicand(register_a[31:16]),
    .first_multiplier(register_b[15:0]),
    .second_multiplicand(register_a[15:0]),
    .second_multiplier(register_b[31:16]),
    .sum(product_sum[0]),
    .carry(product_carry[0])
  );

  // alu result, or C for MACC, delayed to the multiply latency
  cgra_pe_alu alu (
    .operand_a(register_a),
    .operand_b(register_b),
    .opcode(operand_op.opcode),
    .result(alu_result)
  );

  always_ff @(posedge word1_clk)
    word1 <= computes(operand_op.opcode) ? alu_result : register_c;

  always_ff @(posedge word2_clk)
    word2 <= word1;

  // accumulator file and rounding
  cgra_pe_accumulate accumulation (
    .clk(clk),
    .scan_en(scan_en),
    .addend_clk(product2_clk),
    .read_index(stage1_op.accumulator),
    .accumulate(stage1_op.opcode == OP_MAC),
    .preset(stage1_op.opcode == OP_MACC),
    .preset_word(word1),
    .product_sum(product_sum),
    .product_carry(product_carry),
    .write_enable(!stall && multiplies(stage2_op.opcode)),
    .write_index(stage2_op.accumulator),
    .rounded(rounded)
  );

  // result register
  assign result_next = multiplies(stage2_op.opcode) ? rounded : word2;

  always_ff @(posedge result_clk)
    result <= result_next;

  // register file
  cgra_regfile regfile (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(!stall),
    .read_index(next_rf_read),
    .read_data(rf_read_data),
    .write_enable(!stall && stage2_op.rf_write_enable),
    .write_index(stage2_op.rf_write),
    .write_data(result_next),
    .load_enable(load_rf_valid),
    .load_index(load_rf_addr),
    .load_data(load_data)
  );

endmodule
