// Partition output and upd credits

module partition_output
  import row_updater_pkg::*;
#(
  parameter int DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic push_valid,
  input  logic push_head,
  input  logic [OUT_BITS-1:0] push_data,
  input  logic [1:0] reserve,
  output logic [3:0] tokens,

  output logic upd_valid,
  output logic upd_head,
  output logic [OUT_BITS-1:0] upd_data,
  input  logic upd_ready
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int FILL_BITS = $clog2(DEPTH + 1);

  logic upd_ready_q;
  logic [2:0] credits_q;
  logic [3:0] tokens_q;
  logic [INDEX_BITS-1:0] write_q;
  logic [INDEX_BITS-1:0] read_q;
  logic [FILL_BITS-1:0] count_q;
  logic [DEPTH-1:0] entry_clock;
  logic entry_head [DEPTH];
  logic [OUT_BITS-1:0] entry_data [DEPTH];
  logic launch;
  logic bypass;
  logic store;
  logic launch_head;
  logic [OUT_BITS-1:0] launch_data;
  logic upd_clock;
  logic upd_valid_q;
  logic upd_head_q;
  logic [OUT_BITS-1:0] upd_data_q;

  // register the credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_ready_q <= 1'b0;
    end else begin
      upd_ready_q <= upd_ready;
    end
  end

  // Launch the oldest beat while a credit is left. A beat that finds the buffer empty goes
  // straight to the output register.
  assign launch = (credits_q != 3'd0) & ((count_q != '0) | push_valid);
  assign bypass = launch & (count_q == '0);
  assign store = push_valid & !bypass;
  assign launch_head = bypass ? push_head : entry_head[read_q];
  assign launch_data = bypass ? push_data : entry_data[read_q];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_entry_gate (
      .clk(clk),
      .enable(store & (write_q == INDEX_BITS'(i))),
      .scan_en(scan_en),
      .gclk(entry_clock[i])
    );

    logic head_q;
    logic [OUT_BITS-1:0] data_q;

    always_ff @(posedge entry_clock[i]) begin
      head_q <= push_head;
      data_q <= push_data;
    end

    assign entry_head[i] = head_q;
    assign entry_data[i] = data_q;
  end

  // Tokens count the places left for beats that apply has started: credits plus buffer
  // entries, less the beats reserved and not yet launched.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
      credits_q <= 3'(UPD_CREDITS);
      tokens_q <= 4'(UPD_CREDITS + DEPTH);
      upd_valid_q <= 1'b0;
    end else begin
      if (store) begin
        write_q <= (write_q == INDEX_BITS'(DEPTH - 1)) ? '0 : write_q + INDEX_BITS'(1);
      end
      if (launch & !bypass) begin
        read_q <= (read_q == INDEX_BITS'(DEPTH - 1)) ? '0 : read_q + INDEX_BITS'(1);
      end
      count_q <= count_q + FILL_BITS'(store) - FILL_BITS'(launch & !bypass);
      credits_q <= credits_q - 3'(launch) + 3'(upd_ready_q);
      tokens_q <= tokens_q + 4'(upd_ready_q) - 4'(reserve);
      upd_valid_q <= launch;
    end
  end

  assign tokens = tokens_q;

  // register the upd port
  clock_gate u_upd_gate (
    .clk(clk),
    .enable(launch),
    .scan_en(scan_en),
    .gclk(upd_clock)
  );

  always_ff @(posedge upd_clock) begin
    upd_data_q <= launch_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_head_q <= 1'b0;
    end else if (launch) begin
      upd_head_q <= launch_head;
    end
  end

  assign upd_valid = upd_valid_q;
  assign upd_head = upd_head_q;
  assign upd_data = upd_data_q;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!store | (count_q < FILL_BITS'(DEPTH)) | (launch & !bypass));
      assert (!upd_ready_q | (credits_q < 3'(UPD_CREDITS)) | launch);
      assert (4'(reserve) <= tokens_q);
    end
  end

endmodule
