// Dispatcher of one channel

module dispatcher
  import row_updater_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                beat_valid,
  input  logic                beat_head,
  input  logic [IN_BITS-1:0]  beat_data,
  output logic                beat_pop,

  input  logic                head_credit,
  output logic                send_data,
  output logic                send_head,

  input  logic                config_valid,
  input  logic                current_set,
  input  config_set_t         current,
  output logic                pending,

  output logic                row_valid,
  output logic                row_head,
  output logic [IN_BITS-1:0]  row_data,

  input  logic                done_valid,
  input  logic [2:0]          done_slot,
  input  logic                done_set,

  output logic [31:0]         rows,
  output logic [31:0]         hits
);

  logic [5:0]                     beats_left_q;
  logic [1:0]                     hold_q;
  logic                           channel_set_q;
  logic [1:0][COUNT_BITS-1:0]     set_count_q;
  logic                           config_flush_q;
  logic                           row_valid_q;
  logic                           row_head_q;
  logic [IN_BITS-1:0]             row_data_q;
  logic                           in_row;
  logic                           table_idle;
  logic                           hit;
  logic [2:0]                     hit_slot;
  logic                           victim_valid;
  logic [2:0]                     victim_slot;
  logic                           config_select;
  logic                           send_config;
  logic                           send_header;
  logic                           send_beat;
  logic                           load;
  logic [3:0]                     header_table;
  logic [IN_BITS-1:0]             header;
  logic [IN_BITS-1:0]             config_beat;
  logic                           row_clk;
  logic [TABLES-1:0][31:0]        rates;
  logic [TABLES-1:0]              adam;

  assign in_row = beats_left_q != 6'd0;
  assign header_table = beat_data[IH_TABLE +: 4];

  // channel is behind the core set after a capture
  assign pending = config_valid & (channel_set_q != current_set);
  assign config_select = pending & !in_row;

  // the overwritten partition set must be free, and for a flush every slot
  assign send_config = config_select & head_credit & (hold_q == 2'd0) & (set_count_q[current_set] == '0) & (!current.flush | table_idle);

  // a miss waits for a qualifying entry
  assign send_header = beat_valid & beat_head & !in_row & !pending & head_credit & (hold_q == 2'd0) & (hit | victim_valid);
  // a data beat holds its credit from the south input register on
  assign send_beat = beat_valid & !beat_head & in_row;

  assign beat_pop = send_header | send_beat;
  assign send_head = send_header | send_config;
  assign send_data = send_beat;
  assign load = send_header | send_beat | send_config;

  // compare in the cycle the header waits in the south register
  row_table u_row_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .lookup_table  (header_table),
    .lookup_row_id (beat_data[IH_ROW_ID +: 32]),
    .hit           (hit),
    .hit_slot      (hit_slot),
    .victim_valid  (victim_valid),
    .victim_slot   (victim_slot),
    .update_valid  (row_valid_q & row_head_q & !row_data_q[PH_KIND]),
    .update_hit    (row_data_q[PH_HIT]),
    .update_slot   (row_data_q[PH_SLOT +: 3]),
    .update_table  (row_data_q[PH_TABLE +: 4]),
    .update_row_id (row_data_q[PH_ROW_ID +: 32]),
    .flush         (row_valid_q & row_head_q & row_data_q[PH_KIND] & config_flush_q),
    .done_valid    (done_valid),
    .done_slot     (done_slot),
    .idle          (table_idle)
  );

  // rewrite the header
  assign rates = current.rate;
  assign adam = current.adam;

  always_comb begin
    header = '0;
    header[PH_ROW_ID +: 32] = beat_data[IH_ROW_ID +: 32];
    header[PH_STATE +: 32] = beat_data[IH_STATE +: 32];
    header[PH_TAG +: 32] = beat_data[IH_TAG +: 32];
    header[PH_TABLE +: 4] = header_table;
    header[PH_ADAM] = adam[header_table];
    header[PH_HIT] = hit;
    header[PH_SLOT +: 3] = hit ? hit_slot : victim_slot;
    header[PH_SET] = channel_set_q;
    header[PH_RATE +: 32] = rates[header_table];
  end

  // build the configuration beat
  always_comb begin
    config_beat = '0;
    config_beat[PC_BETA1 +: 32] = current.beta1;
    config_beat[PC_BETA2 +: 32] = current.beta2;
    config_beat[PC_BETA1_C +: 32] = current.beta1_c;
    config_beat[PC_BETA2_C +: 32] = current.beta2_c;
    config_beat[PC_EPSILON +: 32] = current.epsilon;
    config_beat[PC_STEP +: 32] = current.step;
    config_beat[PC_BIAS +: 32] = current.bias;
    config_beat[PC_SET] = current_set;
    config_beat[PH_KIND] = 1'b1;
  end

  // dispatcher register, drives the partition ports
  clock_gate u_row_clock_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_head_q <= config_select | beat_head;
    row_data_q <= config_select ? config_beat : (beat_head ? header : beat_data);
    config_flush_q <= current.flush;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid_q <= 1'b0;
    end else begin
      row_valid_q <= load;
    end
  end

  assign row_valid = row_valid_q;
  assign row_head = row_head_q;
  assign row_data = row_data_q;

  // row progress, set switch and the wait for the table update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left_q <= 6'd0;
      hold_q <= 2'd0;
      channel_set_q <= 1'b0;
    end else begin
      if (send_header) begin
        beats_left_q <= 6'(DATA_BEATS);
      end else if (send_beat) begin
        beats_left_q <= beats_left_q - 6'd1;
      end

      if (send_header | send_config) begin
        hold_q <= 2'd2;
      end else if (hold_q != 2'd0) begin
        hold_q <= hold_q - 2'd1;
      end

      if (send_config) begin
        channel_set_q <= current_set;
      end
    end
  end

  // rows in the partition by configuration set
  logic        header_sent;
  logic        header_set;

  assign header_sent = row_valid_q & row_head_q & !row_data_q[PH_KIND];
  assign header_set = row_data_q[PH_SET];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_count_q <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        set_count_q[s] <= set_count_q[s] + COUNT_BITS'(header_sent & (header_set == s[0])) - COUNT_BITS'(done_valid & (done_set == s[0]));
      end
    end
  end

  event_counter u_rows_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (header_sent),
    .count     (rows)
  );

  event_counter u_hits_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (header_sent & row_data_q[PH_HIT]),
    .count     (hits)
  );

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(beat_valid & beat_head & in_row));
      assert (!(beat_valid & !beat_head & !in_row));
      assert (!send_header | (channel_set_q == current_set));
      assert (!send_header | hit | victim_valid);
      assert (!done_valid | (set_count_q[done_set] != '0));
      assert (!header_sent | (set_count_q[header_set] != '1));
    end
  end

endmodule
