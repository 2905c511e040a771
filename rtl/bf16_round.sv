// FP32 to BF16 rounding

module bf16_round (
  input  logic [31:0] value,
  output logic [15:0] rounded
);

  logic nan;
  logic zero;
  logic round_up;

  assign nan = (value[30:23] == 8'hFF) && (value[22:0] != 23'd0);
  assign zero = value[30:23] == 8'd0;
  assign round_up = value[15] && ((value[14:0] != 15'd0) || value[16]);

  // round to nearest even on bit 16, carrying into the exponent
  always_comb begin
    if (nan) begin
      rounded = fp_pkg::CANONICAL_NAN_BF16;
    end
    else if (zero) begin
      rounded = {value[31], 15'd0};
    end
    else begin
      rounded = value[31:16] + 16'(round_up);
    end
  end

endmodule
