// Configuration sets of the partition

module config_sets
  import row_updater_pkg::*;
(
  input  logic clk,
  input  logic scan_en,

  input  logic load,
  input  logic [IN_BITS-1:0] beat,

  output logic [31:0] beta1 [2],
  output logic [31:0] beta2 [2],
  output logic [31:0] beta1_c [2],
  output logic [31:0] beta2_c [2],
  output logic [31:0] epsilon [2],
  output logic [31:0] step [2],
  output logic [31:0] bias [2]
);

  logic [1:0] set_clock;

  // load the set named by the beat
  for (genvar k = 0; k < 2; k++) begin : g_set
    clock_gate u_set_gate (
      .clk(clk),
      .enable(load & (beat[PC_SET] == 1'(k))),
      .scan_en(scan_en),
      .gclk(set_clock[k])
    );

    logic [31:0] beta1_q;
    logic [31:0] beta2_q;
    logic [31:0] beta1_c_q;
    logic [31:0] beta2_c_q;
    logic [31:0] epsilon_q;
    logic [31:0] step_q;
    logic [31:0] bias_q;

    always_ff @(posedge set_clock[k]) begin
      beta1_q <= beat[PC_BETA1 +: 32];
      beta2_q <= beat[PC_BETA2 +: 32];
      beta1_c_q <= beat[PC_BETA1_C +: 32];
      beta2_c_q <= beat[PC_BETA2_C +: 32];
      epsilon_q <= beat[PC_EPSILON +: 32];
      step_q <= beat[PC_STEP +: 32];
      bias_q <= beat[PC_BIAS +: 32];
    end

    assign beta1[k] = beta1_q;
    assign beta2[k] = beta2_q;
    assign beta1_c[k] = beta1_c_q;
    assign beta2_c[k] = beta2_c_q;
    assign epsilon[k] = epsilon_q;
    assign step[k] = step_q;
    assign bias[k] = bias_q;
  end

endmodule
