// FP32 adder

module fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  // stage 1 signals
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic        a_zero;
  logic        b_zero;
  logic        a_max;
  logic        b_max;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;
  logic        subtract;
  logic        x_is_a;
  logic        same_exponent;
  logic [7:0]  x_exponent;
  logic [23:0] x_significand;
  logic [23:0] y_significand;
  logic [4:0]  y_trailing;
  logic [7:0]  difference;
  logic [26:0] shifted;
  logic        sticky;
  logic [26:0] aligned;
  logic [24:0] near_ab;
  logic [24:0] near_ba;
  logic [24:0] near_one_a;
  logic [24:0] near_one_b;
  logic [24:0] near_one;
  logic [23:0] near;
  logic        near_sign;
  logic        one_apart;
  logic        special;
  logic [31:0] special_result;

  // stage 1 registers
  logic        far_sign_1;
  logic        near_sign_1;
  logic        subtract_1;
  logic [7:0]  exponent_1;
  logic [23:0] significand_1;
  logic [26:0] aligned_1;
  logic [23:0] near_1;
  logic        same_exponent_1;
  logic        one_apart_1;
  logic        special_1;
  logic [31:0] special_result_1;

  // stage 2 signals
  logic [27:0] far_x;
  logic [27:0] far_y;
  logic [27:0] high_half;
  logic [27:0] low_half;
  logic [27:0] high_sum;
  logic [27:0] high_carry;
  logic [27:0] low_sum;
  logic [27:0] low_carry;
  logic [27:0] far_high;
  logic [27:0] far_low;
  logic        high;
  logic [22:0] high_fraction;
  logic [22:0] low_fraction;
  logic [7:0]  high_exponent;
  logic [7:0]  low_exponent;
  logic        high_overflow;
  logic        low_underflow;
  logic        use_near;
  logic [5:0]  near_zeros;
  logic [23:0] near_normalized;
  logic signed [9:0] near_exponent;
  logic [31:0] fixed_result;
  logic        fixed;
  logic [31:0] high_result;
  logic [31:0] low_result;

  // classify operands
  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign a_significand = {1'b1, a[22:0]};
  assign b_significand = {1'b1, b[22:0]};
  assign a_zero = a_exponent == 8'd0;
  assign b_zero = b_exponent == 8'd0;
  assign a_max = a_exponent == 8'hFF;
  assign b_max = b_exponent == 8'hFF;
  assign a_inf = a_max && (a[22:0] == 23'd0);
  assign b_inf = b_max && (b[22:0] == 23'd0);
  assign a_nan = a_max && (a[22:0] != 23'd0);
  assign b_nan = b_max && (b[22:0] != 23'd0);
  assign subtract = a[31] ^ b[31];

  // order operands by exponent
  assign x_is_a = a_exponent >= b_exponent;
  assign same_exponent = a_exponent == b_exponent;
  assign x_exponent = x_is_a ? a_exponent : b_exponent;
  assign x_significand = x_is_a ? a_significand : b_significand;
  assign y_significand = x_is_a ? b_significand : a_significand;
  assign difference = x_is_a ? (a_exponent - b_exponent) : (b_exponent - a_exponent);

  // align the smaller operand with guard, round and sticky bits
  assign y_trailing = x_is_a ? fp_pkg::trailing_zeros24(b_significand) : fp_pkg::trailing_zeros24(a_significand);
  assign shifted = (difference[7:5] != 3'd0) ? 27'd0 : ({y_significand, 3'b000} >> difference[4:0]);
  assign sticky = difference > (8'(y_trailing) + 8'd3);
  assign aligned = {shifted[26:1], shifted[0] | sticky};

  // subtract exactly when exponents differ by at most one
  assign near_ab = {1'b0, a_significand} - {1'b0, b_significand};
  assign near_ba = {1'b0, b_significand} - {1'b0, a_significand};
  assign near_one_a = {a_significand, 1'b0} - {1'b0, b_significand};
  assign near_one_b = {b_significand, 1'b0} - {1'b0, a_significand};
  assign near_one = x_is_a ? near_one_a : near_one_b;
  always_comb begin
    if (same_exponent) begin
      near = near_ab[24] ? {near_ba[22:0], 1'b0} : {near_ab[22:0], 1'b0};
      near_sign = near_ab[24] ? b[31] : a[31];
    end
    else begin
      near = near_one[23:0];
      near_sign = x_is_a ? a[31] : b[31];
    end
  end
  assign one_apart = (difference == 8'd1) && !near_one[24];

  // resolve NaN, infinity and zero operands
  always_comb begin
    special = a_max || b_max || a_zero || b_zero;
    if (a_nan || b_nan || (a_inf && b_inf && subtract)) begin
      special_result = fp_pkg::CANONICAL_NAN;
    end
    else if (a_inf) begin
      special_result = a;
    end
    else if (b_inf) begin
      special_result = b;
    end
    else if (a_zero && b_zero) begin
      special_result = {a[31] & b[31], 31'd0};
    end
    else if (a_zero) begin
      special_result = b;
    end
    else begin
      special_result = a;
    end
  end

  always_ff @(posedge clk) begin
    far_sign_1 <= x_is_a ? a[31] : b[31];
    near_sign_1 <= near_sign;
    subtract_1 <= subtract;
    exponent_1 <= x_exponent;
    significand_1 <= x_significand;
    aligned_1 <= aligned;
    near_1 <= near;
    same_exponent_1 <= same_exponent;
    one_apart_1 <= one_apart;
    special_1 <= special;
    special_result_1 <= special_result;
  end

  // add with half an ulp injected for both normalizations
  assign far_x = {1'b0, significand_1, 3'b000};
  assign far_y = subtract_1 ? {1'b1, ~aligned_1} : {1'b0, aligned_1};
  assign high_half = subtract_1 ? 28'd5 : 28'd8;
  assign low_half = subtract_1 ? 28'd3 : 28'd4;
  assign high_sum = far_x ^ far_y ^ high_half;
  assign high_carry = ((far_x & far_y) | ((far_x | far_y) & high_half)) << 1;
  assign low_sum = far_x ^ far_y ^ low_half;
  assign low_carry = ((far_x & far_y) | ((far_x | far_y) & low_half)) << 1;
  assign far_high = high_sum + high_carry;
  assign far_low = low_sum + low_carry;

  // round to nearest even for each normalization
  always_comb begin
    if (subtract_1) begin
      high_fraction = far_high[25:3];
      high_fraction[0] = far_high[3] & (far_high[2:0] != 3'd0);
      low_fraction = far_low[24:2];
      low_fraction[0] = far_low[2] & (far_low[1:0] != 2'd0);
      high_exponent = exponent_1;
      low_exponent = exponent_1 - 8'd1;
      high_overflow = 1'b0;
      low_underflow = exponent_1 == 8'd1;
    end
    else begin
      high_fraction = far_high[26:4];
      high_fraction[0] = far_high[4] & (far_high[3:0] != 4'd0);
      low_fraction = far_low[25:3];
      low_fraction[0] = far_low[3] & (far_low[2:0] != 3'd0);
      high_exponent = exponent_1 + 8'd1;
      low_exponent = exponent_1;
      high_overflow = exponent_1 == 8'd254;
      low_underflow = 1'b0;
    end
  end

  // normalize the exact near difference
  assign use_near = subtract_1 && (same_exponent_1 || one_apart_1);
  assign near_zeros = fp_pkg::leading_zeros32({near_1, 8'hFF});
  assign near_normalized = near_1 << near_zeros[4:0];
  assign near_exponent = 10'(exponent_1) - 10'sd1 - 10'(near_zeros);

  // settle every case that does not depend on the far normalization
  always_comb begin
    fixed = 1'b1;
    if (special_1) begin
      fixed_result = special_result_1;
    end
    else if (use_near) begin
      if (near_1 == 24'd0) begin
        fixed_result = 32'd0;
      end
      else if (near_exponent <= 10'sd0) begin
        fixed_result = {near_sign_1, 31'd0};
      end
      else begin
        fixed_result = {near_sign_1, near_exponent[7:0], near_normalized[22:0]};
      end
    end
    else begin
      fixed = 1'b0;
      fixed_result = 32'd0;
    end
  end

  // pick the far normalization last
  assign high_result = fixed ? fixed_result : (high_overflow ? {far_sign_1, 8'hFF, 23'd0} : {far_sign_1, high_exponent, high_fraction});
  assign low_result = fixed ? fixed_result : (low_underflow ? {far_sign_1, 31'd0} : {far_sign_1, low_exponent, low_fraction});
  assign high = subtract_1 ? far_low[26] : far_low[27];

  always_ff @(posedge clk) begin
    result <= high ? high_result : low_result;
  end

endmodule
