// Dispatcher config_valid miter

// The configuration crossing drives two dispatchers. The reference takes config_valid as the
// top does, the mutant has it tied high. Every other input is shared and free, including
// channels_ready, so the crossing may capture at any time.
module config_valid_miter
  import row_updater_pkg::*;
(
  input  logic                scan_en,

  input  logic                fabric_clk,
  input  logic                fabric_rst_n,
  input  config_set_t         software,
  input  logic                copy,
  input  logic                copy_flush,

  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                channels_ready,

  input  logic                beat_valid,
  input  logic                beat_head,
  input  logic [IN_BITS-1:0]  beat_data,
  input  logic                head_credit,
  input  logic                done_valid,
  input  logic [2:0]          done_slot,
  input  logic                done_set
);

  logic         config_valid;
  logic         current_set;
  config_set_t  current;
  logic         transfer_active;
  logic         busy;
  logic         holding_valid;
  logic         core_ready;

  config_crossing u_config_crossing (
    .scan_en         (scan_en),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .software        (software),
    .copy            (copy),
    .copy_flush      (copy_flush),
    .transfer_active (transfer_active),
    .busy            (busy),
    .holding_valid   (holding_valid),
    .core_ready      (core_ready),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .channels_ready  (channels_ready),
    .config_valid    (config_valid),
    .current_set     (current_set),
    .current         (current)
  );

  // force the mutant's pins
  logic mutant_config_valid;
  logic mutant_current_set;

`ifdef BAD_INPUT
  // current_set stuck at 0 differs after the first capture, so this must fail
  assign mutant_config_valid = config_valid;
  assign mutant_current_set = 1'b0;
`else
  assign mutant_config_valid = 1'b1;
  assign mutant_current_set = current_set;
`endif

  // reference and mutant dispatchers
  logic [1:0]                beat_pop;
  logic [1:0]                send_data;
  logic [1:0]                send_head;
  logic [1:0]                pending;
  logic [1:0]                row_valid;
  logic [1:0]                row_head;
  logic [1:0][IN_BITS-1:0]   row_data;
  logic [1:0][31:0]          rows;
  logic [1:0][31:0]          hits;

  dispatcher u_reference (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_head    (beat_head),
    .beat_data    (beat_data),
    .beat_pop     (beat_pop[0]),
    .head_credit  (head_credit),
    .send_data    (send_data[0]),
    .send_head    (send_head[0]),
    .config_valid (config_valid),
    .current_set  (current_set),
    .current      (current),
    .pending      (pending[0]),
    .row_valid    (row_valid[0]),
    .row_head     (row_head[0]),
    .row_data     (row_data[0]),
    .done_valid   (done_valid),
    .done_slot    (done_slot),
    .done_set     (done_set),
    .rows         (rows[0]),
    .hits         (hits[0])
  );

  dispatcher u_mutant (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_head    (beat_head),
    .beat_data    (beat_data),
    .beat_pop     (beat_pop[1]),
    .head_credit  (head_credit),
    .send_data    (send_data[1]),
    .send_head    (send_head[1]),
    .config_valid (mutant_config_valid),
    .current_set  (mutant_current_set),
    .current      (current),
    .pending      (pending[1]),
    .row_valid    (row_valid[1]),
    .row_head     (row_head[1]),
    .row_data     (row_data[1]),
    .done_valid   (done_valid),
    .done_slot    (done_slot),
    .done_set     (done_set),
    .rows         (rows[1]),
    .hits         (hits[1])
  );

  // compare every output in every step
  always_comb begin
    assert (beat_pop[0] == beat_pop[1]);
    assert (send_data[0] == send_data[1]);
    assert (send_head[0] == send_head[1]);
    assert (pending[0] == pending[1]);
    assert (row_valid[0] == row_valid[1]);
    assert (row_head[0] == row_head[1]);
    assert (row_data[0] == row_data[1]);
    assert (rows[0] == rows[1]);
    assert (hits[0] == hits[1]);
  end

endmodule
