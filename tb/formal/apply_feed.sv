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
