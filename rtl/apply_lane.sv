// Moment and weight update of one element

module apply_lane (
  input  logic        clk,
  input  logic        in_valid,
  input  logic        adam,
  input  logic [15:0] grad,
  input  logic [31:0] weight,
  input  logic [15:0] moment,
  input  logic [31:0] beta1,
  input  logic [31:0] beta1_c,
  // row scale, read fp_pkg::APPLY_SCALE_DELAY cycles after the element
  input  logic [31:0] scale,
  output logic        out_valid,
  output logic [31:0] weight_out,
  output logic [15:0] moment_out
);

  localparam int SCALE_STAGE = fp_pkg::APPLY_SCALE_DELAY;
  localparam int SUBTRACT_STAGE = SCALE_STAGE + fp_pkg::MUL_LATENCY;
  localparam int LATENCY = fp_pkg::APPLY_LATENCY;

  logic [LATENCY:1]    valid_stage;
  logic [SCALE_STAGE:1] adam_stage;
  logic [15:0]         grad_stage [SCALE_STAGE];
  logic [15:0]         moment_stage [LATENCY];
  logic [31:0]         weight_stage [SUBTRACT_STAGE];
  logic [31:0]         decayed_moment;
  logic [31:0]         scaled_grad;
  logic [31:0]         moment_sum;
  logic [15:0]         new_moment;
  logic [15:0]         step_operand;
  logic [31:0]         step;

  // carry the element's fields to the stage that uses them
  // No reset: out_valid clears after APPLY_LATENCY cycles with in_valid low, well inside a reset.
  always_ff @(posedge clk) begin
    valid_stage <= {valid_stage[LATENCY-1:1], in_valid};
    adam_stage <= {adam_stage[SCALE_STAGE-1:1], adam};
    grad_stage[0] <= grad;
    moment_stage[0] <= moment;
    weight_stage[0] <= weight;
    for (int i = 1; i < SCALE_STAGE; i++) begin
      grad_stage[i] <= grad_stage[i-1];
    end
    for (int i = 1; i < LATENCY; i++) begin
      moment_stage[i] <= moment_stage[i-1];
    end
    for (int i = 1; i < SUBTRACT_STAGE; i++) begin
      weight_stage[i] <= weight_stage[i-1];
    end
    if (adam_stage[SCALE_STAGE]) begin
      moment_stage[SCALE_STAGE] <= new_moment;
    end
  end

  // Adam moment: bf16(beta1 * m + beta1_c * g)
  fp32_mul #(.B_BITS(8)) u_moment_mul (
    .clk(clk),
    .a(beta1),
    .b({moment, 16'd0}),
    .result(decayed_moment)
  );

  fp32_mul #(.B_BITS(8)) u_grad_mul (
    .clk(clk),
    .a(beta1_c),
    .b({grad, 16'd0}),
    .result(scaled_grad)
  );

  fp32_add u_moment_add (
    .clk(clk),
    .a(decayed_moment),
    .b(scaled_grad),
    .result(moment_sum)
  );

  bf16_round u_moment_round (
    .value(moment_sum),
    .rounded(new_moment)
  );

  // w' = w - scale * x, x is the new moment for Adam and the gradient for Adagrad
  assign step_operand = adam_stage[SCALE_STAGE] ? new_moment : grad_stage[SCALE_STAGE-1];

  fp32_mul #(.B_BITS(8)) u_step_mul (
    .clk(clk),
    .a(scale),
    .b({step_operand, 16'd0}),
    .result(step)
  );

  fp32_add u_weight_add (
    .clk(clk),
    .a(weight_stage[SUBTRACT_STAGE-1]),
    .b({~step[31], step[30:0]}),
    .result(weight_out)
  );

  assign out_valid = valid_stage[LATENCY];
  assign moment_out = moment_stage[LATENCY-1];

endmodule
