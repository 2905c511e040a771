// Arithmetic datapath constants

package fp_pkg;

  // operator depths in cycles, operands to registered result
  localparam int MUL_LATENCY = 2;
  localparam int ADD_LATENCY = 2;

  // rsqrt: u to ky and z, and k read this many cycles after u
  localparam int RSQRT_LATENCY = 3;
  localparam int RSQRT_RATE_DELAY = 1;

  // last beat of a row to sum_valid, one more when the beat before it came two cycles earlier
  localparam int SQUARE_SUM_LATENCY = 4;

  // sum_valid to state_valid and to done
  localparam int ROW_SCALAR_STATE_LATENCY = 6;
  localparam int ROW_SCALAR_LATENCY = 9;

  // fewest cycles from prep to sum_valid, from sum_valid to the next prep, and between two sum_valid
  localparam int PREP_LEAD = 4;
  localparam int PREP_AFTER_SUM = 7;
  localparam int ROW_SCALAR_INTERVAL = PREP_AFTER_SUM + PREP_LEAD;

  // apply_lane reads scale this many cycles after in_valid, in_valid to out_valid
  localparam int APPLY_SCALE_DELAY = 4;
  localparam int APPLY_LATENCY = 8;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;
  localparam logic [15:0] CANONICAL_NAN_BF16 = 16'h7FC0;

  // count leading zeros by a tree of two-input merges
  function automatic logic [5:0] leading_zeros32(input logic [31:0] value);
    logic [4:0] count [6][32];
    logic       zero [6][32];
    for (int i = 0; i < 32; i++) begin
      zero[0][i] = ~value[i];
      count[0][i] = 5'd0;
    end
    for (int level = 1; level < 6; level++) begin
      for (int i = 0; i < 32; i++) begin
        zero[level][i] = 1'b0;
        count[level][i] = 5'd0;
      end
      for (int i = 0; i < (32 >> level); i++) begin
        zero[level][i] = zero[level-1][2*i+1] & zero[level-1][2*i];
        if (zero[level-1][2*i+1]) begin
          count[level][i] = count[level-1][2*i] | 5'(1 << (level - 1));
        end
        else begin
          count[level][i] = count[level-1][2*i+1];
        end
      end
    end
    return zero[5][0] ? 6'd32 : {1'b0, count[5][0]};
  endfunction

  // count trailing zeros of a significand with its hidden bit set
  function automatic logic [4:0] trailing_zeros24(input logic [23:0] significand);
    logic [23:0] reversed;
    for (int i = 0; i < 24; i++) begin
      reversed[23-i] = significand[i];
    end
    return 5'(leading_zeros32({reversed, 8'hFF}));
  endfunction

endpackage
