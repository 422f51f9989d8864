package cgra_pkg;

  // context depth, set from the first synthesis
  localparam int CONTEXTS = 24;

  localparam int CONTEXT_BITS = 5;
  localparam logic [CONTEXT_BITS-1:0] IDLE_CONTEXT = 5'd31;
  localparam int WORD_BITS = 70;
  localparam int DATA_BITS = 32;
  localparam int TILES = 16;

  // crossbar source codes
  localparam logic [3:0] SOURCE_ZERO = 4'd0;
  localparam logic [3:0] SOURCE_NORTH = 4'd1;
  localparam logic [3:0] SOURCE_EAST = 4'd2;
  localparam logic [3:0] SOURCE_SOUTH = 4'd3;
  localparam logic [3:0] SOURCE_WEST = 4'd4;
  localparam logic [3:0] SOURCE_ROUTE0 = 4'd5;
  localparam logic [3:0] SOURCE_RESULT = 4'd9;
  localparam logic [3:0] SOURCE_REGFILE = 4'd10;

  // directions
  localparam int NORTH = 0;
  localparam int EAST = 1;
  localparam int SOUTH = 2;
  localparam int WEST = 3;

  // pe opcodes
  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_MUL = 4'd1;
  localparam logic [3:0] OP_MAC = 4'd2;
  localparam logic [3:0] OP_MACC = 4'd3;
  localparam logic [3:0] OP_ADD = 4'd4;
  localparam logic [3:0] OP_SUB = 4'd5;
  localparam logic [3:0] OP_CMP = 4'd6;
  localparam logic [3:0] OP_MAG = 4'd7;

  // context word fields
  typedef struct packed {
    logic rf_write_enable;
    logic [2:0] rf_write;
    logic [2:0] rf_read;
    logic [2:0] accumulator;
    logic [3:0] opcode;
    logic [3:0][1:0] pass_out;
    logic [3:0] input_pass;
    logic [3:0][3:0] route;
    logic [3:0] operand_c;
    logic [3:0] operand_b;
    logic [3:0] operand_a;
    logic [3:0][3:0] out;
  } context_word_t;

endpackage
