// Single-cycle integer operations and the accumulator read of ACCR, in X1.
module alu
  import quad_pkg::*;
(
  input  logic [4:0]  opcode,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [39:0] accumulator,
  output logic [31:0] result
);

  localparam logic [4:0] OP_ADD  = 5'd1;
  localparam logic [4:0] OP_SUB  = 5'd2;
  localparam logic [4:0] OP_AND  = 5'd3;
  localparam logic [4:0] OP_OR   = 5'd4;
  localparam logic [4:0] OP_XOR  = 5'd5;
  localparam logic [4:0] OP_SLL  = 5'd6;
  localparam logic [4:0] OP_SRL  = 5'd7;
  localparam logic [4:0] OP_SRA  = 5'd8;
  localparam logic [4:0] OP_MOVH = 5'd9;
  localparam logic [4:0] OP_EQ   = 5'd10;
  localparam logic [4:0] OP_NE   = 5'd11;
  localparam logic [4:0] OP_LT   = 5'd12;
  localparam logic [4:0] OP_LTU  = 5'd13;
  localparam logic [4:0] OP_ACCR = 5'd24;

  // ARITHMETIC
  // One subtractor serves SUB and both compares.
  logic [32:0] difference;
  logic        less_unsigned;
  logic        less_signed;
  logic [31:0] right_fill;
  logic [31:0] right_shift;
  logic signed [39:0] accumulator_signed;
  logic [31:0]        accumulator_shift;

  assign difference = {1'b0, a} - {1'b0, b};
  assign less_unsigned = difference[32];
  assign less_signed = (a[31] != b[31]) ? a[31] : difference[31];
  assign right_fill = (opcode == OP_SRA) ? {32{a[31]}} : 32'd0;
  assign right_shift = 32'(({right_fill, a}) >> b[4:0]);
  assign accumulator_signed = accumulator;
  assign accumulator_shift = 32'(accumulator_signed >>> b[5:0]);

  // RESULT
  always_comb begin
    case (opcode)
      OP_ADD: result = a + b;
      OP_SUB: result = difference[31:0];
      OP_AND: result = a & b;
      OP_OR: result = a | b;
      OP_XOR: result = a ^ b;
      OP_SLL: result = a << b[4:0];
      OP_SRL: result = right_shift;
      OP_SRA: result = right_shift;
      OP_MOVH: result = a;
      OP_EQ: result = 32'(a == b);
      OP_NE: result = 32'(a != b);
      OP_LT: result = 32'(less_signed);
      OP_LTU: result = 32'(less_unsigned);
      OP_ACCR: result = accumulator_shift;
      default: result = 32'd0;
    endcase
  end

endmodule
