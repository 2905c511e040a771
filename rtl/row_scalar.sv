// Row state update and scale

module row_scalar (
  input  logic        clk,
  input  logic        rst_n,

  // row operands, at least two cycles before sum_valid
  input  logic        prep_valid,
  input  logic        adam,
  input  logic [31:0] state_in,
  input  logic [31:0] rate,
  input  logic [31:0] beta2,
  input  logic [31:0] beta2_c,
  input  logic [31:0] epsilon,
  input  logic [31:0] bias,

  input  logic        sum_valid,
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

  logic [LATENCY:1] row_stage;
  logic [3:1]       prep_stage;

  logic [31:0] factor;
  logic [31:0] factor_held;
  logic [31:0] epsilon_held;
  logic [31:0] epsilon_row;
  logic [31:0] beta2_held;
  logic [31:0] state_held;
  logic        adam_held;
  logic [31:0] prep_a;
  logic [31:0] prep_b;
  logic [31:0] prep_product;
  logic [31:0] rate_product_held;
  logic [31:0] rate_row;
  logic [31:0] sum_product;
  logic [31:0] new_state;
  logic [31:0] root_operand;

  // track each row and each prep through the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_stage <= '0;
      prep_stage <= '0;
    end
    else begin
      row_stage <= {row_stage[LATENCY-1:1], sum_valid};
      prep_stage <= {prep_stage[2:1], prep_valid};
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
      epsilon_held <= epsilon;
      beta2_held <= beta2;
      state_held <= state_in;
      adam_held <= adam;
    end
  end

  // multiply the rate by bias first, then beta2 by the state
  always_ff @(posedge clk) begin
    if (prep_valid) begin
      prep_a <= rate;
      prep_b <= adam ? bias : ONE;
    end
    else if (prep_stage[1]) begin
      prep_a <= adam_held ? beta2_held : ONE;
      prep_b <= state_held;
    end
  end

  // P stays at the product output while its operands are held
  fp32_mul u_prep_mul (
    .clk(clk),
    .a(prep_a),
    .b(prep_b),
    .result(prep_product)
  );

  always_ff @(posedge clk) begin
    if (prep_stage[3]) begin
      rate_product_held <= prep_product;
    end
  end

  // keep the row's epsilon and k while the next prep arrives
  always_ff @(posedge clk) begin
    if (sum_valid) begin
      epsilon_row <= epsilon_held;
    end
    if (row_stage[2]) begin
      rate_row <= rate_product_held;
    end
  end

  // v' = S * c + P
  fp32_mul u_sum_mul (
    .clk(clk),
    .a(sum),
    .b(factor_held),
    .result(sum_product)
  );

  fp32_add u_state_add (
    .clk(clk),
    .a(sum_product),
    .b(prep_product),
    .result(new_state)
  );

  always_ff @(posedge clk) begin
    if (row_stage[4]) begin
      state_out <= new_state;
    end
  end

  // u = v' + epsilon
  fp32_add u_root_add (
    .clk(clk),
    .a(new_state),
    .b(epsilon_row),
    .result(root_operand)
  );

  rsqrt u_rsqrt (
    .clk(clk),
    .u(root_operand),
    .rate(rate_row),
    .scale(scale)
  );

  assign state_valid = row_stage[5];
  assign done = row_stage[LATENCY];

endmodule
