// Hit gradient delay buffer

module delay_buffer #(
  parameter int DEPTH = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic push,
  input  logic [2:0] push_slot,
  input  logic [5:0] push_word,
  input  logic [31:0] push_grad,
  output logic full,

  output logic head_valid,
  output logic [2:0] head_slot,
  output logic [5:0] head_word,
  output logic [31:0] head_grad,
  input  logic pop
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [INDEX_BITS-1:0] write_q;
  logic [INDEX_BITS-1:0] read_q;
  logic [DEPTH-1:0] read_next_q;
  logic [2:0] next_slot;
  logic [5:0] next_word;
  logic [31:0] next_grad;
  logic head_clock;
  logic head_load;
  logic [2:0] head_slot_q;
  logic [5:0] head_word_q;
  logic [31:0] head_grad_q;
  logic [2:0] load_slot;
  logic [5:0] load_word;
  logic [31:0] load_grad;
  logic [INDEX_BITS:0] count_q;
  logic [DEPTH-1:0] entry_clock;
  logic [2:0] entry_slot [DEPTH];
  logic [5:0] entry_word [DEPTH];
  logic [31:0] entry_grad [DEPTH];

  // Words leave in arrival order: a hit can only queue words while its predecessor is the
  // next row to write back, so the head is always the next word to be merged.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_entry_gate (
      .clk(clk),
      .enable(push & (write_q == INDEX_BITS'(i))),
      .scan_en(scan_en),
      .gclk(entry_clock[i])
    );

    logic [2:0] slot_entry_q;
    logic [5:0] word_entry_q;
    logic [31:0] grad_entry_q;

    always_ff @(posedge entry_clock[i]) begin
      slot_entry_q <= push_slot;
      word_entry_q <= push_word;
      grad_entry_q <= push_grad;
    end

    assign entry_slot[i] = slot_entry_q;
    assign entry_word[i] = word_entry_q;
    assign entry_grad[i] = grad_entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
      read_next_q <= DEPTH'(2);
      count_q <= '0;
    end else begin
      if (push) begin
        write_q <= write_q + INDEX_BITS'(1);
      end
      if (pop) begin
        read_q <= read_q + INDEX_BITS'(1);
        read_next_q <= {read_next_q[DEPTH-2:0], read_next_q[DEPTH-1]};
      end
      count_q <= count_q + (INDEX_BITS + 1)'(push) - (INDEX_BITS + 1)'(pop);
    end
  end

  assign full = count_q == (INDEX_BITS + 1)'(DEPTH);
  assign head_valid = count_q != '0;

  // Keep a copy of the oldest word in its own register, so that the merge compares flop
  // outputs and the pop does not wait for the read multiplexer. The entry behind it is
  // selected by a one-hot pointer to keep the select fanout low.
  always_comb begin
    next_slot = '0;
    next_word = '0;
    next_grad = '0;
    for (int i = 0; i < DEPTH; i++) begin
      next_slot = next_slot | (entry_slot[i] & {3{read_next_q[i]}});
      next_word = next_word | (entry_word[i] & {6{read_next_q[i]}});
      next_grad = next_grad | (entry_grad[i] & {32{read_next_q[i]}});
    end
  end

  assign head_load = pop | (push & (count_q == '0));
  assign load_slot = (count_q > (INDEX_BITS + 1)'(1)) ? next_slot : push_slot;
  assign load_word = (count_q > (INDEX_BITS + 1)'(1)) ? next_word : push_word;
  assign load_grad = (count_q > (INDEX_BITS + 1)'(1)) ? next_grad : push_grad;

  clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .scan_en(scan_en),
    .gclk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (pop) begin
      head_slot_q <= load_slot;
      head_word_q <= load_word;
      head_grad_q <= load_grad;
    end else begin
      head_slot_q <= push_slot;
      head_word_q <= push_word;
      head_grad_q <= push_grad;
    end
  end

  assign head_slot = head_slot_q;
  assign head_word = head_word_q;
  assign head_grad = head_grad_q;

  // never overflows or pops empty
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!push | !full);
      assert (!pop | head_valid);
      assert (!head_valid | (head_slot_q == entry_slot[read_q]));
      assert (!head_valid | (head_word_q == entry_word[read_q]));
      assert (!head_valid | (head_grad_q == entry_grad[read_q]));
    end
  end

endmodule
