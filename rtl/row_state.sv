// Row-state registers

module row_state
  import row_updater_pkg::*;
(
  input  logic clk,
  input  logic scan_en,

  input  logic write,
  input  logic [2:0] write_slot,
  input  logic [31:0] write_value,

  output logic [31:0] value [SLOTS]
);

  logic [SLOTS-1:0] slot_clock;

  // write the new row state of one slot
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    clock_gate u_slot_gate (
      .clk(clk),
      .enable(write & (write_slot == 3'(s))),
      .scan_en(scan_en),
      .gclk(slot_clock[s])
    );

    logic [31:0] value_q;

    always_ff @(posedge slot_clock[s]) begin
      value_q <= write_value;
    end

    assign value[s] = value_q;
  end

endmodule
