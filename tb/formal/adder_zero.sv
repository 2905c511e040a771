// FP32 adder zero results

// Proves that the adder never returns an exponent field of zero with a non-zero fraction,
// so a BF16 rounding of its result takes the same value from its zero arm as from its
// rounding arm. The start is all zeros and the operands are free in every cycle.
module adder_zero (
  input logic clk,
  input logic [31:0] a,
  input logic [31:0] b
);

  logic [31:0] result;
  logic [15:0] zero_arm;
  logic [15:0] rounding_arm;
  logic round_up;

  fp32_add u_add (
    .clk(clk),
    .a(a),
    .b(b),
    .result(result)
  );

  // form both arms of bf16_round for the result
  assign round_up = result[15] && ((result[14:0] != 15'd0) || result[16]);
  assign zero_arm = {result[31], 15'd0};
  assign rounding_arm = result[31:16] + 16'(round_up);

  always_ff @(posedge clk) begin
`ifdef BAD_INPUT
    // the raw operand can be subnormal, so this must fail
    assert ((a[30:23] != 8'd0) || (a[22:0] == 23'd0));
`else
    assert ((result[30:23] != 8'd0) || (result[22:0] == 23'd0));
    assert ((result[30:23] != 8'd0) || (zero_arm == rounding_arm));
`endif
  end

endmodule
