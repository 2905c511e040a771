// Reciprocal square root and rate product

module rsqrt (
  input  logic        clk,
  input  logic [31:0] u,
  // rate, read fp_pkg::RSQRT_RATE_DELAY cycles after u
  input  logic [31:0] rate,
  output logic [31:0] scale
);

  // 1.5 in units of 2^-42, plus 2 to complete the negation of both product rows
  localparam logic [43:0] THREE_HALVES = (44'd3 << 41) + 44'd2;

  // first stage signals
  logic [7:0]        u_exponent;
  logic              parity;
  logic [8:0]        seed;
  logic [17:0]       seed_square;
  logic signed [9:0] even_exponent;

  // seed registers
  logic              parity_1;
  logic [23:0]       significand_1;
  logic [8:0]        seed_1;
  logic [17:0]       seed_square_1;
  logic signed [7:0] half_exponent_1;
  logic              nan_1;
  logic              inf_1;
  logic              zero_1;

  // product of a / 2 and the seed square
  logic [43:0]       square_rows [18];
  logic [43:0]       square_tree [2];
  logic              parity_2;
  logic [43:0]       square_sum_2;
  logic [43:0]       square_carry_2;
  logic [8:0]        seed_2;
  logic signed [7:0] half_exponent_2;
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
  logic [24:0]       correction_base;
  logic [24:0]       correction_base_3;
  logic              add_one_3;
  logic              add_two_3;
  logic [8:0]        seed_3;
  logic signed [7:0] half_exponent_3;
  logic              nan_3;
  logic              inf_3;
  logic              zero_3;

  // w = y * z
  logic [33:0]       newton_rows [10];
  logic [33:0]       newton_tree [2];
  logic [33:0]       newton_sum_4;
  logic [33:0]       newton_carry_4;
  logic signed [7:0] half_exponent_4;
  logic              nan_4;
  logic              inf_4;
  logic              zero_4;
  logic [32:0]       root;
  logic [23:0]       root_significand;
  logic              root_guard;
  logic              root_sticky;
  logic              root_round;
  logic signed [9:0] root_exponent;
  logic [23:0]       root_significand_5;
  logic              root_round_5;
  logic signed [9:0] root_exponent_5;
  logic              nan_5;
  logic              inf_5;
  logic              zero_5;

  // scale = rate * w
  logic [23:0]       rate_significand;
  logic              rate_zero;
  logic              rate_inf;
  logic              rate_nan;
  logic [48:0]       scale_rows [25];
  logic [48:0]       scale_tree [2];
  logic [48:0]       scale_sum_6;
  logic [48:0]       scale_carry_6;
  logic              sign_6;
  logic signed [9:0] exponent_6;
  logic              nan_6;
  logic              inf_6;
  logic              zero_6;
  logic [31:0]       rounded;

  // look up the seed by exponent parity and leading fraction bits
  assign u_exponent = u[30:23];
  assign parity = ~u_exponent[0];
  assign even_exponent = 10'sd127 + 10'(parity) - 10'(u_exponent);

  rsqrt_seed u_seed (
    .index({parity, u[22:16]}),
    .seed(seed),
    .seed_square(seed_square)
  );

  // NaN and negative values give NaN, zeros give infinity, infinity gives zero
  always_ff @(posedge clk) begin
    parity_1 <= parity;
    significand_1 <= {1'b1, u[22:0]};
    seed_1 <= seed;
    seed_square_1 <= seed_square;
    half_exponent_1 <= 8'(even_exponent >>> 1);
    nan_1 <= ((u_exponent == 8'hFF) && (u[22:0] != 23'd0)) || (u[31] && (u_exponent != 8'd0));
    inf_1 <= u_exponent == 8'd0;
    zero_1 <= u_exponent == 8'hFF;
  end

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
    seed_2 <= seed_1;
    half_exponent_2 <= half_exponent_1;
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
  assign correction_base = {difference[42:19], single_rounding & difference[18]};

  always_ff @(posedge clk) begin
    correction_base_3 <= correction_base;
    add_one_3 <= single_rounding & round_single;
    add_two_3 <= ~single_rounding & round_double;
    seed_3 <= seed_2;
    half_exponent_3 <= half_exponent_2;
    nan_3 <= nan_2;
    inf_3 <= inf_2;
    zero_3 <= zero_2;
  end

  // multiply the seed by z, with the rounding increment of z as one more row
  for (genvar i = 0; i < 9; i++) begin : g_newton
    assign newton_rows[i] = seed_3[i] ? (34'(correction_base_3) << i) : 34'd0;
  end
  assign newton_rows[9] = add_two_3 ? (34'(seed_3) << 1) : (add_one_3 ? 34'(seed_3) : 34'd0);

  csa_tree #(
    .ROWS(10),
    .WIDTH(34)
  ) u_newton_tree (
    .rows(newton_rows),
    .sums(newton_tree)
  );

  always_ff @(posedge clk) begin
    newton_sum_4 <= newton_tree[0];
    newton_carry_4 <= newton_tree[1];
    half_exponent_4 <= half_exponent_3;
    nan_4 <= nan_3;
    inf_4 <= inf_3;
    zero_4 <= zero_3;
  end

  assign root = 33'(newton_sum_4 + newton_carry_4);

  // w = y * z lies in [0.5, 1) for every seed entry and fraction, so it needs no normalization
  assign root_significand = root[32:9];
  assign root_guard = root[8];
  assign root_sticky = root[7:0] != 8'd0;
  assign root_exponent = 10'(half_exponent_4) - 10'sd1;
  assign root_round = root_guard & (root_sticky | root_significand[0]);

  always_ff @(posedge clk) begin
    root_significand_5 <= root_significand;
    root_round_5 <= root_round;
    root_exponent_5 <= root_exponent;
    nan_5 <= nan_4;
    inf_5 <= inf_4;
    zero_5 <= zero_4;
  end

  // multiply the rate by w, with the rounding increment of w as one more row
  assign rate_significand = {1'b1, rate[22:0]};
  assign rate_zero = rate[30:23] == 8'd0;
  assign rate_inf = (rate[30:23] == 8'hFF) && (rate[22:0] == 23'd0);
  assign rate_nan = (rate[30:23] == 8'hFF) && (rate[22:0] != 23'd0);

  for (genvar i = 0; i < 24; i++) begin : g_scale
    assign scale_rows[i] = root_significand_5[i] ? (49'(rate_significand) << i) : 49'd0;
  end
  assign scale_rows[24] = root_round_5 ? 49'(rate_significand) : 49'd0;

  csa_tree #(
    .ROWS(25),
    .WIDTH(49)
  ) u_scale_tree (
    .rows(scale_rows),
    .sums(scale_tree)
  );

  always_ff @(posedge clk) begin
    scale_sum_6 <= scale_tree[0];
    scale_carry_6 <= scale_tree[1];
    sign_6 <= rate[31];
    exponent_6 <= 10'(rate[30:23]) + root_exponent_5;
    nan_6 <= rate_nan || nan_5 || (rate_zero && inf_5) || (rate_inf && zero_5);
    inf_6 <= rate_inf || inf_5;
    zero_6 <= rate_zero || zero_5;
  end

  fp32_mul_round u_round (
    .product_sum(scale_sum_6),
    .product_carry(scale_carry_6),
    .sign(sign_6),
    .exponent(exponent_6),
    .nan(nan_6),
    .inf(inf_6),
    .zero(zero_6),
    .result(rounded)
  );

  always_ff @(posedge clk) begin
    scale <= rounded;
  end

endmodule
