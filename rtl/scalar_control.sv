// Row scalar sequencing

module scalar_control
  import row_updater_pkg::*;
#(
  parameter int ROWS = 4
) (
  input  logic clk,
  input  logic rst_n,

  input  logic alloc_valid,
  input  logic adam [ROWS],
  input  logic hit [ROWS],
  input  logic [2:0] slot [ROWS],
  input  logic set [ROWS],
  input  logic [31:0] state [ROWS],
  input  logic [31:0] rate [ROWS],
  input  logic [31:0] row_state [SLOTS],

  output logic scale_soon,

  output logic prep_valid,
  output logic prep_adam,
  output logic [31:0] prep_state,
  output logic [31:0] prep_rate,
  output logic prep_set,
  input  logic sum_valid,
  input  logic state_valid,
  input  logic done,
  input  logic [31:0] state_out,
  input  logic [31:0] scale,

  output logic result_valid,
  output logic [$clog2(ROWS)-1:0] result_index,
  output logic [31:0] result_state,
  output logic [31:0] result_scale,

  output logic state_write,
  output logic [2:0] state_slot,
  output logic [31:0] state_value
);

  localparam int INDEX_BITS = $clog2(ROWS);
  localparam int SOON = fp_pkg::ROW_SCALAR_LATENCY - fp_pkg::APPLY_SCALE_DELAY;

  logic [INDEX_BITS-1:0] current_q;
  logic [INDEX_BITS:0] waiting_q;
  logic busy_q;
  logic issue;
  logic prep_valid_q;
  logic prep_adam_q;
  logic [31:0] prep_state_q;
  logic [31:0] prep_rate_q;
  logic prep_set_q;
  logic [SOON:1] sum_stage_q;
  logic soon_q;
  logic [2:0] prep_age_q;

  // Prepare one row at a time, after the previous row's done, so that a hit reads the
  // row state that its predecessor has just written.
  assign issue = !busy_q & (waiting_q != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_q <= '0;
      waiting_q <= '0;
      busy_q <= 1'b0;
      prep_valid_q <= 1'b0;
    end else begin
      waiting_q <= waiting_q + (INDEX_BITS + 1)'(alloc_valid) - (INDEX_BITS + 1)'(done);
      if (issue) begin
        busy_q <= 1'b1;
      end else if (done) begin
        busy_q <= 1'b0;
      end
      if (done) begin
        current_q <= current_q + INDEX_BITS'(1);
      end
      prep_valid_q <= issue;
    end
  end

  // register the row operands
  always_ff @(posedge clk) begin
    if (issue) begin
      prep_adam_q <= adam[current_q];
      prep_state_q <= hit[current_q] ? row_state[slot[current_q]] : state[current_q];
      prep_rate_q <= rate[current_q];
      prep_set_q <= set[current_q];
    end
  end

  // Tell apply when the scale is due within the lanes' scale delay, so that it can start
  // the row that many cycles before done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_stage_q <= '0;
      soon_q <= 1'b0;
      prep_age_q <= 3'd0;
    end else begin
      sum_stage_q <= {sum_stage_q[SOON-1:1], sum_valid};
      if (done) begin
        soon_q <= 1'b0;
      end else if (sum_stage_q[SOON]) begin
        soon_q <= 1'b1;
      end
      if (prep_valid_q) begin
        prep_age_q <= 3'd1;
      end else if (prep_age_q != 3'd7) begin
        prep_age_q <= prep_age_q + 3'd1;
      end
    end
  end

  assign scale_soon = soon_q | sum_stage_q[SOON];

  assign prep_valid = prep_valid_q;
  assign prep_adam = prep_adam_q;
  assign prep_state = prep_state_q;
  assign prep_rate = prep_rate_q;
  assign prep_set = prep_set_q;

  // Store the results of the row, and write the new row state into the slot as soon as
  // it is formed.
  assign result_valid = done;
  assign result_index = current_q;
  assign result_state = state_out;
  assign result_scale = scale;
  assign state_write = state_valid;
  assign state_slot = slot[current_q];
  assign state_value = state_out;

  // a row's sum never arrives before its operands
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!sum_valid | (busy_q & !prep_valid_q & (prep_age_q >= 3'(fp_pkg::PREP_LEAD))));
      assert (!done | soon_q);
      assert (!done | busy_q);
      assert (!state_valid | busy_q);
    end
  end

endmodule
