// In-flight row table of one channel

module row_table
  import row_updater_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [3:0]             lookup_table,
  input  logic [31:0]            lookup_row_id,
  output logic                   hit,
  output logic [2:0]             hit_slot,
  output logic                   victim_valid,
  output logic [2:0]             victim_slot,

  input  logic                   update_valid,
  input  logic                   update_hit,
  input  logic [2:0]             update_slot,
  input  logic [3:0]             update_table,
  input  logic [31:0]            update_row_id,
  input  logic                   flush,

  input  logic                   done_valid,
  input  logic [2:0]             done_slot,
  output logic                   idle
);

  logic [SLOTS-1:0]                  valid_q;
  logic [SLOTS-1:0][3:0]             table_q;
  logic [SLOTS-1:0][31:0]            row_id_q;
  logic [SLOTS-1:0][COUNT_BITS-1:0]  count_q;
  logic [SLOTS-1:0][AGE_BITS-1:0]    age_q;
  logic [SLOTS-1:0]                  match;
  logic [SLOTS-1:0]                  busy;
  logic [SLOTS-1:0]                  qualify;
  logic [SLOTS-1:0]                  entry_load;
  logic [SLOTS-1:0]                  entry_clk;

  // compare the header with every entry
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      match[i] = valid_q[i] & (table_q[i] == lookup_table) & (row_id_q[i] == lookup_row_id);
    end
  end

  assign hit = |match;
  assign hit_slot[0] = match[1] | match[3] | match[5] | match[7];
  assign hit_slot[1] = match[2] | match[3] | match[6] | match[7];
  assign hit_slot[2] = match[4] | match[5] | match[6] | match[7];

  // find the entries a miss may take
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      busy[i] = count_q[i] != '0;
      qualify[i] = !valid_q[i] | (!busy[i] & (age_q[i] == AGE_BITS'(AGE_MAX)));
    end
  end

  assign idle = busy == '0;

  // rank by idle bank, then age, then lowest slot
  logic [7:0]       level0_qualify;
  logic [7:0][3:0]  level0_key;
  logic [3:0]       level1_qualify;
  logic [3:0][3:0]  level1_key;
  logic [3:0][2:0]  level1_slot;
  logic [1:0]       level2_qualify;
  logic [1:0][3:0]  level2_key;
  logic [1:0][2:0]  level2_slot;
  logic             level3_qualify;
  logic [2:0]       level3_slot;
  logic [3:0]       level1_left;
  logic [1:0]       level2_left;
  logic             level3_left;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      level0_qualify[i] = qualify[i];
      level0_key[i] = {!busy[i & 6] & !busy[i | 1], age_q[i]};
    end

    for (int n = 0; n < 4; n++) begin
      level1_left[n] = level0_qualify[2 * n] & (!level0_qualify[2 * n + 1] | (level0_key[2 * n] >= level0_key[2 * n + 1]));
      level1_qualify[n] = level0_qualify[2 * n] | level0_qualify[2 * n + 1];
      level1_key[n] = level1_left[n] ? level0_key[2 * n] : level0_key[2 * n + 1];
      level1_slot[n] = level1_left[n] ? 3'(2 * n) : 3'(2 * n + 1);
    end

    for (int n = 0; n < 2; n++) begin
      level2_left[n] = level1_qualify[2 * n] & (!level1_qualify[2 * n + 1] | (level1_key[2 * n] >= level1_key[2 * n + 1]));
      level2_qualify[n] = level1_qualify[2 * n] | level1_qualify[2 * n + 1];
      level2_key[n] = level2_left[n] ? level1_key[2 * n] : level1_key[2 * n + 1];
      level2_slot[n] = level2_left[n] ? level1_slot[2 * n] : level1_slot[2 * n + 1];
    end

    level3_left = level2_qualify[0] & (!level2_qualify[1] | (level2_key[0] >= level2_key[1]));
    level3_qualify = level2_qualify[0] | level2_qualify[1];
    level3_slot = level3_left ? level2_slot[0] : level2_slot[1];
  end

  // register the choice, valid until the next header changes the table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_valid <= 1'b0;
      victim_slot <= 3'd0;
    end else begin
      victim_valid <= level3_qualify;
      victim_slot <= level3_slot;
    end
  end

  // update counts, ages and valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      count_q <= '0;
      age_q <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (update_valid & (update_slot == 3'(i))) begin
          valid_q[i] <= 1'b1;
        end else if (flush) begin
          valid_q[i] <= 1'b0;
        end

        count_q[i] <= count_q[i] + COUNT_BITS'(update_valid & (update_slot == 3'(i))) - COUNT_BITS'(done_valid & (done_slot == 3'(i)));

        if (update_valid) begin
          if (update_slot == 3'(i)) begin
            age_q[i] <= '0;
          end else if (age_q[i] != AGE_BITS'(AGE_MAX)) begin
            age_q[i] <= age_q[i] + 1'b1;
          end
        end
      end
    end
  end

  // load table and row ID on a miss
  for (genvar i = 0; i < SLOTS; i++) begin : gen_entry
    assign entry_load[i] = update_valid & !update_hit & (update_slot == 3'(i));

    clock_gate u_entry_clock_gate (
      .clk     (clk),
      .enable  (entry_load[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk[i])
    );

    logic [3:0]   entry_table_q;
    logic [31:0]  entry_row_id_q;

    always_ff @(posedge entry_clk[i]) begin
      entry_table_q <= update_table;
      entry_row_id_q <= update_row_id;
    end

    assign table_q[i] = entry_table_q;
    assign row_id_q[i] = entry_row_id_q;
  end

  // invariants
  function automatic logic duplicate_entries(
    input logic [SLOTS-1:0]        valid,
    input logic [SLOTS-1:0][3:0]   tables,
    input logic [SLOTS-1:0][31:0]  row_ids
  );
    logic found;
    found = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = i + 1; j < SLOTS; j++) begin
        if (valid[i] & valid[j] & (tables[i] == tables[j]) & (row_ids[i] == row_ids[j])) begin
          found = 1'b1;
        end
      end
    end
    return found;
  endfunction

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!duplicate_entries(valid_q, table_q, row_id_q));
      assert (!done_valid | (count_q[done_slot] != '0));
      assert (!update_valid | (count_q[update_slot] != '1));
      assert (!update_valid | update_hit | qualify[update_slot]);
      assert (!update_valid | !update_hit | match_entry(update_slot));
      assert (!(update_valid & flush));
    end
  end

  function automatic logic match_entry(input logic [2:0] slot);
    return valid_q[slot] & (table_q[slot] == update_table) & (row_id_q[slot] == update_row_id);
  endfunction

endmodule
