// Row sum of squared gradients

// The datapath is the same at both lane counts. Beats must be at least two cycles apart,
// and a row must have at least two beats, so that S never meets a running update.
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
  output logic [31:0] sum
);

  logic [31:0] square_values [4];
  logic [31:0] squares [4];
  logic [31:0] pair_low;
  logic [31:0] pair_high;
  logic [31:0] beat_total;
  logic [31:0] even_sum;
  logic [31:0] odd_sum;
  logic [31:0] running_a;
  logic [31:0] running_b;
  logic [31:0] running_result;

  // beat position: parity, and whether it is the first beat of its parity
  logic        parity;
  logic        next_parity;
  logic        early;
  logic        second_next;

  // beat sidebands, index = cycles since the beat entered
  logic [5:1]  valid_stage;
  logic [5:1]  parity_stage;
  logic [5:1]  early_stage;
  logic [5:1]  last_stage;
  logic [7:6]  update_stage;
  logic [7:6]  update_parity;
  logic [9:6]  total_stage;
  logic        load;
  logic        update;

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
      .square(square_values[e])
    );
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      squares[e] <= square_values[e];
    end
  end

  // add them as a pairwise tree
  // Sign bits are always zero here. Tying them off lets synthesis drop the subtraction path.
  fp32_add u_pair_low (
    .clk(clk),
    .a({1'b0, squares[0][30:0]}),
    .b({1'b0, squares[1][30:0]}),
    .result(pair_low)
  );

  fp32_add u_pair_high (
    .clk(clk),
    .a({1'b0, squares[2][30:0]}),
    .b({1'b0, squares[3][30:0]}),
    .result(pair_high)
  );

  fp32_add u_beat_add (
    .clk(clk),
    .a({1'b0, pair_low[30:0]}),
    .b({1'b0, pair_high[30:0]}),
    .result(beat_total)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
      update_stage <= '0;
      total_stage <= '0;
    end
    else begin
      valid_stage <= {valid_stage[4:1], beat_valid};
      update_stage <= {update_stage[6], update};
      total_stage <= {total_stage[8:6], valid_stage[5] && last_stage[5]};
    end
  end

  always_ff @(posedge clk) begin
    parity_stage <= {parity_stage[4:1], parity};
    early_stage <= {early_stage[4:1], early};
    last_stage <= {last_stage[4:1], beat_last};
    update_parity <= {update_parity[6], parity_stage[5]};
  end

  // load the first beat of each parity, add the later ones and the last
  assign load = valid_stage[5] && early_stage[5] && !last_stage[5];
  assign update = valid_stage[5] && !load;

  always_comb begin
    if (total_stage[7]) begin
      running_a = update_parity[7] ? even_sum : odd_sum;
      running_b = running_result;
    end
    else begin
      running_a = early_stage[5] ? 32'd0 : (parity_stage[5] ? odd_sum : even_sum);
      running_b = beat_total;
    end
  end

  // one adder serves the running sums and S = E + O
  fp32_add u_running_add (
    .clk(clk),
    .a({1'b0, running_a[30:0]}),
    .b({1'b0, running_b[30:0]}),
    .result(running_result)
  );

  always_ff @(posedge clk) begin
    if (load && !parity_stage[5]) begin
      even_sum <= beat_total;
    end
    else if (update_stage[7] && !update_parity[7]) begin
      even_sum <= running_result;
    end
    if (load && parity_stage[5]) begin
      odd_sum <= beat_total;
    end
    else if (update_stage[7] && update_parity[7]) begin
      odd_sum <= running_result;
    end
  end

  assign sum_valid = total_stage[9];
  assign sum = running_result;

endmodule
