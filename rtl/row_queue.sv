// Row descriptor queue

module row_queue
  import row_updater_pkg::*;
#(
  parameter int ROWS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic alloc_valid,
  input  logic [IN_BITS-1:0] head_beat,
  output logic full,
  output logic [$clog2(ROWS)-1:0] alloc_index,

  input  logic ingest_done_valid,
  input  logic [$clog2(ROWS)-1:0] ingest_done_index,

  input  logic result_valid,
  input  logic [$clog2(ROWS)-1:0] result_index,
  input  logic [31:0] result_state,
  input  logic [31:0] result_scale,

  input  logic retire_valid,
  output logic oldest_valid,
  output logic [$clog2(ROWS)-1:0] oldest_index,
  output logic [2:0] slot_rows [SLOTS],

  output logic [31:0] row_id [ROWS],
  output logic [31:0] state [ROWS],
  output logic [31:0] tag [ROWS],
  output logic [3:0] table_id [ROWS],
  output logic adam [ROWS],
  output logic hit [ROWS],
  output logic [2:0] slot [ROWS],
  output logic set [ROWS],
  output logic [31:0] rate [ROWS],
  output logic [31:0] new_state [ROWS],
  output logic [31:0] scale [ROWS],
  output logic ingest_done [ROWS],
  output logic done [ROWS]
);

  localparam int INDEX_BITS = $clog2(ROWS);

  logic [INDEX_BITS-1:0] alloc_q;
  logic [INDEX_BITS-1:0] retire_q;
  logic [INDEX_BITS:0] count_q;
  logic [ROWS-1:0] entry_clock;
  logic [ROWS-1:0] result_clock;
  logic [2:0] alloc_slot;
  logic [2:0] retire_slot;

  assign full = count_q == (INDEX_BITS + 1)'(ROWS);
  assign alloc_index = alloc_q;
  assign oldest_valid = count_q != '0;
  assign oldest_index = retire_q;

  // keep the descriptor of each row from header to retirement
  for (genvar i = 0; i < ROWS; i++) begin : g_entry
    clock_gate u_entry_gate (
      .clk(clk),
      .enable(alloc_valid & (alloc_q == INDEX_BITS'(i))),
      .scan_en(scan_en),
      .gclk(entry_clock[i])
    );

    logic [31:0] row_id_q;
    logic [31:0] state_q;
    logic [31:0] tag_q;
    logic [3:0] table_q;
    logic adam_q;
    logic hit_q;
    logic [2:0] slot_q;
    logic set_q;
    logic [31:0] rate_q;
    logic [31:0] new_state_q;
    logic [31:0] scale_q;
    logic ingest_done_q;
    logic done_q;

    always_ff @(posedge entry_clock[i]) begin
      row_id_q <= head_beat[PH_ROW_ID +: 32];
      state_q <= head_beat[PH_STATE +: 32];
      tag_q <= head_beat[PH_TAG +: 32];
      table_q <= head_beat[PH_TABLE +: 4];
      adam_q <= head_beat[PH_ADAM];
      hit_q <= head_beat[PH_HIT];
      slot_q <= head_beat[PH_SLOT +: 3];
      set_q <= head_beat[PH_SET];
      rate_q <= head_beat[PH_RATE +: 32];
    end

    assign row_id[i] = row_id_q;
    assign state[i] = state_q;
    assign tag[i] = tag_q;
    assign table_id[i] = table_q;
    assign adam[i] = adam_q;
    assign hit[i] = hit_q;
    assign slot[i] = slot_q;
    assign set[i] = set_q;
    assign rate[i] = rate_q;

    clock_gate u_result_gate (
      .clk(clk),
      .enable(result_valid & (result_index == INDEX_BITS'(i))),
      .scan_en(scan_en),
      .gclk(result_clock[i])
    );

    always_ff @(posedge result_clock[i]) begin
      new_state_q <= result_state;
      scale_q <= result_scale;
    end

    assign new_state[i] = new_state_q;
    assign scale[i] = scale_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ingest_done_q <= 1'b0;
        done_q <= 1'b0;
      end else if (alloc_valid & (alloc_q == INDEX_BITS'(i))) begin
        ingest_done_q <= 1'b0;
        done_q <= 1'b0;
      end else begin
        if (ingest_done_valid & (ingest_done_index == INDEX_BITS'(i))) begin
          ingest_done_q <= 1'b1;
        end
        if (result_valid & (result_index == INDEX_BITS'(i))) begin
          done_q <= 1'b1;
        end
      end
    end

    assign ingest_done[i] = ingest_done_q;
    assign done[i] = done_q;
  end

  // allocate and retire in arrival order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_q <= '0;
      retire_q <= '0;
      count_q <= '0;
    end else begin
      if (alloc_valid) begin
        alloc_q <= alloc_q + INDEX_BITS'(1);
      end
      if (retire_valid) begin
        retire_q <= retire_q + INDEX_BITS'(1);
      end
      count_q <= count_q + (INDEX_BITS + 1)'(alloc_valid) - (INDEX_BITS + 1)'(retire_valid);
    end
  end

  // count the rows of each slot that have not finished write-back
  assign alloc_slot = head_beat[PH_SLOT +: 3];
  assign retire_slot = slot[retire_q];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [2:0] rows_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rows_q <= 3'd0;
      end else begin
        rows_q <= rows_q + 3'(alloc_valid & (alloc_slot == 3'(s))) - 3'(retire_valid & (retire_slot == 3'(s)));
      end
    end

    assign slot_rows[s] = rows_q;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!alloc_valid | !full);
      assert (!retire_valid | oldest_valid);
      assert (!retire_valid | done[retire_q]);
      assert (!result_valid | !done[result_index]);
    end
  end

endmodule
