// FP32 multiplier

module fp32_mul #(
  // significant bits of b that can be non-zero (8 for a BF16 operand)
  parameter int B_BITS = 24
) (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  localparam int B_LOW = 24 - B_BITS;

  logic [7:0]        a_exponent;
  logic [7:0]        b_exponent;
  logic              a_zero;
  logic              b_zero;
  logic              a_inf;
  logic              b_inf;
  logic              a_nan;
  logic              b_nan;
  logic [23:0]       a_significand;
  logic [23:0]       b_significand;
  logic [48:0]       partial [B_BITS];
  logic [48:0]       tree [2];
  logic [48:0]       product_sum;
  logic [48:0]       product_carry;
  logic              sign;
  logic signed [9:0] exponent;
  logic              nan;
  logic              inf;
  logic              zero;
  logic [31:0]       rounded;

  // classify operands
  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign a_zero = a_exponent == 8'd0;
  assign b_zero = b_exponent == 8'd0;
  assign a_inf = (a_exponent == 8'hFF) && (a[22:0] == 23'd0);
  assign b_inf = (b_exponent == 8'hFF) && (b[22:0] == 23'd0);
  assign a_nan = (a_exponent == 8'hFF) && (a[22:0] != 23'd0);
  assign b_nan = (b_exponent == 8'hFF) && (b[22:0] != 23'd0);
  assign a_significand = {1'b1, a[22:0]};
  assign b_significand = {1'b1, b[22:0]};

  // form the partial products
  for (genvar i = 0; i < B_BITS; i++) begin : g_partial
    assign partial[i] = b_significand[B_LOW+i] ? (49'(a_significand) << (B_LOW + i)) : 49'd0;
  end

  csa_tree #(
    .ROWS(B_BITS),
    .WIDTH(49)
  ) u_tree (
    .rows(partial),
    .sums(tree)
  );

  // register the carry-save product and the special cases
  always_ff @(posedge clk) begin
    product_sum <= tree[0];
    product_carry <= tree[1];
    sign <= a[31] ^ b[31];
    exponent <= 10'(a_exponent) + 10'(b_exponent) - 10'sd127;
    nan <= a_nan || b_nan || (a_inf && b_zero) || (a_zero && b_inf);
    inf <= a_inf || b_inf;
    zero <= a_zero || b_zero;
  end

  fp32_mul_round u_round (
    .product_sum(product_sum),
    .product_carry(product_carry),
    .sign(sign),
    .exponent(exponent),
    .nan(nan),
    .inf(inf),
    .zero(zero),
    .result(rounded)
  );

  always_ff @(posedge clk) begin
    result <= rounded;
  end

endmodule
