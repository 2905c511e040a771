// Update partition

module update_partition
  import row_updater_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic row_valid,
  input  logic row_head,
  input  logic [IN_BITS-1:0] row_data,
  output logic row_ready,
  output logic upd_valid,
  output logic upd_head,
  output logic [OUT_BITS-1:0] upd_data,
  input  logic upd_ready,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out
);

  localparam int ROWS = PARTITION_ROWS;
  localparam int DELAY_WORDS = DELAY_WORDS_PER_LANE * LANES;
  localparam int LATENCY = fp_pkg::APPLY_LATENCY;
  localparam int BEAT_CYCLES = BEAT_ELEMENTS / LANES;

  // Size the output buffer so that the beats in the lanes and the credits on their way
  // back (about five cycles through the merge) keep apply streaming.
  localparam int OUTPUT_BEATS = (LATENCY + 6 + 2 * BEAT_CYCLES - 1) / BEAT_CYCLES + 1 - UPD_CREDITS;
  localparam int OUTPUT_DEPTH = (OUTPUT_BEATS < 1) ? 1 : OUTPUT_BEATS;

  logic reset_n_q;

  logic head_valid;
  logic [IN_BITS-1:0] head_beat;
  logic head_take;
  logic data_valid;
  logic [IN_BITS-1:0] data_beat;
  logic data_take;

  logic config_load;
  logic [31:0] beta1 [2];
  logic [31:0] beta2 [2];
  logic [31:0] beta1_c [2];
  logic [31:0] beta2_c [2];
  logic [31:0] epsilon [2];
  logic [31:0] step [2];
  logic [31:0] bias [2];

  logic queue_full;
  logic [1:0] alloc_index;
  logic alloc_valid;
  logic ingest_done_valid;
  logic [1:0] ingest_done_index;
  logic result_valid;
  logic [1:0] result_index;
  logic [31:0] result_state;
  logic [31:0] result_scale;
  logic retire_valid;
  logic oldest_valid;
  logic [1:0] oldest_index;
  logic [2:0] slot_rows [SLOTS];
  logic [31:0] row_id [ROWS];
  logic [31:0] state [ROWS];
  logic [31:0] tag [ROWS];
  logic [3:0] table_id [ROWS];
  logic adam [ROWS];
  logic hit [ROWS];
  logic [2:0] slot [ROWS];
  logic set [ROWS];
  logic [31:0] rate [ROWS];
  logic [31:0] new_state [ROWS];
  logic [31:0] scale [ROWS];
  logic ingest_done [ROWS];
  logic done [ROWS];

  logic beat_valid;
  logic [63:0] beat_grad;
  logic beat_first;
  logic beat_last;
  logic sum_valid;
  logic [31:0] sum;

  logic prep_valid;
  logic prep_adam;
  logic [31:0] prep_state;
  logic [31:0] prep_rate;
  logic prep_set;
  logic scalar_state_valid;
  logic scale_soon;
  logic scalar_done;
  logic [31:0] scalar_state;
  logic [31:0] scalar_scale;
  logic state_write;
  logic [2:0] state_slot;
  logic [31:0] state_value;
  logic [31:0] row_state_value [SLOTS];

  logic ingest_write;
  logic [1:0] ingest_bank;
  logic [6:0] ingest_address;
  logic ingest_weight;
  logic [63:0] ingest_weight_data;
  logic [63:0] ingest_gm_data;
  logic ingest_grad_only;
  logic ingest_grant;

  logic delay_push;
  logic [2:0] delay_push_slot;
  logic [5:0] delay_push_word;
  logic [31:0] delay_push_grad;
  logic delay_full;
  logic delay_valid;
  logic [2:0] delay_slot;
  logic [5:0] delay_word;
  logic [31:0] delay_grad;
  logic delay_pop;

  logic read_valid;
  logic [1:0] read_bank;
  logic [6:0] read_address;
  logic [2:0] read_slot;
  logic [5:0] read_word;
  logic [1:0] read_row;
  logic return_valid;
  logic [63:0] return_weight;
  logic [63:0] return_gm;
  logic word_valid;
  logic [63:0] word_weight;
  logic [63:0] word_gm;
  logic word_pop;

  logic lane_valid;
  logic lane_adam;
  logic [15:0] lane_grad [LANES];
  logic [31:0] lane_weight [LANES];
  logic [15:0] lane_moment [LANES];
  logic [31:0] lane_scale;
  logic [31:0] lane_beta1;
  logic [31:0] lane_beta1_c;
  logic result_out [LANES];
  logic [31:0] result_weight [LANES];
  logic [15:0] result_moment [LANES];

  logic wb_valid;
  logic [1:0] wb_bank;
  logic [6:0] wb_address;
  logic [63:0] wb_weight;
  logic [63:0] wb_gm;
  logic [63:0] wb_gm_mask;
  logic [6:0] written_words;
  logic writeback_now;

  logic [3:0] tokens;
  logic [1:0] reserve;
  logic push_valid;
  logic push_head;
  logic [OUT_BITS-1:0] push_data;

  // register the synchronized reset once and reset every unit from it
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // The flow stitches the two scan chains. test_mode is not used inside the partition.
  assign scan_out = 2'b00;

  partition_input u_partition_input (
    .clk(clk),
    .rst_n(reset_n_q),
    .scan_en(scan_en),
    .row_valid(row_valid),
    .row_head(row_head),
    .row_data(row_data),
    .row_ready(row_ready),
    .head_valid(head_valid),
    .head_beat(head_beat),
    .head_take(head_take),
    .data_valid(data_valid),
    .data_beat(data_beat),
    .data_take(data_take)
  );

  ingest #(
    .LANES(LANES)
  ) u_ingest (
    .clk(clk),
    .rst_n(reset_n_q),
    .head_valid(head_valid),
    .head_beat(head_beat),
    .head_take(head_take),
    .data_valid(data_valid),
    .data_beat(data_beat),
    .data_take(data_take),
    .config_load(config_load),
    .queue_full(queue_full),
    .alloc_index(alloc_index),
    .alloc_valid(alloc_valid),
    .ingest_done(ingest_done_valid),
    .ingest_done_index(ingest_done_index),
    .slot_rows(slot_rows),
    .retire_valid(retire_valid),
    .oldest_valid(oldest_valid),
    .oldest_slot(slot[oldest_index]),
    .written_words(written_words),
    .writeback_now(writeback_now),
    .beat_valid(beat_valid),
    .beat_grad(beat_grad),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .write_valid(ingest_write),
    .write_bank(ingest_bank),
    .write_address(ingest_address),
    .write_weight(ingest_weight),
    .weight_data(ingest_weight_data),
    .gm_data(ingest_gm_data),
    .grad_only(ingest_grad_only),
    .write_grant(ingest_grant),
    .delay_push(delay_push),
    .delay_slot(delay_push_slot),
    .delay_word(delay_push_word),
    .delay_grad(delay_push_grad),
    .delay_full(delay_full)
  );

  config_sets u_config_sets (
    .clk(clk),
    .scan_en(scan_en),
    .load(config_load),
    .beat(head_beat),
    .beta1(beta1),
    .beta2(beta2),
    .beta1_c(beta1_c),
    .beta2_c(beta2_c),
    .epsilon(epsilon),
    .step(step),
    .bias(bias)
  );

  row_queue #(
    .ROWS(ROWS)
  ) u_row_queue (
    .clk(clk),
    .rst_n(reset_n_q),
    .scan_en(scan_en),
    .alloc_valid(alloc_valid),
    .head_beat(head_beat),
    .full(queue_full),
    .alloc_index(alloc_index),
    .ingest_done_valid(ingest_done_valid),
    .ingest_done_index(ingest_done_index),
    .result_valid(result_valid),
    .result_index(result_index),
    .result_state(result_state),
    .result_scale(result_scale),
    .retire_valid(retire_valid),
    .oldest_valid(oldest_valid),
    .oldest_index(oldest_index),
    .slot_rows(slot_rows),
    .row_id(row_id),
    .state(state),
    .tag(tag),
    .table_id(table_id),
    .adam(adam),
    .hit(hit),
    .slot(slot),
    .set(set),
    .rate(rate),
    .new_state(new_state),
    .scale(scale),
    .ingest_done(ingest_done),
    .done(done)
  );

  square_sum #(
    .LANES(LANES)
  ) u_square_sum (
    .clk(clk),
    .rst_n(reset_n_q),
    .beat_valid(beat_valid),
    .beat_grad(beat_grad),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .sum_valid(sum_valid),
    .sum(sum)
  );

  scalar_control #(
    .ROWS(ROWS)
  ) u_scalar_control (
    .clk(clk),
    .rst_n(reset_n_q),
    .alloc_valid(alloc_valid),
    .adam(adam),
    .hit(hit),
    .slot(slot),
    .set(set),
    .state(state),
    .rate(rate),
    .row_state(row_state_value),
    .scale_soon(scale_soon),
    .prep_valid(prep_valid),
    .prep_adam(prep_adam),
    .prep_state(prep_state),
    .prep_rate(prep_rate),
    .prep_set(prep_set),
    .sum_valid(sum_valid),
    .state_valid(scalar_state_valid),
    .done(scalar_done),
    .state_out(scalar_state),
    .scale(scalar_scale),
    .result_valid(result_valid),
    .result_index(result_index),
    .result_state(result_state),
    .result_scale(result_scale),
    .state_write(state_write),
    .state_slot(state_slot),
    .state_value(state_value)
  );

  row_scalar u_row_scalar (
    .clk(clk),
    .rst_n(reset_n_q),
    .prep_valid(prep_valid),
    .adam(prep_adam),
    .state_in(prep_state),
    .rate(prep_rate),
    .beta2(beta2[prep_set]),
    .beta2_c(beta2_c[prep_set]),
    .epsilon(epsilon[prep_set]),
    .bias(bias[prep_set]),
    .sum_valid(sum_valid),
    .sum(sum),
    .state_valid(scalar_state_valid),
    .done(scalar_done),
    .state_out(scalar_state),
    .scale(scalar_scale)
  );

  row_state u_row_state (
    .clk(clk),
    .scan_en(scan_en),
    .write(state_write),
    .write_slot(state_slot),
    .write_value(state_value),
    .value(row_state_value)
  );

  delay_buffer #(
    .DEPTH(DELAY_WORDS)
  ) u_delay_buffer (
    .clk(clk),
    .rst_n(reset_n_q),
    .scan_en(scan_en),
    .push(delay_push),
    .push_slot(delay_push_slot),
    .push_word(delay_push_word),
    .push_grad(delay_push_grad),
    .full(delay_full),
    .head_valid(delay_valid),
    .head_slot(delay_slot),
    .head_word(delay_word),
    .head_grad(delay_grad),
    .pop(delay_pop)
  );

  slot_store u_slot_store (
    .clk(clk),
    .rst_n(reset_n_q),
    .ingest_valid(ingest_write),
    .ingest_bank(ingest_bank),
    .ingest_address(ingest_address),
    .ingest_weight(ingest_weight),
    .ingest_weight_data(ingest_weight_data),
    .ingest_gm_data(ingest_gm_data),
    .ingest_grad_only(ingest_grad_only),
    .ingest_grant(ingest_grant),
    .apply_valid(wb_valid),
    .apply_bank(wb_bank),
    .apply_address(wb_address),
    .apply_weight_data(wb_weight),
    .apply_gm_data(wb_gm),
    .apply_gm_mask(wb_gm_mask),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_address(read_address),
    .return_valid(return_valid),
    .return_weight(return_weight),
    .return_gm(return_gm)
  );

  apply_read #(
    .LANES(LANES),
    .ROWS(ROWS)
  ) u_apply_read (
    .clk(clk),
    .rst_n(reset_n_q),
    .scan_en(scan_en),
    .alloc_valid(alloc_valid),
    .ingest_done(ingest_done),
    .slot(slot),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_address(read_address),
    .read_slot(read_slot),
    .read_word(read_word),
    .read_row(read_row),
    .return_valid(return_valid),
    .return_weight(return_weight),
    .return_gm(return_gm),
    .word_valid(word_valid),
    .word_weight(word_weight),
    .word_gm(word_gm),
    .word_pop(word_pop)
  );

  apply_control #(
    .LANES(LANES),
    .ROWS(ROWS),
    .LATENCY(LATENCY)
  ) u_apply_control (
    .clk(clk),
    .rst_n(reset_n_q),
    .alloc_valid(alloc_valid),
    .done(done),
    .scale(scale),
    .adam(adam),
    .set(set),
    .slot(slot),
    .hit(hit),
    .row_id(row_id),
    .new_state(new_state),
    .tag(tag),
    .table_id(table_id),
    .oldest_index(oldest_index),
    .retire_valid(retire_valid),
    .scale_soon(scale_soon),
    .scalar_done(scalar_done),
    .scalar_index(result_index),
    .scalar_scale(scalar_scale),
    .beta1(beta1),
    .beta1_c(beta1_c),
    .step(step),
    .word_valid(word_valid),
    .word_weight(word_weight),
    .word_gm(word_gm),
    .word_pop(word_pop),
    .lane_valid(lane_valid),
    .lane_adam(lane_adam),
    .lane_grad(lane_grad),
    .lane_weight(lane_weight),
    .lane_moment(lane_moment),
    .lane_scale(lane_scale),
    .lane_beta1(lane_beta1),
    .lane_beta1_c(lane_beta1_c),
    .result_valid(result_out),
    .result_weight(result_weight),
    .result_moment(result_moment),
    .wb_valid(wb_valid),
    .wb_bank(wb_bank),
    .wb_address(wb_address),
    .wb_weight(wb_weight),
    .wb_gm(wb_gm),
    .wb_gm_mask(wb_gm_mask),
    .written_words(written_words),
    .writeback_now(writeback_now),
    .delay_valid(delay_valid),
    .delay_slot(delay_slot),
    .delay_word(delay_word),
    .delay_grad(delay_grad),
    .delay_pop(delay_pop),
    .tokens(tokens),
    .reserve(reserve),
    .push_valid(push_valid),
    .push_head(push_head),
    .push_data(push_data)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    apply_lane u_apply_lane (
      .clk(clk),
      .in_valid(lane_valid),
      .adam(lane_adam),
      .grad(lane_grad[l]),
      .weight(lane_weight[l]),
      .moment(lane_moment[l]),
      .scale(lane_scale),
      .beta1(lane_beta1),
      .beta1_c(lane_beta1_c),
      .out_valid(result_out[l]),
      .weight_out(result_weight[l]),
      .moment_out(result_moment[l])
    );
  end

  partition_output #(
    .DEPTH(OUTPUT_DEPTH)
  ) u_partition_output (
    .clk(clk),
    .rst_n(reset_n_q),
    .scan_en(scan_en),
    .push_valid(push_valid),
    .push_head(push_head),
    .push_data(push_data),
    .reserve(reserve),
    .tokens(tokens),
    .upd_valid(upd_valid),
    .upd_head(upd_head),
    .upd_data(upd_data),
    .upd_ready(upd_ready)
  );

  // A row reads a word of its slot only after the row ahead of it in that slot has
  // written the word back.
  always_ff @(posedge clk) begin
    if (reset_n_q) begin
      assert (!(read_valid & oldest_valid & (oldest_index != read_row) & (slot[oldest_index] == read_slot))
              | (written_words > {1'b0, read_word}));
    end
  end

endmodule
