// Row ingest

module ingest
  import row_updater_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic clk,
  input  logic rst_n,

  input  logic head_valid,
  input  logic [IN_BITS-1:0] head_beat,
  output logic head_take,
  input  logic data_valid,
  input  logic [IN_BITS-1:0] data_beat,
  output logic data_take,

  output logic config_load,

  input  logic queue_full,
  input  logic [1:0] alloc_index,
  output logic alloc_valid,
  output logic ingest_done,
  output logic [1:0] ingest_done_index,

  input  logic [2:0] slot_rows [SLOTS],
  input  logic retire_valid,
  input  logic oldest_valid,
  input  logic [2:0] oldest_slot,
  input  logic [6:0] written_words,
  input  logic writeback_now,

  output logic beat_valid,
  output logic [63:0] beat_grad,
  output logic beat_first,
  output logic beat_last,

  output logic write_valid,
  output logic [1:0] write_bank,
  output logic [6:0] write_address,
  output logic write_weight,
  output logic [63:0] weight_data,
  output logic [63:0] gm_data,
  output logic grad_only,
  input  logic write_grant,

  output logic delay_push,
  output logic [2:0] delay_slot,
  output logic [5:0] delay_word,
  output logic [31:0] delay_grad,
  input  logic delay_full
);

  localparam int BEAT_CYCLES = BEAT_ELEMENTS / LANES;

  logic in_row_q;
  logic [4:0] next_beat_q;
  logic [2:0] row_slot_q;
  logic row_hit_q;
  logic [1:0] row_index_q;
  logic [1:0] pace_q;
  logic beat_full_q;
  logic [IN_BITS-1:0] beat_q;
  logic [4:0] beat_index_q;
  logic beat_word_q;
  logic [2:0] beat_slot_q;
  logic beat_hit_q;
  logic [1:0] beat_row_q;
  logic beat_valid_q;
  logic beat_first_q;
  logic beat_last_q;
  logic head_is_config;
  logic [5:0] word;
  logic [63:0] element_low;
  logic [63:0] element_high;
  logic [2:0] alloc_slot;
  logic [2:0] row_ahead_q;
  logic [2:0] beat_ahead_q;
  logic row_retire;
  logic beat_retire;
  logic predecessor_left;
  logic predecessor_writing;
  logic direct;
  logic word_handled;
  logic beat_free;

  // take a header when no data beat of the current row is due
  assign head_is_config = head_beat[PH_KIND];
  assign head_take = !in_row_q & head_valid & (head_is_config | !queue_full);
  assign config_load = head_take & head_is_config;
  assign alloc_valid = head_take & !head_is_config;

  // take a data beat at most once per beat time, once the beat register drains
  assign beat_free = !beat_full_q | (beat_word_q & word_handled);
  assign data_take = in_row_q & data_valid & (pace_q == 2'd0) & beat_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_row_q <= 1'b0;
      next_beat_q <= 5'd0;
      pace_q <= 2'd0;
    end else begin
      if (alloc_valid) begin
        in_row_q <= 1'b1;
        next_beat_q <= 5'd0;
      end else if (data_take) begin
        next_beat_q <= next_beat_q + 5'd1;
        if (next_beat_q == 5'(DATA_BEATS - 1)) begin
          in_row_q <= 1'b0;
        end
      end
      if (data_take) begin
        pace_q <= 2'(BEAT_CYCLES - 1);
      end else if (pace_q != 2'd0) begin
        pace_q <= pace_q - 2'd1;
      end
    end
  end

  // Count the older rows of the same slot still in the partition, for the row being
  // ingested and for the row of the beat register, which differ at a row boundary.
  assign alloc_slot = head_beat[PH_SLOT +: 3];
  assign row_retire = retire_valid & (oldest_slot == row_slot_q) & (row_ahead_q != 3'd0);
  assign beat_retire = retire_valid & (oldest_slot == beat_slot_q) & (beat_ahead_q != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_ahead_q <= 3'd0;
      beat_ahead_q <= 3'd0;
    end else begin
      if (alloc_valid) begin
        row_ahead_q <= slot_rows[alloc_slot] - 3'(retire_valid & (oldest_slot == alloc_slot));
      end else begin
        row_ahead_q <= row_ahead_q - 3'(row_retire);
      end
      if (data_take) begin
        beat_ahead_q <= row_ahead_q - 3'(row_retire);
      end else begin
        beat_ahead_q <= beat_ahead_q - 3'(beat_retire);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      row_slot_q <= alloc_slot;
      row_hit_q <= head_beat[PH_HIT];
      row_index_q <= alloc_index;
    end
  end

  // hold the beat while its two words are written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_full_q <= 1'b0;
      beat_word_q <= 1'b0;
      beat_valid_q <= 1'b0;
    end else begin
      if (data_take) begin
        beat_full_q <= 1'b1;
        beat_word_q <= 1'b0;
      end else if (word_handled) begin
        beat_full_q <= !beat_word_q;
        beat_word_q <= 1'b1;
      end
      beat_valid_q <= data_take;
    end
  end

  always_ff @(posedge clk) begin
    if (data_take) begin
      beat_q <= data_beat;
      beat_index_q <= next_beat_q;
      beat_slot_q <= row_slot_q;
      beat_hit_q <= row_hit_q;
      beat_row_q <= row_index_q;
      beat_first_q <= next_beat_q == 5'd0;
      beat_last_q <= next_beat_q == 5'(DATA_BEATS - 1);
    end
  end

  // Send the four gradients to the reduction from the beat register. The reduction squares
  // them before its first register, which leaves no room for the buffer multiplexers.
  assign beat_valid = beat_valid_q;
  assign beat_first = beat_first_q;
  assign beat_last = beat_last_q;
  for (genvar e = 0; e < BEAT_ELEMENTS; e++) begin : g_grad
    assign beat_grad[16*e +: 16] = beat_q[64*e + IE_GRAD +: 16];
  end

  // A hit word waits for the predecessor's write-back of that word unless the predecessor
  // has left, or has already written that word back (counting a write-back in this cycle).
  assign word = {beat_index_q, beat_word_q};
  assign element_low = beat_word_q ? beat_q[128 +: 64] : beat_q[0 +: 64];
  assign element_high = beat_word_q ? beat_q[192 +: 64] : beat_q[64 +: 64];
  assign predecessor_left = beat_ahead_q == 3'd0;
  assign predecessor_writing = (beat_ahead_q == 3'd1) & oldest_valid & (oldest_slot == beat_slot_q)
                             & ({1'b0, word} < written_words + 7'(writeback_now));
  assign direct = !beat_hit_q | predecessor_left | predecessor_writing;

  assign write_valid = beat_full_q & direct;
  assign write_bank = beat_slot_q[2:1];
  assign write_address = {beat_slot_q[0], word};
  assign write_weight = !beat_hit_q;
  assign grad_only = beat_hit_q;
  assign weight_data = {element_high[IE_WEIGHT +: 32], element_low[IE_WEIGHT +: 32]};
  assign gm_data = {element_high[IE_MOMENT +: 16], element_high[IE_GRAD +: 16],
                    element_low[IE_MOMENT +: 16], element_low[IE_GRAD +: 16]};

  assign delay_push = beat_full_q & !direct & !delay_full;
  assign delay_slot = beat_slot_q;
  assign delay_word = word;
  assign delay_grad = {element_high[IE_GRAD +: 16], element_low[IE_GRAD +: 16]};

  assign word_handled = (write_valid & write_grant) | delay_push;

  // mark the row once its last word is written or queued
  assign ingest_done = word_handled & beat_word_q & (beat_index_q == 5'(DATA_BEATS - 1));
  assign ingest_done_index = beat_row_q;

  // a miss never lands on a slot that still has a row in the partition
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!alloc_valid | head_beat[PH_HIT] | (slot_rows[alloc_slot] == 3'd0));
    end
  end

endmodule
