// Row sum of squared gradients

// Each beat is one fused sum of six operands: the even and odd running sums, either of them
// masked, and the beat's four squares. The stages are squares, alignment, addition and
// rounding. Beats must be at least two cycles apart. The last
// beat of a row waits one cycle when the beat before it is still in the adder, which
// happens only when beats come every two cycles.
module square_sum #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic [63:0] beat_grad,
  input  logic        beat_first,
  input  logic        beat_last,
  output logic        sum_valid,
  // zero while sum_valid is low
  output logic [31:0] sum
);

  localparam int WIDTH = 35;

  // beat position
  logic              parity;
  logic              next_parity;
  logic              early;
  logic              second_next;

  // squares
  logic [8:0]        key [4];
  logic [15:0]       square_value [4];
  logic [3:0]        square_zero;
  logic [3:0]        square_inf;
  logic [3:0]        square_nan;
  logic [3:0]        largest;
  logic [8:0]        largest_key;
  logic [5:0]        offset [4];

  // square registers
  logic              square_valid;
  logic              square_parity;
  logic              square_early;
  logic              square_last;
  logic [15:0]       square_significand [4];
  logic [5:0]        square_offset [4];
  logic [7:0]        square_exponent;
  logic              square_any_inf;
  logic              square_any_nan;
  logic              issue;

  // alignment
  logic              use_even;
  logic              use_odd;
  logic [7:0]        even_exponent;
  logic [7:0]        odd_exponent;
  logic [4:0]        even_minus_odd;
  logic [4:0]        even_minus_square;
  logic [4:0]        odd_minus_even;
  logic [4:0]        odd_minus_square;
  logic [4:0]        square_minus_even;
  logic [4:0]        square_minus_odd;
  logic              even_far_odd;
  logic              even_far_square;
  logic              odd_far_even;
  logic              odd_far_square;
  logic              square_far_even;
  logic              square_far_odd;
  logic              even_largest;
  logic              odd_largest;
  logic              square_largest;
  logic [7:0]        largest_exponent;
  logic [4:0]        even_shift;
  logic [4:0]        odd_shift;
  logic [4:0]        square_shift;
  logic              even_far;
  logic              odd_far;
  logic              square_far;
  logic [31:0]       aligned [6];
  logic [WIDTH-1:0]  rows [6];
  logic [WIDTH-1:0]  tree [2];
  logic              even_nan;
  logic              even_inf;
  logic              odd_nan;
  logic              odd_inf;

  // aligned registers
  logic              aligned_valid;
  logic              aligned_final;
  logic              aligned_even;
  logic [31:0]       aligned_operand [6];
  logic [7:0]        aligned_exponent;
  logic              aligned_nan;
  logic              aligned_inf;

  // total registers
  logic              total_valid;
  logic              total_final;
  logic              total_even;
  logic [WIDTH-1:0]  total;
  logic [7:0]        total_exponent;
  logic              total_nan;
  logic              total_inf;

  // rounding
  logic [1:0]        lead;
  logic [WIDTH-1:0]  normalized;
  logic [23:0]       significand;
  logic              increment;
  logic [24:0]       rounded;
  logic [9:0]        result_exponent;
  logic [31:0]       result;

  logic [31:0]       even_sum;
  logic [31:0]       odd_sum;
  logic              sum_valid_q;
  logic [31:0]       sum_q;

  assign parity = beat_first ? 1'b0 : next_parity;
  assign early = beat_first || second_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_parity <= 1'b0;
      second_next <= 1'b0;
    end
    else if (beat_valid) begin
      next_parity <= ~parity;
      second_next <= beat_first;
    end
  end

  // square the four gradients
  for (genvar e = 0; e < 4; e++) begin : g_square
    bf16_square u_square (
      .value(beat_grad[16*e+15:16*e]),
      .key(key[e]),
      .significand(square_value[e]),
      .zero(square_zero[e]),
      .inf(square_inf[e]),
      .nan(square_nan[e])
    );
  end

  // pick the largest square, ties to the lower element, and take each square's distance
  // to it from key differences formed in parallel
  always_comb begin
    logic [9:0] difference [4][4];
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        difference[i][j] = {1'b0, key[i]} - {1'b0, key[j]};
      end
    end
    for (int i = 0; i < 4; i++) begin
      largest[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          largest[i] = largest[i] & (key[i] > key[j]);
        end
        else if (j > i) begin
          largest[i] = largest[i] & (key[i] >= key[j]);
        end
      end
    end
    largest_key = 9'd0;
    for (int i = 0; i < 4; i++) begin
      largest_key = largest_key | (largest[i] ? key[i] : 9'd0);
    end
    for (int e = 0; e < 4; e++) begin
      logic [9:0] distance;
      distance = 10'd0;
      for (int i = 0; i < 4; i++) begin
        distance = distance | (largest[i] ? difference[i][e] : 10'd0);
      end
      offset[e] = (distance[8:5] != 4'd0) ? 6'd63 : {1'b0, distance[4:0]};
    end
  end

  // hold the last beat while the running sum it needs is still in the adder
  assign issue = square_valid && !(square_last && (aligned_valid || total_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end
    else begin
      square_valid <= beat_valid || (square_valid && !issue);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      square_parity <= parity;
      square_early <= early;
      square_last <= beat_last;
      for (int e = 0; e < 4; e++) begin
        square_significand[e] <= square_zero[e] ? 16'd0 : square_value[e];
        square_offset[e] <= offset[e];
      end
      square_exponent <= (largest_key[8:1] < 8'd64) ? 8'd0 : 8'(largest_key - 9'd127);
      square_any_inf <= |square_inf;
      square_any_nan <= |square_nan;
    end
  end

  // take the running sums that this beat adds
  assign use_even = square_last || (!square_early && !square_parity);
  assign use_odd = square_last || (!square_early && square_parity);
  assign even_exponent = use_even ? even_sum[30:23] : 8'd0;
  assign odd_exponent = use_odd ? odd_sum[30:23] : 8'd0;
  assign even_nan = (even_exponent == 8'hFF) && (even_sum[22:0] != 23'd0);
  assign even_inf = (even_exponent == 8'hFF) && (even_sum[22:0] == 23'd0);
  assign odd_nan = (odd_exponent == 8'hFF) && (odd_sum[22:0] != 23'd0);
  assign odd_inf = (odd_exponent == 8'hFF) && (odd_sum[22:0] == 23'd0);

  // Find the largest exponent by comparisons, which map to shorter logic than the sign of
  // a difference. A shift needs only the five low bits of its difference and a flag that
  // it is 32 or more, which comes from a comparison too.
  assign even_largest = (even_exponent >= odd_exponent) && (even_exponent >= square_exponent);
  assign odd_largest = (odd_exponent > even_exponent) && (odd_exponent >= square_exponent);
  assign square_largest = !even_largest && !odd_largest;

  assign even_minus_odd = even_exponent[4:0] - odd_exponent[4:0];
  assign even_minus_square = even_exponent[4:0] - square_exponent[4:0];
  assign odd_minus_even = odd_exponent[4:0] - even_exponent[4:0];
  assign odd_minus_square = odd_exponent[4:0] - square_exponent[4:0];
  assign square_minus_even = square_exponent[4:0] - even_exponent[4:0];
  assign square_minus_odd = square_exponent[4:0] - odd_exponent[4:0];

  assign even_far_odd = {1'b0, even_exponent} >= {1'b0, odd_exponent} + 9'd32;
  assign even_far_square = {1'b0, even_exponent} >= {1'b0, square_exponent} + 9'd32;
  assign odd_far_even = {1'b0, odd_exponent} >= {1'b0, even_exponent} + 9'd32;
  assign odd_far_square = {1'b0, odd_exponent} >= {1'b0, square_exponent} + 9'd32;
  assign square_far_even = {1'b0, square_exponent} >= {1'b0, even_exponent} + 9'd32;
  assign square_far_odd = {1'b0, square_exponent} >= {1'b0, odd_exponent} + 9'd32;

  always_comb begin
    if (even_largest) begin
      largest_exponent = even_exponent;
      even_shift = 5'd0;
      odd_shift = even_minus_odd;
      square_shift = even_minus_square;
      even_far = 1'b0;
      odd_far = even_far_odd;
      square_far = even_far_square;
    end
    else if (odd_largest) begin
      largest_exponent = odd_exponent;
      even_shift = odd_minus_even;
      odd_shift = 5'd0;
      square_shift = odd_minus_square;
      even_far = odd_far_even;
      odd_far = 1'b0;
      square_far = odd_far_square;
    end
    else begin
      largest_exponent = square_exponent;
      even_shift = square_minus_even;
      odd_shift = square_minus_odd;
      square_shift = 5'd0;
      even_far = square_far_even;
      odd_far = square_far_odd;
      square_far = 1'b0;
    end
  end

  // align every operand with eight extra bits and drop the bits below them
  always_comb begin
    logic [31:0] even_significand;
    logic [31:0] odd_significand;
    logic [31:0] square_relative;
    even_significand = (even_exponent == 8'd0) ? 32'd0 : {1'b1, even_sum[22:0], 8'd0};
    odd_significand = (odd_exponent == 8'd0) ? 32'd0 : {1'b1, odd_sum[22:0], 8'd0};
    aligned[0] = even_far ? '0 : even_significand >> even_shift;
    aligned[1] = odd_far ? '0 : odd_significand >> odd_shift;
    for (int e = 0; e < 4; e++) begin
      square_relative = {square_significand[e], 16'd0} >> square_offset[e];
      aligned[2+e] = square_far ? '0 : square_relative >> square_shift;
    end
  end


  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
      total_valid <= 1'b0;
      sum_valid_q <= 1'b0;
    end
    else begin
      aligned_valid <= issue;
      total_valid <= aligned_valid;
      sum_valid_q <= total_valid && total_final;
    end
  end

  always_ff @(posedge clk) begin
    aligned_final <= square_last;
    aligned_even <= !square_parity;
    aligned_operand <= aligned;
    aligned_exponent <= largest_exponent;
    aligned_nan <= square_any_nan || even_nan || odd_nan;
    aligned_inf <= square_any_inf || even_inf || odd_inf;
  end

  // add the six aligned operands
  for (genvar r = 0; r < 6; r++) begin : g_rows
    assign rows[r] = WIDTH'(aligned_operand[r]);
  end

  csa_tree #(
    .ROWS(6),
    .WIDTH(WIDTH)
  ) u_tree (
    .rows(rows),
    .sums(tree)
  );

  always_ff @(posedge clk) begin
    total_final <= aligned_final;
    total_even <= aligned_even;
    total <= tree[0] + tree[1];
    total_exponent <= aligned_exponent;
    total_nan <= aligned_nan;
    total_inf <= aligned_inf;
  end

  // The largest operand is at least 2^31, so the total's leading one is one of bits 31 to 34.
  always_comb begin
    if (total[34]) begin
      lead = 2'd3;
    end
    else if (total[33]) begin
      lead = 2'd2;
    end
    else if (total[32]) begin
      lead = 2'd1;
    end
    else begin
      lead = 2'd0;
    end
  end

  // round to nearest even at 24 significant bits
  assign normalized = total << (2'd3 - lead);
  assign significand = normalized[34:11];
  assign increment = normalized[10] && ((normalized[9:0] != 10'd0) || significand[0]);
  assign rounded = {1'b0, significand} + 25'(increment);
  assign result_exponent = 10'(total_exponent) + 10'(lead) + 10'(rounded[24]);

  always_comb begin
    if (total_nan) begin
      result = fp_pkg::CANONICAL_NAN;
    end
    else if (total_inf || (result_exponent >= 10'd255)) begin
      result = 32'h7F80_0000;
    end
    else if (total_exponent == 8'd0) begin
      result = 32'd0;
    end
    else begin
      result = {1'b0, result_exponent[7:0], rounded[22:0]};
    end
  end

  // write the running sum, or the row's sum, which is zero in every other cycle
  always_ff @(posedge clk) begin
    if (total_valid && !total_final && total_even) begin
      even_sum <= result;
    end
    if (total_valid && !total_final && !total_even) begin
      odd_sum <= result;
    end
    sum_q <= (total_valid && total_final) ? result : 32'd0;
  end

  assign sum_valid = sum_valid_q;
  assign sum = sum_q;

  // a new beat never meets one that waits
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(beat_valid && square_valid && !issue));
    end
  end

endmodule
