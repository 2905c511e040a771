// BF16 square for the fused sum

module bf16_square (
  input  logic [15:0] value,
  // exponent field of the FP32 square is key - 127, significand normalized to bit 15
  output logic [8:0]  key,
  output logic [15:0] significand,
  output logic        zero,
  output logic        inf,
  output logic        nan
);

  logic [7:0]  exponent;
  logic [7:0]  root;
  logic [15:0] rows [8];
  logic [15:0] tree [2];
  logic [15:0] product;
  logic        high;

  assign exponent = value[14:7];
  assign root = {1'b1, value[6:0]};

  // square the eight-bit significand exactly
  for (genvar i = 0; i < 8; i++) begin : g_rows
    assign rows[i] = root[i] ? (16'(root) << i) : 16'd0;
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
  assign key = {exponent, high};
  assign significand = high ? product : {product[14:0], 1'b0};

  // The square flushes to zero below exponent 64 and overflows from 191 on.
  assign zero = exponent < 8'd64;
  assign nan = (exponent == 8'hFF) && (value[6:0] != 7'd0);
  assign inf = (exponent >= 8'd191) && !nan;

endmodule
