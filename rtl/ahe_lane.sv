module ahe_lane
  import ahe_pkg::*;
(
  input logic e1_clk,
  input logic e2_clk,
  input logic e3_clk,
  input logic w1_clk,

  input logic [31:0] read_a,
  input logic [31:0] read_b,
  input logic r_use_imm,
  input logic [31:0] r_imm,

  input logic [3:0] e1_op,
  input logic [3:0] e1_codes,
  input logic e1_defer,
  input logic e2_mac,

  output logic [63:0] texel_request,
  output logic [VERDICT_BITS-1:0] verdict,
  output logic equal,
  output logic [31:0] result
);

  // operands
  logic [31:0] a;
  logic [31:0] b;

  always_ff @(posedge e1_clk) begin
    a <= read_a;
    b <= r_use_imm ? r_imm : read_b;
  end

  // e1: alu and partial products
  logic [32:0] difference;
  logic [31:0] alu;

  assign difference = {1'b0, a} - {1'b0, b};

  always_comb begin
    case (e1_op)
      OP_ADD: alu = a + b;
      OP_SUB: alu = difference[31:0];
      OP_AND: alu = a & b;
      OP_OR: alu = a | b;
      OP_XOR: alu = a ^ b;
      OP_SHL: alu = a << b[4:0];
      OP_SHR: alu = a >> b[4:0];
      OP_SLTU: alu = {31'b0, difference[32]};
      OP_PKLO: alu = {b[15:0], a[15:0]};
      OP_PKHI: alu = {b[31:16], a[31:16]};
      default: alu = b;
    endcase
  end

  logic [23:0] partial_low;
  logic [23:0] partial_high;
  logic [31:0] e2_value;

  always_ff @(posedge e2_clk) begin
    partial_low <= a[7:0] * a[31:16];
    partial_high <= a[15:8] * a[31:16];
    e2_value <= alu;
    equal <= a == b;
  end

  // queue entries formed in e1
  logic [1:0] code;

  assign code = e1_defer ? CODE_DEFER : (a != '0) ? e1_codes[1:0] : e1_codes[3:2];
  assign texel_request = {b, a};
  assign verdict = {code, b[23:0]};

  // e2: product
  logic [31:0] product;
  logic [31:0] e3_value;

  always_ff @(posedge e3_clk) begin
    product <= e2_mac ? {partial_high, 8'b0} + {8'b0, partial_low} : '0;
    e3_value <= e2_value;
  end

  // e3: accumulate
  always_ff @(posedge w1_clk) begin
    result <= e3_value + product;
  end

endmodule
