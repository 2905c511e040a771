// Row state update and scale

// One multiplier forms P and k while the row arrives, then S * c and at last ky * z. One
// adder forms Pe, then u and v'. Every operand register that feeds the two units is zero
// while it is not in use, so each operand is an OR of registers and the select logic stays
// out of the multiplier tree and the adder alignment.
module row_scalar (
  input  logic        clk,
  input  logic        rst_n,

  // row operands, at least fp_pkg::PREP_LEAD cycles before sum_valid
  input  logic        prep_valid,
  input  logic        adam,
  input  logic [31:0] state_in,
  input  logic [31:0] rate,
  input  logic [31:0] beta2,
  input  logic [31:0] beta2_c,
  input  logic [31:0] epsilon,
  input  logic [31:0] bias,

  input  logic        sum_valid,
  // zero while sum_valid is low
  input  logic [31:0] sum,

  // new row state, held from state_valid until the next row's state_valid
  output logic        state_valid,
  output logic        done,
  output logic [31:0] state_out,
  output logic [31:0] scale
);

  localparam logic [31:0] ONE = 32'h3F80_0000;
  localparam logic [31:0] ADAGRAD_FACTOR = 32'h3C00_0000;
  localparam int LATENCY = fp_pkg::ROW_SCALAR_LATENCY;
  localparam int FINAL_STAGE = LATENCY - fp_pkg::MUL_LATENCY;
  localparam int ROOT_STAGE = fp_pkg::MUL_LATENCY + fp_pkg::ADD_LATENCY;

  logic [LATENCY:1] row_stage;
  logic [5:1]       prep_stage;

  // prep operands and results
  logic [31:0] factor;
  logic [31:0] factor_held;
  logic [31:0] rate_held;
  logic [31:0] bias_held;
  logic [31:0] state_product;
  logic [31:0] rate_product;

  // shared multiplier
  logic [31:0]       operand_a;
  logic [31:0]       operand_b;
  logic [31:0]       mul_a;
  logic [31:0]       mul_b;
  logic              product_wanted;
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
  logic [48:0]       partial [25];
  logic [48:0]       tree [2];
  logic [48:0]       product_sum;
  logic [48:0]       product_carry;
  logic              product_sign;
  logic signed [9:0] product_exponent;
  logic              product_nan;
  logic              product_inf;
  logic              product_zero;
  logic [31:0]       rounded_product;
  logic [31:0]       product;

  // shared adder
  logic [31:0] sum_product;
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [31:0] add_result;

  // reciprocal square root factors
  logic [31:0] ky;
  logic [31:0] z;
  logic        z_increment;

  // track each row and each prep through the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_stage <= '0;
      prep_stage <= '0;
    end
    else begin
      row_stage <= {row_stage[LATENCY-1:1], sum_valid};
      prep_stage <= {prep_stage[4:1], prep_valid};
    end
  end

  // form c: 2^-7 for Adagrad, beta2_c * 2^-7 flushed to zero for Adam
  always_comb begin
    if (!adam) begin
      factor = ADAGRAD_FACTOR;
    end
    else if (beta2_c[30:23] == 8'hFF) begin
      factor = beta2_c;
    end
    else if (beta2_c[30:23] <= 8'd7) begin
      factor = {beta2_c[31], 31'd0};
    end
    else begin
      factor = {beta2_c[31], beta2_c[30:23] - 8'd7, beta2_c[22:0]};
    end
  end

  // hold the operands of the latest prep
  always_ff @(posedge clk) begin
    if (prep_valid) begin
      factor_held <= factor;
      rate_held <= rate;
      bias_held <= adam ? bias : ONE;
    end
  end

  // Load beta2 and the state, then the rate and bias. Operand b holds c at every other
  // time, and zero only while ky * z is formed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_a <= 32'd0;
      operand_b <= 32'd0;
    end
    else if (prep_valid) begin
      operand_a <= adam ? beta2 : ONE;
      operand_b <= state_in;
    end
    else if (prep_stage[1]) begin
      operand_a <= rate_held;
      operand_b <= bias_held;
    end
    else if (row_stage[FINAL_STAGE-1]) begin
      operand_a <= 32'd0;
      operand_b <= 32'd0;
    end
    else begin
      operand_a <= 32'd0;
      operand_b <= factor_held;
    end
  end

  // S * c, ky * z, or the prep operands, as an OR of registers that are zero when unused
  assign mul_a = sum | ky | operand_a;
  assign mul_b = z | operand_b;

  // classify the multiplier operands
  assign a_exponent = mul_a[30:23];
  assign b_exponent = mul_b[30:23];
  assign a_zero = a_exponent == 8'd0;
  assign b_zero = b_exponent == 8'd0;
  assign a_inf = (a_exponent == 8'hFF) && (mul_a[22:0] == 23'd0);
  assign b_inf = (b_exponent == 8'hFF) && (mul_b[22:0] == 23'd0);
  assign a_nan = (a_exponent == 8'hFF) && (mul_a[22:0] != 23'd0);
  assign b_nan = (b_exponent == 8'hFF) && (mul_b[22:0] != 23'd0);
  assign a_significand = {1'b1, mul_a[22:0]};
  assign b_significand = {1'b1, mul_b[22:0]};

  // form the partial products, with the increment of z as one more row
  for (genvar i = 0; i < 24; i++) begin : g_partial
    assign partial[i] = b_significand[i] ? (49'(a_significand) << i) : 49'd0;
  end
  assign partial[24] = z_increment ? 49'(a_significand) : 49'd0;

  csa_tree #(
    .ROWS(25),
    .WIDTH(49)
  ) u_tree (
    .rows(partial),
    .sums(tree)
  );

  always_ff @(posedge clk) begin
    product_sum <= tree[0];
    product_carry <= tree[1];
    product_sign <= mul_a[31] ^ mul_b[31];
    product_exponent <= 10'(a_exponent) + 10'(b_exponent) - 10'sd127;
    product_nan <= a_nan || b_nan || (a_inf && b_zero) || (a_zero && b_inf);
    product_inf <= a_inf || b_inf;
    product_zero <= a_zero || b_zero;
  end

  fp32_mul_round u_round (
    .product_sum(product_sum),
    .product_carry(product_carry),
    .sign(product_sign),
    .exponent(product_exponent),
    .nan(product_nan),
    .inf(product_inf),
    .zero(product_zero),
    .result(rounded_product)
  );

  // keep P, k, S * c and scale, and zero in every other cycle
  assign product_wanted = prep_stage[2] || prep_stage[3] || row_stage[1] || row_stage[LATENCY-1];

  always_ff @(posedge clk) begin
    product <= product_wanted ? rounded_product : 32'd0;
  end

  always_ff @(posedge clk) begin
    if (prep_stage[3]) begin
      state_product <= product;
    end
    if (prep_stage[4]) begin
      rate_product <= product;
    end
  end

  // Operand b of the adder is epsilon, then Pe until u is formed, then P for v'. S * c is
  // kept one cycle for v'.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_b <= 32'd0;
      sum_product <= 32'd0;
    end
    else begin
      if (prep_valid) begin
        add_b <= epsilon;
      end
      else if (prep_stage[5]) begin
        add_b <= add_result;
      end
      else if (row_stage[2]) begin
        add_b <= state_product;
      end
      else if (row_stage[3]) begin
        add_b <= 32'd0;
      end
      sum_product <= row_stage[2] ? product : 32'd0;
    end
  end

  // Pe = P + epsilon, u = S * c + Pe, v' = S * c + P
  assign add_a = product | sum_product;

  fp32_add u_add (
    .clk(clk),
    .a(add_a),
    .b(add_b),
    .result(add_result)
  );

  always_ff @(posedge clk) begin
    if (row_stage[ROOT_STAGE+1]) begin
      state_out <= add_result;
    end
  end

  rsqrt u_rsqrt (
    .clk(clk),
    .u(add_result),
    .k(rate_product),
    .load(row_stage[FINAL_STAGE-1]),
    .ky(ky),
    .z(z),
    .z_increment(z_increment)
  );

  assign scale = product;
  assign state_valid = row_stage[fp_pkg::ROW_SCALAR_STATE_LATENCY];
  assign done = row_stage[LATENCY];

  // the operands of the two units never overlap
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(sum_valid && (prep_valid || (prep_stage[fp_pkg::PREP_LEAD-1:1] != '0))));
      assert (!(prep_valid && (row_stage[fp_pkg::PREP_AFTER_SUM-1:1] != '0)));
      assert (sum_valid || (sum == 32'd0));
    end
  end

endmodule
