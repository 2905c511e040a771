// Apply sequencing and write-back

module apply_control
  import row_updater_pkg::*;
#(
  parameter int LANES = 1,
  parameter int ROWS = 4,
  parameter int LATENCY = 8
) (
  input  logic clk,
  input  logic rst_n,

  input  logic alloc_valid,
  input  logic done [ROWS],
  input  logic [31:0] scale [ROWS],
  input  logic adam [ROWS],
  input  logic set [ROWS],
  input  logic [2:0] slot [ROWS],
  input  logic hit [ROWS],
  input  logic [31:0] row_id [ROWS],
  input  logic [31:0] new_state [ROWS],
  input  logic [31:0] tag [ROWS],
  input  logic [3:0] table_id [ROWS],
  input  logic [$clog2(ROWS)-1:0] oldest_index,
  output logic retire_valid,

  input  logic scale_soon,
  input  logic scalar_done,
  input  logic [$clog2(ROWS)-1:0] scalar_index,
  input  logic [31:0] scalar_scale,

  input  logic [31:0] beta1 [2],
  input  logic [31:0] beta1_c [2],
  input  logic [31:0] step [2],

  input  logic word_valid,
  input  logic [63:0] word_weight,
  input  logic [63:0] word_gm,
  output logic word_pop,

  output logic lane_valid,
  output logic lane_adam,
  output logic [15:0] lane_grad [LANES],
  output logic [31:0] lane_weight [LANES],
  output logic [15:0] lane_moment [LANES],
  output logic [31:0] lane_scale,
  output logic [31:0] lane_beta1,
  output logic [31:0] lane_beta1_c,
  input  logic result_valid [LANES],
  input  logic [31:0] result_weight [LANES],
  input  logic [15:0] result_moment [LANES],

  output logic wb_valid,
  output logic [1:0] wb_bank,
  output logic [6:0] wb_address,
  output logic [63:0] wb_weight,
  output logic [63:0] wb_gm,
  output logic [63:0] wb_gm_mask,
  output logic [6:0] written_words,
  output logic writeback_now,

  input  logic delay_valid,
  input  logic [2:0] delay_slot,
  input  logic [5:0] delay_word,
  input  logic [31:0] delay_grad,
  output logic delay_pop,

  input  logic [3:0] tokens,
  output logic [1:0] reserve,
  output logic push_valid,
  output logic push_head,
  output logic [OUT_BITS-1:0] push_data
);

  localparam int INDEX_BITS = $clog2(ROWS);
  localparam int LAST = ELEMENTS - LANES;
  localparam int SCALE_DELAY = fp_pkg::APPLY_SCALE_DELAY;

  logic [INDEX_BITS-1:0] feed_q;
  logic [INDEX_BITS:0] unfed_q;
  logic [6:0] element_q;
  logic feed_ready;
  logic [INDEX_BITS-1:0] scale_row;
  logic beat_start;
  logic [1:0] need;
  logic feed;
  logic row_fed;
  logic lane_valid_q;
  logic lane_adam_q;
  logic [15:0] lane_grad_q [LANES];
  logic [31:0] lane_weight_q [LANES];
  logic [15:0] lane_moment_q [LANES];
  logic [31:0] lane_scale_q;
  logic [31:0] lane_beta1_q;
  logic [31:0] lane_beta1_c_q;
  logic tag_valid_q [LATENCY + 1];
  logic [INDEX_BITS-1:0] tag_row_q [LATENCY + 1];
  logic [6:0] tag_element_q [LATENCY + 1];
  logic out_now;
  logic [INDEX_BITS-1:0] out_row;
  logic [6:0] out_element;
  logic [47:0] result [LANES];
  logic [47:0] element_low;
  logic [47:0] element_high;
  logic word_complete;
  logic beat_complete;
  logic [OUT_BITS-1:0] beat;
  logic [OUT_BITS-1:0] header;
  logic [2:0] wb_slot;
  logic [5:0] wb_word;
  logic merge;
  logic header_push;
  logic [6:0] written_q;

  // The lanes read the scale a fixed number of cycles after the element, so a row starts
  // that many cycles before its row scalar is done. A beat starts only when the output
  // can hold it, counting the header before the first beat of a row. Every beat already
  // in the lanes has its place reserved, so the lanes, which cannot stall, never overrun
  // the output.
  assign feed_ready = done[feed_q] | (scale_soon & (scalar_index == feed_q));
  assign beat_start = element_q[1:0] == 2'd0;
  assign need = (element_q == 7'd0) ? 2'd2 : 2'd1;
  assign feed = (unfed_q != '0) & feed_ready & word_valid & (!beat_start | (tokens >= 4'(need)));
  assign reserve = (feed & beat_start) ? need : 2'd0;
  assign word_pop = feed & ((LANES == 2) | element_q[0]);
  assign row_fed = feed & (element_q == 7'(LAST));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_q <= '0;
      unfed_q <= '0;
      element_q <= 7'd0;
    end else begin
      unfed_q <= unfed_q + (INDEX_BITS + 1)'(alloc_valid) - (INDEX_BITS + 1)'(row_fed);
      if (feed) begin
        element_q <= row_fed ? 7'd0 : element_q + 7'(LANES);
      end
      if (row_fed) begin
        feed_q <= feed_q + INDEX_BITS'(1);
      end
    end
  end

  // register the lane operands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid_q <= 1'b0;
    end else begin
      lane_valid_q <= feed;
    end
    lane_adam_q <= adam[feed_q];
    lane_scale_q <= done[scale_row] ? scale[scale_row] : scalar_scale;
    lane_beta1_q <= beta1[set[feed_q]];
    lane_beta1_c_q <= beta1_c[set[feed_q]];
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic upper;

    assign upper = (LANES == 1) ? element_q[0] : 1'(l);

    always_ff @(posedge clk) begin
      lane_weight_q[l] <= upper ? word_weight[63:32] : word_weight[31:0];
      lane_grad_q[l] <= upper ? word_gm[47:32] : word_gm[15:0];
      lane_moment_q[l] <= upper ? word_gm[63:48] : word_gm[31:16];
    end

    assign lane_grad[l] = lane_grad_q[l];
    assign lane_weight[l] = lane_weight_q[l];
    assign lane_moment[l] = lane_moment_q[l];
    assign result[l] = {result_moment[l], result_weight[l]};
  end

  assign lane_valid = lane_valid_q;
  assign lane_adam = lane_adam_q;
  assign lane_scale = lane_scale_q;
  assign lane_beta1 = lane_beta1_q;
  assign lane_beta1_c = lane_beta1_c_q;

  // follow each element through the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k <= LATENCY; k++) begin
        tag_valid_q[k] <= 1'b0;
      end
    end else begin
      tag_valid_q[0] <= feed;
      for (int k = 1; k <= LATENCY; k++) begin
        tag_valid_q[k] <= tag_valid_q[k - 1];
      end
    end
    tag_row_q[0] <= feed_q;
    tag_element_q[0] <= element_q;
    for (int k = 1; k <= LATENCY; k++) begin
      tag_row_q[k] <= tag_row_q[k - 1];
      tag_element_q[k] <= tag_element_q[k - 1];
    end
  end

  // load the scale of the element that reaches the multiplier next cycle
  if (SCALE_DELAY == 0) begin : g_scale_now
    assign scale_row = feed_q;
  end else begin : g_scale_later
    assign scale_row = tag_row_q[SCALE_DELAY - 1];
  end

  assign out_now = tag_valid_q[LATENCY];
  assign out_row = tag_row_q[LATENCY];
  assign out_element = tag_element_q[LATENCY];

  // collect the elements of each output beat
  if (LANES == 1) begin : g_one_lane
    logic [47:0] assembly_q [3];

    always_ff @(posedge clk) begin
      if (out_now & (out_element[1:0] != 2'd3)) begin
        assembly_q[out_element[1:0]] <= result[0];
      end
    end

    assign word_complete = out_element[0];
    assign beat_complete = out_element[1:0] == 2'd3;
    assign element_low = assembly_q[{out_element[1], 1'b0}];
    assign element_high = result[0];
    assign beat = {result[0], assembly_q[2], assembly_q[1], assembly_q[0]};
  end else begin : g_two_lanes
    logic [47:0] assembly_q [2];

    always_ff @(posedge clk) begin
      if (out_now & !out_element[1]) begin
        assembly_q[0] <= result[0];
        assembly_q[1] <= result[1];
      end
    end

    assign word_complete = 1'b1;
    assign beat_complete = out_element[1];
    assign element_low = result[0];
    assign element_high = result[1];
    assign beat = {result[1], result[0], assembly_q[1], assembly_q[0]};
  end

  // Write back weights and moments, and the next row's gradient where it waits in the
  // delay buffer for this word.
  assign wb_slot = slot[out_row];
  assign wb_word = out_element[6:1];
  assign wb_valid = out_now & word_complete;
  assign wb_bank = wb_slot[2:1];
  assign wb_address = {wb_slot[0], wb_word};
  assign merge = delay_valid & (delay_slot == wb_slot) & (delay_word == wb_word);
  assign wb_weight = {element_high[OE_WEIGHT +: 32], element_low[OE_WEIGHT +: 32]};
  assign wb_gm = {element_high[OE_MOMENT +: 16], delay_grad[31:16],
                  element_low[OE_MOMENT +: 16], delay_grad[15:0]};
  assign wb_gm_mask = {16'hFFFF, {16{merge}}, 16'hFFFF, {16{merge}}};
  assign delay_pop = wb_valid & merge;
  assign writeback_now = wb_valid;
  assign retire_valid = out_now & (out_element == 7'(LAST));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_q <= 7'd0;
    end else if (retire_valid) begin
      written_q <= 7'd0;
    end else if (wb_valid) begin
      written_q <= written_q + 7'd1;
    end
  end

  assign written_words = written_q;

  // send the header as the row's first element leaves the lanes, then its beats
  assign header[OH_ROW_ID +: 32] = row_id[out_row];
  assign header[OH_STATE +: 32] = new_state[out_row];
  assign header[OH_TAG +: 32] = tag[out_row];
  assign header[OH_TABLE +: 4] = table_id[out_row];
  assign header[OH_ADAM] = adam[out_row];
  assign header[OH_HIT] = hit[out_row];
  assign header[OH_SLOT +: 3] = slot[out_row];
  assign header[OH_SET] = set[out_row];
  assign header[OH_SET + 1 +: OH_STEP - OH_SET - 1] = '0;
  assign header[OH_STEP +: 32] = step[set[out_row]];
  assign header[OUT_BITS-1:OH_STEP + 32] = '0;

  assign header_push = out_now & (out_element == 7'd0);
  assign push_valid = header_push | (out_now & beat_complete);
  assign push_head = header_push;
  assign push_data = header_push ? header : beat;

  // lanes and tags agree, rows write back in order, and no queued gradient is passed over
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        assert (result_valid[l] == out_now);
      end
      assert (!out_now | (out_row == oldest_index));
      assert (!(wb_valid & delay_valid & (delay_slot == wb_slot)) | (delay_word >= wb_word));
      assert (!(header_push & beat_complete));
      assert (!feed | !beat_start | (tokens >= 4'(need)));
      if (SCALE_DELAY != 0) begin
        assert (!tag_valid_q[SCALE_DELAY - 1] | done[scale_row] | (scalar_done & (scalar_index == scale_row)));
      end
    end
  end

endmodule
