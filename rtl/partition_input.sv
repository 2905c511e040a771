// Partition input buffer

module partition_input
  import row_updater_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic row_valid,
  input  logic row_head,
  input  logic [IN_BITS-1:0] row_data,
  output logic row_ready,

  output logic head_valid,
  output logic [IN_BITS-1:0] head_beat,
  input  logic head_take,

  output logic data_valid,
  output logic [IN_BITS-1:0] data_beat,
  input  logic data_take
);

  logic in_valid_q;
  logic in_head_q;
  logic [IN_BITS-1:0] in_data_q;
  logic data_write;
  logic head_write;
  logic data_bypass;
  logic head_bypass;
  logic head_store;
  logic data_pop;
  logic [1:0] data_count_q;
  logic [1:0] data_count_next;
  logic first_load;
  logic second_load;
  logic first_clock;
  logic second_clock;
  logic [IN_BITS-1:0] first_q;
  logic [IN_BITS-1:0] second_q;
  logic head_clock;
  logic head_valid_q;
  logic [IN_BITS-1:0] head_entry_q;
  logic row_ready_q;

  // register the row port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= row_valid;
    end
    in_head_q <= row_head;
    in_data_q <= row_data;
  end

  assign data_write = in_valid_q & !in_head_q;
  assign head_write = in_valid_q & in_head_q;

  // Let ingest take a beat straight from the input register when nothing waits ahead of
  // it. This keeps the credit loop through the spine at four cycles, which two data
  // credits need at two lanes.
  assign data_bypass = data_take & (data_count_q == 2'd0);
  assign head_bypass = head_take & !head_valid_q;
  assign head_store = head_write & !head_bypass;
  assign data_pop = data_take & !data_bypass;
  assign data_count_next = data_count_q + 2'(data_write & !data_bypass) - 2'(data_pop);

  // keep the oldest waiting data beat in a fixed register
  assign first_load = ((data_count_q == 2'd0) & data_write & !data_bypass)
                    | ((data_count_q == 2'd1) & data_pop & data_write)
                    | ((data_count_q == 2'd2) & data_pop);
  assign second_load = (data_count_q == 2'd1) & data_write & !data_pop;

  clock_gate u_first_gate (
    .clk(clk),
    .enable(first_load),
    .scan_en(scan_en),
    .gclk(first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_q <= (data_count_q == 2'd2) ? second_q : in_data_q;
  end

  clock_gate u_second_gate (
    .clk(clk),
    .enable(second_load),
    .scan_en(scan_en),
    .gclk(second_clock)
  );

  always_ff @(posedge second_clock) begin
    second_q <= in_data_q;
  end

  // store the header or configuration beat
  clock_gate u_head_gate (
    .clk(clk),
    .enable(head_store),
    .scan_en(scan_en),
    .gclk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_entry_q <= in_data_q;
  end

  // track occupancy and return one credit per beat taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_count_q <= 2'd0;
      head_valid_q <= 1'b0;
      row_ready_q <= 1'b0;
    end else begin
      data_count_q <= data_count_next;
      if (head_store) begin
        head_valid_q <= 1'b1;
      end else if (head_take) begin
        head_valid_q <= 1'b0;
      end
      row_ready_q <= head_take | data_take;
    end
  end

  assign row_ready = row_ready_q;
  assign head_valid = head_valid_q | head_write;
  assign head_beat = head_valid_q ? head_entry_q : in_data_q;
  assign data_valid = (data_count_q != 2'd0) | data_write;
  assign data_beat = (data_count_q != 2'd0) ? first_q : in_data_q;

  // the sender keeps to its credits, and beats leave one at a time
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!data_write | (data_count_q < 2'(ROW_DATA_CREDITS)));
      assert (!head_write | !head_valid_q);
      assert (!(head_take & data_take));
      assert (!data_take | data_valid);
      assert (!head_take | head_valid);
    end
  end

endmodule
