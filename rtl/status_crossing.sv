// Status transfer from core to fabric

module status_crossing
  import row_updater_pkg::*;
(
  input  logic                       scan_en,

  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic [CHANNELS-1:0][31:0]  core_rows,
  input  logic [CHANNELS-1:0][31:0]  core_hits,
  input  logic                       core_config_valid,

  input  logic                       fabric_clk,
  input  logic                       fabric_rst_n,
  output logic                       status_valid,
  output logic [CHANNELS-1:0][31:0]  rows,
  output logic [CHANNELS-1:0][31:0]  hits,
  output logic                       config_valid
);

  localparam int SNAPSHOT_BITS = 2 * CHANNELS * 32 + 1;

  typedef enum logic [1:0] {
    WAIT_ACK_LOW = 2'd0,
    LOAD         = 2'd1,
    REQUEST      = 2'd2
  } send_state_t;

  logic                      request_q;
  logic                      acknowledge_q;
  logic                      request_fabric;
  logic                      acknowledge_core;

  // core side: take a snapshot, then request
  sync_2ff u_sync_status_acknowledge (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (acknowledge_q),
    .q     (acknowledge_core)
  );

  send_state_t               state_q;
  logic [SNAPSHOT_BITS-1:0]  snapshot_q;
  logic                      snapshot_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state_q <= WAIT_ACK_LOW;
      request_q <= 1'b0;
    end else begin
      case (state_q)
        WAIT_ACK_LOW: begin
          if (!acknowledge_core) begin
            state_q <= LOAD;
          end
        end
        LOAD: begin
          request_q <= 1'b1;
          state_q <= REQUEST;
        end
        REQUEST: begin
          if (acknowledge_core) begin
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

  clock_gate u_snapshot_clock_gate (
    .clk     (core_clk),
    .enable  (state_q == LOAD),
    .scan_en (scan_en),
    .gclk    (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_q <= {core_config_valid, core_hits, core_rows};
  end

  // fabric side: answer a request, also one already high after reset
  sync_2ff u_sync_status_request (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (request_q),
    .q     (request_fabric)
  );

  logic                      capture;
  logic                      status_valid_q;
  logic [SNAPSHOT_BITS-1:0]  status_q;
  logic                      status_clk;

  assign capture = request_fabric & !acknowledge_q;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      acknowledge_q <= 1'b0;
      status_valid_q <= 1'b0;
    end else begin
      acknowledge_q <= request_fabric;
      if (capture) begin
        status_valid_q <= 1'b1;
      end
    end
  end

  clock_gate u_status_clock_gate (
    .clk     (fabric_clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_q <= snapshot_q;
  end

  assign status_valid = status_valid_q;
  assign rows = status_q[0 +: CHANNELS * 32];
  assign hits = status_q[CHANNELS * 32 +: CHANNELS * 32];
  assign config_valid = status_q[SNAPSHOT_BITS - 1];

endmodule
