// Configuration transfer from fabric to core

module config_crossing
  import row_updater_pkg::*;
(
  input  logic         scan_en,

  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  config_set_t  software,
  input  logic         copy,
  input  logic         copy_flush,
  output logic         transfer_active,
  output logic         busy,
  output logic         holding_valid,
  output logic         core_ready,

  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         channels_ready,
  output logic         config_valid,
  output logic         current_set,
  output config_set_t  current
);

  typedef enum logic [1:0] {
    WAIT_ACK_LOW = 2'd0,
    IDLE         = 2'd1,
    REQUEST      = 2'd2
  } send_state_t;

  logic         request_q;
  logic         acknowledge_q;
  logic         core_ready_q;
  logic         request_core;
  logic         acknowledge_fabric;
  logic         core_ready_fabric;

  // holding set, not reset
  config_set_t  holding_q;
  logic         holding_clk;

  clock_gate u_holding_clock_gate (
    .clk     (fabric_clk),
    .enable  (copy),
    .scan_en (scan_en),
    .gclk    (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding_q <= software;
    holding_q.flush <= copy_flush;
  end

  // fabric side synchronizers
  sync_2ff u_sync_core_ready (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (core_ready_q),
    .q     (core_ready_fabric)
  );

  sync_2ff u_sync_config_acknowledge (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (acknowledge_q),
    .q     (acknowledge_fabric)
  );

  // sender: start from the wait for a low acknowledge, resend after a core reset
  send_state_t  state_q;
  logic         holding_valid_q;
  logic         send_pending_q;
  logic         core_ready_seen_q;
  logic         start;
  logic         drop;

  assign start = (state_q == IDLE) & send_pending_q & core_ready_fabric & !copy;
  assign drop = (state_q == REQUEST) & !core_ready_fabric;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      state_q <= WAIT_ACK_LOW;
      request_q <= 1'b0;
      holding_valid_q <= 1'b0;
      send_pending_q <= 1'b0;
      core_ready_seen_q <= 1'b0;
    end else begin
      core_ready_seen_q <= core_ready_fabric;

      if (copy) begin
        holding_valid_q <= 1'b1;
      end

      if (copy) begin
        send_pending_q <= 1'b1;
      end else if (start) begin
        send_pending_q <= 1'b0;
      end else if (holding_valid_q & (drop | (core_ready_fabric & !core_ready_seen_q))) begin
        send_pending_q <= 1'b1;
      end

      case (state_q)
        WAIT_ACK_LOW: begin
          if (!acknowledge_fabric) begin
            state_q <= IDLE;
          end
        end
        IDLE: begin
          if (start) begin
            request_q <= 1'b1;
            state_q <= REQUEST;
          end
        end
        REQUEST: begin
          if (drop | acknowledge_fabric) begin
            request_q <= 1'b0;
            state_q <= WAIT_ACK_LOW;
          end
        end
        default: begin
          request_q <= 1'b0;
          state_q <= WAIT_ACK_LOW;
        end
      endcase
    end
  end

  assign transfer_active = state_q != IDLE;
  assign busy = transfer_active | send_pending_q;
  assign holding_valid = holding_valid_q;
  assign core_ready = core_ready_fabric;

  // core side synchronizer
  sync_2ff u_sync_config_request (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request_q),
    .q     (request_core)
  );

  // core-ready level, held low for a while after reset so that the fabric side sees every reset
  logic [3:0] ready_delay_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ready_delay_q <= 4'd0;
      core_ready_q <= 1'b0;
    end else begin
      if (ready_delay_q != 4'(CORE_READY_DELAY)) begin
        ready_delay_q <= ready_delay_q + 4'd1;
      end
      core_ready_q <= ready_delay_q == 4'(CORE_READY_DELAY);
    end
  end

  // receiver: capture once every channel has sent the previous configuration beat
  logic         capture;
  logic         current_set_q;
  logic         config_valid_q;

  assign capture = request_core & !acknowledge_q & channels_ready & core_ready_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acknowledge_q <= 1'b0;
      current_set_q <= 1'b0;
      config_valid_q <= 1'b0;
    end else begin
      acknowledge_q <= request_core & (acknowledge_q | capture);
      if (capture) begin
        current_set_q <= !current_set_q;
        config_valid_q <= 1'b1;
      end
    end
  end

  // two core sets, loaded from the holding set while it is stable
  config_set_t  set0_q;
  config_set_t  set1_q;
  logic         set0_clk;
  logic         set1_clk;

  clock_gate u_set0_clock_gate (
    .clk     (core_clk),
    .enable  (capture & current_set_q),
    .scan_en (scan_en),
    .gclk    (set0_clk)
  );

  clock_gate u_set1_clock_gate (
    .clk     (core_clk),
    .enable  (capture & !current_set_q),
    .scan_en (scan_en),
    .gclk    (set1_clk)
  );

  always_ff @(posedge set0_clk) begin
    set0_q <= holding_q;
  end

  always_ff @(posedge set1_clk) begin
    set1_q <= holding_q;
  end

  assign config_valid = config_valid_q;
  assign current_set = current_set_q;
  assign current = current_set_q ? set1_q : set0_q;

endmodule
