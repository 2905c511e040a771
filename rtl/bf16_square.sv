// BF16 square as an exact FP32 product

module bf16_square (
  input  logic [15:0] value,
  output logic [31:0] square
);

  logic [7:0]        exponent;
  logic [7:0]        significand;
  logic [15:0]       rows [8];
  logic [15:0]       tree [2];
  logic [15:0]       product;
  logic              high;
  logic signed [9:0] square_exponent;
  logic [22:0]       fraction;

  assign exponent = value[14:7];
  assign significand = {1'b1, value[6:0]};

  // square the eight-bit significand exactly
  for (genvar i = 0; i < 8; i++) begin : g_rows
    assign rows[i] = significand[i] ? (16'(significand) << i) : 16'd0;
  end

  csa_tree #(
    .ROWS(8),
    .WIDTH(16)
  ) u_tree (
    .rows(rows),
    .sums(tree)
  );

  assign product = tree[0] + tree[1];

  // find the product's leading bit from the significand, 182 * 182 >= 2^15
  assign high = value[6:0] >= 7'd54;
  assign square_exponent = 10'(exponent) + 10'(exponent) - 10'sd127 + 10'(high);
  assign fraction = high ? {product[14:0], 8'd0} : {product[13:0], 9'd0};

  // squares are never negative, NaN stays canonical
  always_comb begin
    if (exponent == 8'hFF) begin
      square = (value[6:0] != 7'd0) ? fp_pkg::CANONICAL_NAN : 32'h7F80_0000;
    end
    else if (exponent == 8'd0 || square_exponent <= 10'sd0) begin
      square = 32'd0;
    end
    else if (square_exponent >= 10'sd255) begin
      square = 32'h7F80_0000;
    end
    else begin
      square = {1'b0, square_exponent[7:0], fraction};
    end
  end

endmodule
