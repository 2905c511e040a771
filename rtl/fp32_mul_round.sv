// FP32 product rounding

module fp32_mul_round (
  input  logic [48:0]       product_sum,
  input  logic [48:0]       product_carry,
  input  logic              sign,
  input  logic signed [9:0] exponent,
  input  logic              nan,
  input  logic              inf,
  input  logic              zero,
  output logic [31:0]       result
);

  localparam logic [48:0] LOW_HALF = 49'd1 << 22;
  localparam logic [48:0] HIGH_HALF = 49'd1 << 23;

  logic [48:0]       low_sum;
  logic [48:0]       low_carry;
  logic [48:0]       high_sum;
  logic [48:0]       high_carry;
  logic [48:0]       low_rounded;
  logic [48:0]       high_rounded;
  logic [22:0]       low_fraction;
  logic [22:0]       high_fraction;
  logic signed [9:0] exponent_plus_one;
  logic signed [9:0] exponent_plus_two;
  logic [31:0]       low_result;
  logic [31:0]       high_result;
  logic [31:0]       carry_result;

  // add half an ulp for a product in [1, 2) and for one in [2, 4)
  assign low_sum = product_sum ^ product_carry ^ LOW_HALF;
  assign low_carry = ((product_sum & product_carry) | ((product_sum | product_carry) & LOW_HALF)) << 1;
  assign high_sum = product_sum ^ product_carry ^ HIGH_HALF;
  assign high_carry = ((product_sum & product_carry) | ((product_sum | product_carry) & HIGH_HALF)) << 1;
  assign low_rounded = low_sum + low_carry;
  assign high_rounded = high_sum + high_carry;

  // clear the last bit on a tie to round to even
  assign low_fraction = {low_rounded[45:24], low_rounded[23] & (low_rounded[22:0] != 23'd0)};
  assign high_fraction = {high_rounded[46:25], high_rounded[24] & (high_rounded[23:0] != 24'd0)};

  assign exponent_plus_one = exponent + 10'sd1;
  assign exponent_plus_two = exponent + 10'sd2;

  // form the result of each normalization, then pick it by the sum's top bits
  always_comb begin
    if (nan) begin
      low_result = fp_pkg::CANONICAL_NAN;
      high_result = fp_pkg::CANONICAL_NAN;
      carry_result = fp_pkg::CANONICAL_NAN;
    end
    else if (inf) begin
      low_result = {sign, 8'hFF, 23'd0};
      high_result = {sign, 8'hFF, 23'd0};
      carry_result = {sign, 8'hFF, 23'd0};
    end
    else if (zero) begin
      low_result = {sign, 31'd0};
      high_result = {sign, 31'd0};
      carry_result = {sign, 31'd0};
    end
    else begin
      if (exponent >= 10'sd255) begin
        low_result = {sign, 8'hFF, 23'd0};
      end
      else if (exponent <= 10'sd0) begin
        low_result = {sign, 31'd0};
      end
      else begin
        low_result = {sign, exponent[7:0], low_fraction};
      end
      if (exponent_plus_one >= 10'sd255) begin
        high_result = {sign, 8'hFF, 23'd0};
      end
      else if (exponent_plus_one <= 10'sd0) begin
        high_result = {sign, 31'd0};
      end
      else begin
        high_result = {sign, exponent_plus_one[7:0], high_fraction};
      end
      if (exponent_plus_two >= 10'sd255) begin
        carry_result = {sign, 8'hFF, 23'd0};
      end
      else if (exponent_plus_two <= 10'sd0) begin
        carry_result = {sign, 31'd0};
      end
      else begin
        carry_result = {sign, exponent_plus_two[7:0], 23'd0};
      end
    end
  end

  assign result = (low_rounded[48] | low_rounded[47]) ? (high_rounded[48] ? carry_result : high_result) : low_result;

endmodule
