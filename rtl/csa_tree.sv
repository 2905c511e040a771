// Carry-save adder tree

module csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter int OUTPUTS = 2
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sums [OUTPUTS]
);

  localparam int GROUPS = ROWS / 3;
  localparam int NEXT = ROWS - GROUPS;

  if (ROWS <= OUTPUTS) begin : g_done
    for (genvar r = 0; r < OUTPUTS; r++) begin : g_output
      if (r < ROWS) begin : g_row
        assign sums[r] = rows[r];
      end
      else begin : g_zero
        assign sums[r] = '0;
      end
    end
  end
  else begin : g_level
    logic [WIDTH-1:0] reduced [NEXT];

    // reduce each group of three rows to a sum row and a carry row
    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      assign x = rows[3*g];
      assign y = rows[3*g+1];
      assign z = rows[3*g+2];
      assign reduced[2*g] = x ^ y ^ z;
      assign reduced[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < ROWS; r++) begin : g_pass
      assign reduced[r-GROUPS] = rows[r];
    end

    csa_tree #(
      .ROWS(NEXT),
      .WIDTH(WIDTH),
      .OUTPUTS(OUTPUTS)
    ) u_next (
      .rows(reduced),
      .sums(sums)
    );
  end

endmodule
