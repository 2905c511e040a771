// South input stage

module south_input
  import row_updater_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                config_valid,

  input  logic                rin_valid,
  input  logic                rin_head,
  input  logic [IN_BITS-1:0]  rin_data,
  output logic                rin_ready,

  output logic                beat_valid,
  output logic                beat_head,
  output logic [IN_BITS-1:0]  beat_data,
  input  logic                beat_pop,

  input  logic                send_data,
  input  logic                send_head,
  input  logic                row_ready,
  output logic                head_credit
);

  logic                entry_valid_q;
  logic                entry_head_q;
  logic [IN_BITS-1:0]  entry_data_q;
  logic                skid_valid_q;
  logic                skid_head_q;
  logic [IN_BITS-1:0]  skid_data_q;
  logic                ready_q;
  logic                accept;
  logic                entry_load;
  logic                skid_load;
  logic                entry_valid_next;
  logic                skid_valid_next;
  logic                entry_clk;
  logic                skid_clk;

  // gate the pins with the reset so that no beat is taken in reset
  assign rin_ready = ready_q & rst_n;
  assign accept = rin_valid & rin_ready;

  // load the entry from the skid first, else from the pins
  assign entry_load = (beat_pop & skid_valid_q) | (accept & (!entry_valid_q | beat_pop));
  assign skid_load = accept & entry_valid_q & (skid_valid_q | !beat_pop);
  assign entry_valid_next = entry_valid_q ? (!beat_pop | skid_valid_q | accept) : accept;
  assign skid_valid_next = skid_load | (skid_valid_q & !beat_pop);

  // entry register next to the pins
  clock_gate u_entry_clock_gate (
    .clk     (clk),
    .enable  (entry_load),
    .scan_en (scan_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_head_q <= skid_valid_q ? skid_head_q : rin_head;
    entry_data_q <= skid_valid_q ? skid_data_q : rin_data;
  end

  // skid register, holds a data beat behind a header that waits
  clock_gate u_skid_clock_gate (
    .clk     (clk),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_head_q <= rin_head;
    skid_data_q <= rin_data;
  end

  assign beat_valid = entry_valid_q;
  assign beat_head = entry_head_q;
  assign beat_data = entry_data_q;

  // kind of each beat sent, in order, to tell the returned credits apart
  logic [3:0]  kind_q;
  logic [1:0]  kind_write_q;
  logic [1:0]  kind_read_q;
  logic        returned_head;
  logic        returned_data;

  assign returned_head = row_ready & kind_q[kind_read_q];
  assign returned_data = row_ready & !kind_q[kind_read_q];

  always_ff @(posedge clk) begin
    if (send_data | send_head) begin
      kind_q[kind_write_q] <= send_head;
    end
  end

  // a data beat takes its credit when the pins hand it over, so it never waits here for ingest;
  // a header takes the header credit when it leaves, because the dispatcher may hold it
  logic [1:0]  data_credits_q;
  logic        head_credits_q;
  logic [5:0]  data_left_q;
  logic        expect_head;
  logic        accept_data;
  logic [1:0]  data_credits_next;
  logic [5:0]  data_left_next;

  assign expect_head = data_left_q == 6'd0;
  assign accept_data = accept & !expect_head;
  assign data_credits_next = data_credits_q - 2'(accept_data) + 2'(returned_data);

  always_comb begin
    data_left_next = data_left_q;
    if (accept & expect_head) begin
      data_left_next = 6'(DATA_BEATS);
    end else if (accept) begin
      data_left_next = data_left_q - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      ready_q <= 1'b0;
      data_credits_q <= 2'(ROW_DATA_CREDITS);
      head_credits_q <= 1'b1;
      data_left_q <= 6'd0;
      kind_write_q <= 2'd0;
      kind_read_q <= 2'd0;
    end else begin
      entry_valid_q <= entry_valid_next;
      skid_valid_q <= skid_valid_next;
      ready_q <= config_valid & !(entry_valid_next & skid_valid_next) & ((data_left_next == 6'd0) | (data_credits_next != 2'd0));
      data_credits_q <= data_credits_next;
      head_credits_q <= (head_credits_q & !send_head) | returned_head;
      data_left_q <= data_left_next;
      if (send_data | send_head) begin
        kind_write_q <= kind_write_q + 2'd1;
      end
      if (row_ready) begin
        kind_read_q <= kind_read_q + 2'd1;
      end
    end
  end

  assign head_credit = head_credits_q;

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!accept | (rin_head == expect_head));
      assert (!accept_data | (data_credits_q != 2'd0));
      assert (!(send_data & send_head));
      assert (!send_head | head_credits_q);
      assert (!row_ready | (kind_write_q != kind_read_q));
      assert (!(accept & entry_valid_q & skid_valid_q & !beat_pop));
      assert (!beat_pop | entry_valid_q);
      assert (data_credits_q <= 2'(ROW_DATA_CREDITS));
      assert (!(returned_head & head_credits_q & !send_head));
    end
  end

endmodule
