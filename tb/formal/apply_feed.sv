// Apply feed at odd elements

// Bound into apply_control: at one lane apply never stalls on the second element of a word.
// With this, word_pop = feed & element_q[0] equals element_q[0] in every cycle.
module apply_feed_check (
  input logic clk,
  input logic [6:0] element_q,
  input logic feed
);

  always_ff @(posedge clk) begin
    assert (!element_q[0] || feed);
  end

endmodule

bind apply_control apply_feed_check u_feed_check (
  .clk(clk),
  .element_q(element_q),
  .feed(feed)
);

// Lemmas of the feed check, bound into the partition at one lane
module apply_feed_lemmas
  import row_updater_pkg::*;
#(
  parameter int ROWS = PARTITION_ROWS
) (
  input logic [6:0] element_q,
  input logic [$clog2(ROWS):0] unfed_q,
  input logic [$clog2(ROWS)-1:0] feed_q,
  input logic tag_valid_q [fp_pkg::APPLY_LATENCY + 1],
  input logic [6:0] tag_element_q [fp_pkg::APPLY_LATENCY + 1],
  input logic done [ROWS],
  input logic [$clog2(ROWS)-1:0] current_q,
  input logic soon_q,
  input logic [fp_pkg::ROW_SCALAR_LATENCY - fp_pkg::APPLY_SCALE_DELAY:1] sum_stage_q,
  input logic [$clog2(ROWS)-1:0] alloc_q,
  input logic [$clog2(ROWS):0] queue_count_q,
  input logic [1:0] word_count_q,
  input logic [1:0] reserved_q,
  input logic [2:0] read_valid_q
);

  localparam int INDEX_BITS = $clog2(ROWS);
  localparam int LAST = ELEMENTS - 1;
  localparam int SOON = fp_pkg::ROW_SCALAR_LATENCY - fp_pkg::APPLY_SCALE_DELAY;

  logic [7:0] fed_rows;
  logic [7:0] words;
  logic scale_ready;

  // count the fed rows in the lanes
  always_comb begin
    fed_rows = 8'd0;
    for (int k = 0; k <= fp_pkg::APPLY_LATENCY; k++) begin
      fed_rows = fed_rows + 8'(tag_valid_q[k] & (tag_element_q[k] == 7'(LAST)));
    end
  end

  // count the words queued or still in the macro read
  assign words = 8'(word_count_q) + 8'(read_valid_q[0]) + 8'(read_valid_q[1]) + 8'(read_valid_q[2]);

  assign scale_ready = done[feed_q] | ((soon_q | sum_stage_q[SOON]) & (current_q == feed_q));

  // Check the lemmas in every step, not at the clock edge. Under multiclock a clocked check
  // is skipped in the steps without an edge, which leaves induction without a hypothesis.
  always_comb begin
    // row queue
    assert (8'(queue_count_q) == 8'(unfed_q) + fed_rows);
    assert (queue_count_q <= (INDEX_BITS + 1)'(ROWS));
    assert (alloc_q == feed_q + unfed_q[INDEX_BITS-1:0]);

    // apply word queue
    assert (words == 8'(reserved_q));

    // row being fed
    assert ((element_q == 7'd0) || (unfed_q != '0));
    assert (!element_q[0] || (word_count_q != 2'd0));
    assert (!element_q[0] || scale_ready);
  end

endmodule

bind update_partition apply_feed_lemmas u_feed_lemmas (
  .element_q(u_apply_control.element_q),
  .unfed_q(u_apply_control.unfed_q),
  .feed_q(u_apply_control.feed_q),
  .tag_valid_q(u_apply_control.tag_valid_q),
  .tag_element_q(u_apply_control.tag_element_q),
  .done(done),
  .current_q(u_scalar_control.current_q),
  .soon_q(u_scalar_control.soon_q),
  .sum_stage_q(u_scalar_control.sum_stage_q),
  .alloc_q(u_row_queue.alloc_q),
  .queue_count_q(u_row_queue.count_q),
  .word_count_q(u_apply_read.count_q),
  .reserved_q(u_apply_read.reserved_q),
  .read_valid_q(u_slot_store.read_valid_q)
);
