// Reciprocal square root factors

// scale = ky * z is formed by the multiplier of the row scalar. z leaves as an FP32 word and
// an increment of one unit in its last place, which that multiplier adds as one more
// partial product row. For NaN, zero and infinite u, ky is k * 1 and z is the special value.
// The outputs are zero except in the cycle after load, so that the multiplier can take them
// through an OR with its other operands.
module rsqrt (
  input  logic        clk,
  input  logic [31:0] u,
  // k, read fp_pkg::RSQRT_RATE_DELAY cycles after u
  input  logic [31:0] k,
  // load, fp_pkg::RSQRT_LATENCY - 1 cycles after u
  input  logic        load,
  output logic [31:0] ky,
  output logic [31:0] z,
  output logic        z_increment
);

  localparam logic [31:0] ONE = 32'h3F80_0000;

  // 1.5 in units of 2^-42, plus 2 to complete the negation of both product rows
  localparam logic [43:0] THREE_HALVES = (44'd3 << 41) + 44'd2;

  // first stage signals
  logic [7:0]        u_exponent;
  logic              parity;
  logic [8:0]        seed;
  logic [17:0]       seed_square;
  logic signed [9:0] even_exponent;
  logic [7:0]        seed_exponent;
  logic              nan;
  logic              inf;
  logic              zero;

  // seed registers
  logic              parity_1;
  logic [23:0]       significand_1;
  logic [17:0]       seed_square_1;
  logic [31:0]       seed_scaled_1;
  logic              nan_1;
  logic              inf_1;
  logic              zero_1;

  // ky product
  logic [7:0]        k_exponent;
  logic              k_zero;
  logic              k_inf;
  logic              k_nan;
  logic [23:0]       k_significand;
  logic [8:0]        y_significand;
  logic [48:0]       ky_rows [9];
  logic [48:0]       ky_tree [2];
  logic [48:0]       ky_sum_2;
  logic [48:0]       ky_carry_2;
  logic              ky_sign_2;
  logic signed [9:0] ky_exponent_2;
  logic              ky_nan_2;
  logic              ky_inf_2;
  logic              ky_zero_2;
  logic [31:0]       ky_rounded;

  // product of a / 2 and the seed square
  logic [43:0]       square_rows [18];
  logic [43:0]       square_tree [2];
  logic              parity_2;
  logic [43:0]       square_sum_2;
  logic [43:0]       square_carry_2;
  logic              nan_2;
  logic              inf_2;
  logic              zero_2;

  // z = 1.5 - t with both roundings
  logic [43:0]       product_sum;
  logic [43:0]       product_carry;
  logic [43:0]       difference_sum;
  logic [43:0]       difference_carry;
  logic [43:0]       difference;
  logic              single_rounding;
  logic              round_single;
  logic              round_first;
  logic [1:0]        first_low;
  logic              first_carry;
  logic              round_double;
  logic [31:0]       z_base;

  // look up the seed by exponent parity and leading fraction bits
  assign u_exponent = u[30:23];
  assign parity = ~u_exponent[0];
  assign even_exponent = 10'sd127 + 10'(parity) - 10'(u_exponent);
  assign seed_exponent = 8'(10'sd126 + (even_exponent >>> 1));

  rsqrt_seed u_seed (
    .index({parity, u[22:16]}),
    .seed(seed),
    .seed_square(seed_square)
  );

  // NaN and negative values give NaN, zeros give infinity, infinity gives zero
  assign nan = ((u_exponent == 8'hFF) && (u[22:0] != 23'd0)) || (u[31] && (u_exponent != 8'd0));
  assign inf = u_exponent == 8'd0;
  assign zero = u_exponent == 8'hFF;

  always_ff @(posedge clk) begin
    parity_1 <= parity;
    significand_1 <= {1'b1, u[22:0]};
    seed_square_1 <= seed_square;
    seed_scaled_1 <= (nan || inf || zero) ? ONE : {1'b0, seed_exponent, seed[7:0], 15'd0};
    nan_1 <= nan;
    inf_1 <= inf;
    zero_1 <= zero;
  end

  // ky = k * ldexp(y, -h / 2), where the scaled seed has nine significant bits
  assign k_exponent = k[30:23];
  assign k_zero = k_exponent == 8'd0;
  assign k_inf = (k_exponent == 8'hFF) && (k[22:0] == 23'd0);
  assign k_nan = (k_exponent == 8'hFF) && (k[22:0] != 23'd0);
  assign k_significand = {1'b1, k[22:0]};
  assign y_significand = {1'b1, seed_scaled_1[22:15]};

  for (genvar i = 0; i < 9; i++) begin : g_ky
    assign ky_rows[i] = y_significand[i] ? (49'(k_significand) << (15 + i)) : 49'd0;
  end

  csa_tree #(
    .ROWS(9),
    .WIDTH(49)
  ) u_ky_tree (
    .rows(ky_rows),
    .sums(ky_tree)
  );

  always_ff @(posedge clk) begin
    ky_sum_2 <= ky_tree[0];
    ky_carry_2 <= ky_tree[1];
    ky_sign_2 <= k[31];
    ky_exponent_2 <= 10'(k_exponent) + 10'(seed_scaled_1[30:23]) - 10'sd127;
    ky_nan_2 <= k_nan;
    ky_inf_2 <= k_inf;
    ky_zero_2 <= k_zero;
  end

  fp32_mul_round u_ky_round (
    .product_sum(ky_sum_2),
    .product_carry(ky_carry_2),
    .sign(ky_sign_2),
    .exponent(ky_exponent_2),
    .nan(ky_nan_2),
    .inf(ky_inf_2),
    .zero(ky_zero_2),
    .result(ky_rounded)
  );

  // multiply the significand by the seed square
  for (genvar i = 0; i < 18; i++) begin : g_square
    assign square_rows[i] = seed_square_1[i] ? (44'(significand_1) << i) : 44'd0;
  end

  csa_tree #(
    .ROWS(18),
    .WIDTH(44)
  ) u_square_tree (
    .rows(square_rows),
    .sums(square_tree)
  );

  always_ff @(posedge clk) begin
    parity_2 <= parity_1;
    square_sum_2 <= square_tree[0];
    square_carry_2 <= square_tree[1];
    nan_2 <= nan_1;
    inf_2 <= inf_1;
    zero_2 <= zero_1;
  end

  // subtract a * y * y / 2 from 1.5 in units of 2^-42
  assign product_sum = parity_2 ? (square_sum_2 << 1) : square_sum_2;
  assign product_carry = parity_2 ? (square_carry_2 << 1) : square_carry_2;
  assign difference_sum = THREE_HALVES ^ ~product_sum ^ ~product_carry;
  assign difference_carry = ((THREE_HALVES & ~product_sum) | (THREE_HALVES & ~product_carry) | (~product_sum & ~product_carry)) << 1;
  assign difference = difference_sum + difference_carry;

  // round t to 24 bits, then round 1.5 - t again when it exceeds one
  assign single_rounding = ~difference[42];
  assign round_single = difference[17] & ((difference[16:0] != 17'd0) | difference[18]);
  assign round_first = difference[16] & ((difference[15:0] != 16'd0) | difference[17]);
  assign first_low = difference[18:17] + 2'(round_first);
  assign first_carry = difference[18] & difference[17] & round_first;
  assign round_double = first_carry | (first_low[1] & (first_low[0] | difference[19]));

  // z lies in [0.5, 2), so its exponent field is 126 or 127
  assign z_base = single_rounding ? {9'd126, difference[40:18]} : {9'd127, difference[41:19]};

  always_ff @(posedge clk) begin
    if (!load) begin
      z <= 32'd0;
    end
    else if (nan_2) begin
      z <= fp_pkg::CANONICAL_NAN;
    end
    else if (inf_2) begin
      z <= 32'h7F80_0000;
    end
    else if (zero_2) begin
      z <= 32'd0;
    end
    else begin
      z <= z_base;
    end
    z_increment <= load && !(nan_2 || inf_2 || zero_2) && (single_rounding ? round_single : round_double);
    ky <= load ? ky_rounded : 32'd0;
  end

endmodule
