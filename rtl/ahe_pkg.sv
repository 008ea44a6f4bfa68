package ahe_pkg;

  localparam int WARPS = 8;
  localparam int PC_BITS = 9;
  localparam int HIT_BITS = 144;
  localparam int VERDICT_BITS = 26;

  // operations
  localparam logic [3:0] OP_ADD = 4'd0;
  localparam logic [3:0] OP_SUB = 4'd1;
  localparam logic [3:0] OP_AND = 4'd2;
  localparam logic [3:0] OP_OR = 4'd3;
  localparam logic [3:0] OP_XOR = 4'd4;
  localparam logic [3:0] OP_SHL = 4'd5;
  localparam logic [3:0] OP_SHR = 4'd6;
  localparam logic [3:0] OP_SLTU = 4'd7;
  localparam logic [3:0] OP_PKLO = 4'd8;
  localparam logic [3:0] OP_PKHI = 4'd9;
  localparam logic [3:0] OP_MAC = 4'd10;
  localparam logic [3:0] OP_TEX = 4'd11;
  localparam logic [3:0] OP_VRD = 4'd12;
  localparam logic [3:0] OP_BEQ = 4'd13;

  localparam logic [1:0] CODE_DEFER = 2'd3;

  // instruction fields
  typedef struct packed {
    logic [31:0] imm;
    logic [3:0] reserved;
    logic [8:0] target;
    logic pair;
    logic bimm;
    logic [2:0] rb;
    logic [2:0] ra;
    logic [2:0] rd;
    logic [3:0] op;
    logic wait_texel;
    logic [2:0] stall;
  } instr_t;

endpackage
