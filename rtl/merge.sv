// Output merge of one channel

module merge
  import row_updater_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 upd_valid,
  input  logic                 upd_head,
  input  logic [OUT_BITS-1:0]  upd_data,
  output logic                 upd_ready,

  output logic                 out_valid,
  output logic                 out_head,
  output logic [OUT_BITS-1:0]  out_data,
  input  logic                 out_accept,

  output logic                 done_valid,
  output logic [2:0]           done_slot,
  output logic                 done_set
);

  logic [MERGE_ENTRIES-1:0]                 entry_head;
  logic [MERGE_ENTRIES-1:0][OUT_BITS-1:0]   entry_data;
  logic [MERGE_ENTRIES-1:0]                 entry_load;
  logic [MERGE_ENTRIES-1:0]                 entry_clk;
  logic [1:0]                               write_q;
  logic [MERGE_ENTRIES-1:0]                 read_q;
  logic [2:0]                               used_q;
  logic                                     pop;
  logic                                     upd_ready_q;

  assign pop = (used_q != 3'd0) & out_accept;

  // buffer, written straight from the partition outputs
  for (genvar i = 0; i < MERGE_ENTRIES; i++) begin : gen_entry
    assign entry_load[i] = upd_valid & (write_q == 2'(i));

    clock_gate u_entry_clock_gate (
      .clk     (clk),
      .enable  (entry_load[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk[i])
    );

    logic                 head_q;
    logic [OUT_BITS-1:0]  data_q;

    always_ff @(posedge entry_clk[i]) begin
      head_q <= upd_head;
      data_q <= upd_data;
    end

    assign entry_head[i] = head_q;
    assign entry_data[i] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 2'd0;
      read_q <= MERGE_ENTRIES'(1);
      used_q <= 3'd0;
      upd_ready_q <= 1'b0;
    end else begin
      if (upd_valid) begin
        write_q <= write_q + 2'd1;
      end
      if (pop) begin
        read_q <= {read_q[MERGE_ENTRIES-2:0], read_q[MERGE_ENTRIES-1]};
      end
      used_q <= used_q + 3'(upd_valid) - 3'(pop);
      upd_ready_q <= pop;
    end
  end

  assign upd_ready = upd_ready_q;
  assign out_valid = used_q != 3'd0;
  // read through a one-hot pointer
  always_comb begin
    out_head = 1'b0;
    out_data = '0;
    for (int i = 0; i < MERGE_ENTRIES; i++) begin
      out_head = out_head | (entry_head[i] & read_q[i]);
      out_data = out_data | (entry_data[i] & {OUT_BITS{read_q[i]}});
    end
  end

  // return the slot when the last data beat of its row leaves
  logic [4:0]  beat_q;
  logic [2:0]  row_slot_q;
  logic        row_set_q;
  logic        done_valid_q;
  logic [2:0]  done_slot_q;
  logic        done_set_q;
  logic        last_beat;

  assign last_beat = pop & !out_head & (beat_q == 5'(DATA_BEATS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q <= 5'd0;
      done_valid_q <= 1'b0;
    end else begin
      if (pop & out_head) begin
        beat_q <= 5'd0;
      end else if (pop) begin
        beat_q <= beat_q + 5'd1;
      end
      done_valid_q <= last_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (pop & out_head) begin
      row_slot_q <= out_data[OH_SLOT +: 3];
      row_set_q <= out_data[OH_SET];
    end
    if (last_beat) begin
      done_slot_q <= row_slot_q;
      done_set_q <= row_set_q;
    end
  end

  assign done_valid = done_valid_q;
  assign done_slot = done_slot_q;
  assign done_set = done_set_q;

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!upd_valid | (used_q != 3'(MERGE_ENTRIES)));
      assert (used_q <= 3'(MERGE_ENTRIES));
    end
  end

endmodule
