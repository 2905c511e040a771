// North output stage

module north_output
  import row_updater_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic                 in_head,
  input  logic [OUT_BITS-1:0]  in_data,
  output logic                 in_accept,

  output logic                 rout_valid,
  output logic                 rout_head,
  output logic [OUT_BITS-1:0]  rout_data,
  input  logic                 rout_ready
);

  logic                 out_valid_q;
  logic                 out_head_q;
  logic [OUT_BITS-1:0]  out_data_q;
  logic                 skid_valid_q;
  logic                 skid_head_q;
  logic [OUT_BITS-1:0]  skid_data_q;
  logic                 take;
  logic                 out_free;
  logic                 out_load;
  logic                 skid_load;
  logic                 out_clk;
  logic                 skid_clk;

  // take a beat whenever the skid is empty
  assign in_accept = !skid_valid_q;
  assign take = in_valid & in_accept;

  // rout_ready is late, so it only reaches clock gate enables and valid bits
  assign out_free = !out_valid_q | rout_ready;
  assign out_load = out_free & (skid_valid_q | take);
  assign skid_load = take & !out_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      out_valid_q <= !out_free | skid_valid_q | take;
      skid_valid_q <= skid_valid_q ? !out_free : skid_load;
    end
  end

  // output register
  clock_gate u_out_clock_gate (
    .clk     (clk),
    .enable  (out_load),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_head_q <= skid_valid_q ? skid_head_q : in_head;
    out_data_q <= skid_valid_q ? skid_data_q : in_data;
  end

  // skid register
  clock_gate u_skid_clock_gate (
    .clk     (clk),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_head_q <= in_head;
    skid_data_q <= in_data;
  end

  // The head register has no reset, so qualify it with the reset valid bit.
  assign rout_valid = out_valid_q;
  assign rout_head = out_head_q & out_valid_q;
  assign rout_data = out_data_q;

endmodule
