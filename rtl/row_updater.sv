// Row updater top level

module row_updater
  import row_updater_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  input  logic                 rin0_valid,
  input  logic                 rin0_head,
  input  logic [IN_BITS-1:0]   rin0_data,
  output logic                 rin0_ready,

  input  logic                 rin1_valid,
  input  logic                 rin1_head,
  input  logic [IN_BITS-1:0]   rin1_data,
  output logic                 rin1_ready,

  input  logic                 rin2_valid,
  input  logic                 rin2_head,
  input  logic [IN_BITS-1:0]   rin2_data,
  output logic                 rin2_ready,

  input  logic                 rin3_valid,
  input  logic                 rin3_head,
  input  logic [IN_BITS-1:0]   rin3_data,
  output logic                 rin3_ready,

  output logic                 rout0_valid,
  output logic                 rout0_head,
  output logic [OUT_BITS-1:0]  rout0_data,
  input  logic                 rout0_ready,

  output logic                 rout1_valid,
  output logic                 rout1_head,
  output logic [OUT_BITS-1:0]  rout1_data,
  input  logic                 rout1_ready,

  output logic                 rout2_valid,
  output logic                 rout2_head,
  output logic [OUT_BITS-1:0]  rout2_data,
  input  logic                 rout2_ready,

  output logic                 rout3_valid,
  output logic                 rout3_head,
  output logic [OUT_BITS-1:0]  rout3_data,
  input  logic                 rout3_ready,

  input  logic                 fabric_clk,
  input  logic                 fabric_rst_n,
  input  logic                 ahb_hsel,
  input  logic [11:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,
  output logic [31:0]          ahb_hrdata,

  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [11:0]          scan_in,
  output logic [11:0]          scan_out
);

  // resets
  logic core_reset_n;
  logic fabric_reset_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fabric_reset_n)
  );

  // drive each partition reset from a register at the spine edge
  logic [CHANNELS-1:0] partition_reset_n_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      partition_reset_n_q <= '0;
    end else begin
      partition_reset_n_q <= '1;
    end
  end

  // spine wiring per channel
  logic [CHANNELS-1:0]                beat_valid;
  logic [CHANNELS-1:0]                beat_head;
  logic [CHANNELS-1:0][IN_BITS-1:0]   beat_data;
  logic [CHANNELS-1:0]                beat_pop;
  logic [CHANNELS-1:0]                send_data;
  logic [CHANNELS-1:0]                send_head;
  logic [CHANNELS-1:0]                head_credit;
  logic [CHANNELS-1:0]                pending;
  logic [CHANNELS-1:0]                row_valid;
  logic [CHANNELS-1:0]                row_head;
  logic [CHANNELS-1:0][IN_BITS-1:0]   row_data;
  logic [CHANNELS-1:0]                row_ready;
  logic [CHANNELS-1:0]                upd_valid;
  logic [CHANNELS-1:0]                upd_head;
  logic [CHANNELS-1:0][OUT_BITS-1:0]  upd_data;
  logic [CHANNELS-1:0]                upd_ready;
  logic [CHANNELS-1:0]                merge_valid;
  logic [CHANNELS-1:0]                merge_head;
  logic [CHANNELS-1:0][OUT_BITS-1:0]  merge_data;
  logic [CHANNELS-1:0]                merge_accept;
  logic [CHANNELS-1:0]                done_valid;
  logic [CHANNELS-1:0][2:0]           done_slot;
  logic [CHANNELS-1:0]                done_set;
  logic [CHANNELS-1:0][31:0]          core_rows;
  logic [CHANNELS-1:0][31:0]          core_hits;

  // core configuration
  logic         config_valid;
  logic         current_set;
  config_set_t  current;

  // channel 0
  south_input u_south_input_0 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .config_valid (config_valid),
    .rin_valid    (rin0_valid),
    .rin_head     (rin0_head),
    .rin_data     (rin0_data),
    .rin_ready    (rin0_ready),
    .beat_valid   (beat_valid[0]),
    .beat_head    (beat_head[0]),
    .beat_data    (beat_data[0]),
    .beat_pop     (beat_pop[0]),
    .send_data    (send_data[0]),
    .send_head    (send_head[0]),
    .row_ready    (row_ready[0]),
    .head_credit  (head_credit[0])
  );

  dispatcher u_dispatcher_0 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid[0]),
    .beat_head    (beat_head[0]),
    .beat_data    (beat_data[0]),
    .beat_pop     (beat_pop[0]),
    .head_credit  (head_credit[0]),
    .send_data    (send_data[0]),
    .send_head    (send_head[0]),
    .config_valid (config_valid),
    .current_set  (current_set),
    .current      (current),
    .pending      (pending[0]),
    .row_valid    (row_valid[0]),
    .row_head     (row_head[0]),
    .row_data     (row_data[0]),
    .done_valid   (done_valid[0]),
    .done_slot    (done_slot[0]),
    .done_set     (done_set[0]),
    .rows         (core_rows[0]),
    .hits         (core_hits[0])
  );

  update_partition u_partition_0 (
    .clk       (core_clk),
    .rst_n     (partition_reset_n_q[0]),
    .row_valid (row_valid[0]),
    .row_head  (row_head[0]),
    .row_data  (row_data[0]),
    .row_ready (row_ready[0]),
    .upd_valid (upd_valid[0]),
    .upd_head  (upd_head[0]),
    .upd_data  (upd_data[0]),
    .upd_ready (upd_ready[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[2 * 0 +: 2]),
    .scan_out  (scan_out[2 * 0 +: 2])
  );

  merge u_merge_0 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .upd_valid  (upd_valid[0]),
    .upd_head   (upd_head[0]),
    .upd_data   (upd_data[0]),
    .upd_ready  (upd_ready[0]),
    .out_valid  (merge_valid[0]),
    .out_head   (merge_head[0]),
    .out_data   (merge_data[0]),
    .out_accept (merge_accept[0]),
    .done_valid (done_valid[0]),
    .done_slot  (done_slot[0]),
    .done_set   (done_set[0])
  );

  north_output u_north_output_0 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .in_valid   (merge_valid[0]),
    .in_head    (merge_head[0]),
    .in_data    (merge_data[0]),
    .in_accept  (merge_accept[0]),
    .rout_valid (rout0_valid),
    .rout_head  (rout0_head),
    .rout_data  (rout0_data),
    .rout_ready (rout0_ready)
  );

  // channel 1
  south_input u_south_input_1 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .config_valid (config_valid),
    .rin_valid    (rin1_valid),
    .rin_head     (rin1_head),
    .rin_data     (rin1_data),
    .rin_ready    (rin1_ready),
    .beat_valid   (beat_valid[1]),
    .beat_head    (beat_head[1]),
    .beat_data    (beat_data[1]),
    .beat_pop     (beat_pop[1]),
    .send_data    (send_data[1]),
    .send_head    (send_head[1]),
    .row_ready    (row_ready[1]),
    .head_credit  (head_credit[1])
  );

  dispatcher u_dispatcher_1 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid[1]),
    .beat_head    (beat_head[1]),
    .beat_data    (beat_data[1]),
    .beat_pop     (beat_pop[1]),
    .head_credit  (head_credit[1]),
    .send_data    (send_data[1]),
    .send_head    (send_head[1]),
    .config_valid (config_valid),
    .current_set  (current_set),
    .current      (current),
    .pending      (pending[1]),
    .row_valid    (row_valid[1]),
    .row_head     (row_head[1]),
    .row_data     (row_data[1]),
    .done_valid   (done_valid[1]),
    .done_slot    (done_slot[1]),
    .done_set     (done_set[1]),
    .rows         (core_rows[1]),
    .hits         (core_hits[1])
  );

  update_partition u_partition_1 (
    .clk       (core_clk),
    .rst_n     (partition_reset_n_q[1]),
    .row_valid (row_valid[1]),
    .row_head  (row_head[1]),
    .row_data  (row_data[1]),
    .row_ready (row_ready[1]),
    .upd_valid (upd_valid[1]),
    .upd_head  (upd_head[1]),
    .upd_data  (upd_data[1]),
    .upd_ready (upd_ready[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[2 * 1 +: 2]),
    .scan_out  (scan_out[2 * 1 +: 2])
  );

  merge u_merge_1 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .upd_valid  (upd_valid[1]),
    .upd_head   (upd_head[1]),
    .upd_data   (upd_data[1]),
    .upd_ready  (upd_ready[1]),
    .out_valid  (merge_valid[1]),
    .out_head   (merge_head[1]),
    .out_data   (merge_data[1]),
    .out_accept (merge_accept[1]),
    .done_valid (done_valid[1]),
    .done_slot  (done_slot[1]),
    .done_set   (done_set[1])
  );

  north_output u_north_output_1 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .in_valid   (merge_valid[1]),
    .in_head    (merge_head[1]),
    .in_data    (merge_data[1]),
    .in_accept  (merge_accept[1]),
    .rout_valid (rout1_valid),
    .rout_head  (rout1_head),
    .rout_data  (rout1_data),
    .rout_ready (rout1_ready)
  );

  // channel 2
  south_input u_south_input_2 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .config_valid (config_valid),
    .rin_valid    (rin2_valid),
    .rin_head     (rin2_head),
    .rin_data     (rin2_data),
    .rin_ready    (rin2_ready),
    .beat_valid   (beat_valid[2]),
    .beat_head    (beat_head[2]),
    .beat_data    (beat_data[2]),
    .beat_pop     (beat_pop[2]),
    .send_data    (send_data[2]),
    .send_head    (send_head[2]),
    .row_ready    (row_ready[2]),
    .head_credit  (head_credit[2])
  );

  dispatcher u_dispatcher_2 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid[2]),
    .beat_head    (beat_head[2]),
    .beat_data    (beat_data[2]),
    .beat_pop     (beat_pop[2]),
    .head_credit  (head_credit[2]),
    .send_data    (send_data[2]),
    .send_head    (send_head[2]),
    .config_valid (config_valid),
    .current_set  (current_set),
    .current      (current),
    .pending      (pending[2]),
    .row_valid    (row_valid[2]),
    .row_head     (row_head[2]),
    .row_data     (row_data[2]),
    .done_valid   (done_valid[2]),
    .done_slot    (done_slot[2]),
    .done_set     (done_set[2]),
    .rows         (core_rows[2]),
    .hits         (core_hits[2])
  );

  update_partition u_partition_2 (
    .clk       (core_clk),
    .rst_n     (partition_reset_n_q[2]),
    .row_valid (row_valid[2]),
    .row_head  (row_head[2]),
    .row_data  (row_data[2]),
    .row_ready (row_ready[2]),
    .upd_valid (upd_valid[2]),
    .upd_head  (upd_head[2]),
    .upd_data  (upd_data[2]),
    .upd_ready (upd_ready[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[2 * 2 +: 2]),
    .scan_out  (scan_out[2 * 2 +: 2])
  );

  merge u_merge_2 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .upd_valid  (upd_valid[2]),
    .upd_head   (upd_head[2]),
    .upd_data   (upd_data[2]),
    .upd_ready  (upd_ready[2]),
    .out_valid  (merge_valid[2]),
    .out_head   (merge_head[2]),
    .out_data   (merge_data[2]),
    .out_accept (merge_accept[2]),
    .done_valid (done_valid[2]),
    .done_slot  (done_slot[2]),
    .done_set   (done_set[2])
  );

  north_output u_north_output_2 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .in_valid   (merge_valid[2]),
    .in_head    (merge_head[2]),
    .in_data    (merge_data[2]),
    .in_accept  (merge_accept[2]),
    .rout_valid (rout2_valid),
    .rout_head  (rout2_head),
    .rout_data  (rout2_data),
    .rout_ready (rout2_ready)
  );

  // channel 3
  south_input u_south_input_3 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .config_valid (config_valid),
    .rin_valid    (rin3_valid),
    .rin_head     (rin3_head),
    .rin_data     (rin3_data),
    .rin_ready    (rin3_ready),
    .beat_valid   (beat_valid[3]),
    .beat_head    (beat_head[3]),
    .beat_data    (beat_data[3]),
    .beat_pop     (beat_pop[3]),
    .send_data    (send_data[3]),
    .send_head    (send_head[3]),
    .row_ready    (row_ready[3]),
    .head_credit  (head_credit[3])
  );

  dispatcher u_dispatcher_3 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid[3]),
    .beat_head    (beat_head[3]),
    .beat_data    (beat_data[3]),
    .beat_pop     (beat_pop[3]),
    .head_credit  (head_credit[3]),
    .send_data    (send_data[3]),
    .send_head    (send_head[3]),
    .config_valid (config_valid),
    .current_set  (current_set),
    .current      (current),
    .pending      (pending[3]),
    .row_valid    (row_valid[3]),
    .row_head     (row_head[3]),
    .row_data     (row_data[3]),
    .done_valid   (done_valid[3]),
    .done_slot    (done_slot[3]),
    .done_set     (done_set[3]),
    .rows         (core_rows[3]),
    .hits         (core_hits[3])
  );

  update_partition u_partition_3 (
    .clk       (core_clk),
    .rst_n     (partition_reset_n_q[3]),
    .row_valid (row_valid[3]),
    .row_head  (row_head[3]),
    .row_data  (row_data[3]),
    .row_ready (row_ready[3]),
    .upd_valid (upd_valid[3]),
    .upd_head  (upd_head[3]),
    .upd_data  (upd_data[3]),
    .upd_ready (upd_ready[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[2 * 3 +: 2]),
    .scan_out  (scan_out[2 * 3 +: 2])
  );

  merge u_merge_3 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .upd_valid  (upd_valid[3]),
    .upd_head   (upd_head[3]),
    .upd_data   (upd_data[3]),
    .upd_ready  (upd_ready[3]),
    .out_valid  (merge_valid[3]),
    .out_head   (merge_head[3]),
    .out_data   (merge_data[3]),
    .out_accept (merge_accept[3]),
    .done_valid (done_valid[3]),
    .done_slot  (done_slot[3]),
    .done_set   (done_set[3])
  );

  north_output u_north_output_3 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .in_valid   (merge_valid[3]),
    .in_head    (merge_head[3]),
    .in_data    (merge_data[3]),
    .in_accept  (merge_accept[3]),
    .rout_valid (rout3_valid),
    .rout_head  (rout3_head),
    .rout_data  (rout3_data),
    .rout_ready (rout3_ready)
  );


  // register slave and crossings
  config_set_t                software;
  logic                       commit;
  logic                       commit_flush;
  logic                       transfer_active;
  logic                       config_busy;
  logic                       holding_valid;
  logic                       core_ready;
  logic                       status_valid;
  logic                       status_config_valid;
  logic [CHANNELS-1:0][31:0]  status_rows;
  logic [CHANNELS-1:0][31:0]  status_hits;

  ahb_slave u_ahb_slave (
    .clk             (fabric_clk),
    .rst_n           (fabric_reset_n),
    .scan_en         (scan_en),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .software        (software),
    .commit          (commit),
    .commit_flush    (commit_flush),
    .transfer_active (transfer_active),
    .busy            (config_busy),
    .holding_valid   (holding_valid),
    .core_ready      (core_ready),
    .status_valid    (status_valid),
    .config_valid    (status_config_valid),
    .rows            (status_rows),
    .hits            (status_hits)
  );

  config_crossing u_config_crossing (
    .scan_en         (scan_en),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_reset_n),
    .software        (software),
    .copy            (commit),
    .copy_flush      (commit_flush),
    .transfer_active (transfer_active),
    .busy            (config_busy),
    .holding_valid   (holding_valid),
    .core_ready      (core_ready),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .channels_ready  (pending == '0),
    .config_valid    (config_valid),
    .current_set     (current_set),
    .current         (current)
  );

  status_crossing u_status_crossing (
    .scan_en           (scan_en),
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .core_rows         (core_rows),
    .core_hits         (core_hits),
    .core_config_valid (config_valid),
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_reset_n),
    .status_valid      (status_valid),
    .rows              (status_rows),
    .hits              (status_hits),
    .config_valid      (status_config_valid)
  );

  // the top's own chains are stitched by the flow
  assign scan_out[11:8] = '0;

endmodule
