// Wrapping 32-bit event counter

module event_counter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         increment,
  output logic [31:0]  count
);

  logic [15:0] low_q;
  logic [15:0] high_q;
  logic        low_full_q;

  // carry into the upper half from a register, so that no 32-bit carry chain fits in one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_q <= '0;
      high_q <= '0;
      low_full_q <= 1'b0;
    end else begin
      if (increment) begin
        low_q <= low_q + 16'd1;
        low_full_q <= low_q == 16'hFFFE;
      end
      if (increment & low_full_q) begin
        high_q <= high_q + 16'd1;
      end
    end
  end

  assign count = {high_q, low_q};

endmodule
