// Apply operand reads

module apply_read
  import row_updater_pkg::*;
#(
  parameter int LANES = 1,
  parameter int ROWS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic alloc_valid,
  input  logic ingest_done [ROWS],
  input  logic [2:0] slot [ROWS],

  output logic read_valid,
  output logic [1:0] read_bank,
  output logic [6:0] read_address,
  output logic [2:0] read_slot,
  output logic [5:0] read_word,
  output logic [$clog2(ROWS)-1:0] read_row,
  input  logic return_valid,
  input  logic [63:0] return_weight,
  input  logic [63:0] return_gm,

  output logic word_valid,
  output logic [63:0] word_weight,
  output logic [63:0] word_gm,
  input  logic word_pop
);

  // Hold enough words to cover the three-cycle read and the next row's first beat, so
  // that apply streams without a gap and a row's first word is read before its scale.
  localparam int WORDS = LANES + 2;
  localparam int INDEX_BITS = $clog2(ROWS);
  localparam int WORD_BITS = $clog2(WORDS + 1);

  logic [INDEX_BITS-1:0] row_q;
  logic [INDEX_BITS:0] unread_q;
  logic [5:0] word_q;
  logic [WORD_BITS-1:0] reserved_q;
  logic [WORD_BITS-1:0] count_q;
  logic [1:0] write_q;
  logic [1:0] read_q;
  logic [WORDS-1:0] entry_clock;
  logic [63:0] entry_weight [WORDS];
  logic [63:0] entry_gm [WORDS];
  logic row_read;

  // read the rows in order once ingest has written them
  assign read_valid = (unread_q != '0) & ingest_done[row_q]
                    & ((reserved_q < WORD_BITS'(WORDS)) | word_pop);
  assign read_slot = slot[row_q];
  assign read_word = word_q;
  assign read_row = row_q;
  assign read_bank = read_slot[2:1];
  assign read_address = {read_slot[0], word_q};
  assign row_read = read_valid & (word_q == 6'd63);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_q <= '0;
      unread_q <= '0;
      word_q <= 6'd0;
      reserved_q <= '0;
    end else begin
      unread_q <= unread_q + (INDEX_BITS + 1)'(alloc_valid) - (INDEX_BITS + 1)'(row_read);
      if (read_valid) begin
        word_q <= word_q + 6'd1;
      end
      if (row_read) begin
        row_q <= row_q + INDEX_BITS'(1);
      end
      reserved_q <= reserved_q + WORD_BITS'(read_valid) - WORD_BITS'(word_pop);
    end
  end

  // queue the returned words
  for (genvar i = 0; i < WORDS; i++) begin : g_word
    clock_gate u_word_gate (
      .clk(clk),
      .enable(return_valid & (write_q == 2'(i))),
      .scan_en(scan_en),
      .gclk(entry_clock[i])
    );

    logic [63:0] weight_entry_q;
    logic [63:0] gm_entry_q;

    always_ff @(posedge entry_clock[i]) begin
      weight_entry_q <= return_weight;
      gm_entry_q <= return_gm;
    end

    assign entry_weight[i] = weight_entry_q;
    assign entry_gm[i] = gm_entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 2'd0;
      read_q <= 2'd0;
      count_q <= '0;
    end else begin
      if (return_valid) begin
        write_q <= (write_q == 2'(WORDS - 1)) ? 2'd0 : write_q + 2'd1;
      end
      if (word_pop) begin
        read_q <= (read_q == 2'(WORDS - 1)) ? 2'd0 : read_q + 2'd1;
      end
      count_q <= count_q + WORD_BITS'(return_valid) - WORD_BITS'(word_pop);
    end
  end

  assign word_valid = count_q != '0;
  assign word_weight = entry_weight[read_q];
  assign word_gm = entry_gm[read_q];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!return_valid | (count_q < WORD_BITS'(WORDS)) | word_pop);
      assert (!word_pop | word_valid);
    end
  end

endmodule
