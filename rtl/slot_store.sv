// Row slot storage

module slot_store
  import row_updater_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic ingest_valid,
  input  logic [1:0] ingest_bank,
  input  logic [6:0] ingest_address,
  input  logic ingest_weight,
  input  logic [63:0] ingest_weight_data,
  input  logic [63:0] ingest_gm_data,
  input  logic ingest_grad_only,
  output logic ingest_grant,

  input  logic apply_valid,
  input  logic [1:0] apply_bank,
  input  logic [6:0] apply_address,
  input  logic [63:0] apply_weight_data,
  input  logic [63:0] apply_gm_data,
  input  logic [63:0] apply_gm_mask,

  input  logic read_valid,
  input  logic [1:0] read_bank,
  input  logic [6:0] read_address,
  output logic return_valid,
  output logic [63:0] return_weight,
  output logic [63:0] return_gm
);

  localparam logic [63:0] GRAD_MASK = {16'h0000, 16'hFFFF, 16'h0000, 16'hFFFF};

  logic [BANKS-1:0] apply_here;
  logic [BANKS-1:0] ingest_here;
  logic [BANKS-1:0] weight_write;
  logic [BANKS-1:0] gm_write;
  logic [BANKS-1:0] bank_read;
  logic [6:0] write_address [BANKS];
  logic [63:0] weight_data [BANKS];
  logic [63:0] gm_data [BANKS];
  logic [63:0] gm_mask [BANKS];
  logic [63:0] weight_read [BANKS];
  logic [63:0] gm_read [BANKS];
  logic [63:0] ingest_gm_mask;
  logic [2:0] read_valid_q;
  logic [1:0] read_bank_q [3];

  // Give the write port of a bank to apply when both want it. At one lane each writes
  // every second cycle, so ingest takes the cycles that apply leaves.
  assign ingest_grant = !(apply_valid & (apply_bank == ingest_bank));
  assign ingest_gm_mask = ingest_grad_only ? GRAD_MASK : '1;

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    assign apply_here[k] = apply_valid & (apply_bank == 2'(k));
    assign ingest_here[k] = ingest_valid & (ingest_bank == 2'(k)) & !apply_here[k];
    assign weight_write[k] = apply_here[k] | (ingest_here[k] & ingest_weight);
    assign gm_write[k] = apply_here[k] | ingest_here[k];
    assign write_address[k] = apply_here[k] ? apply_address : ingest_address;
    assign weight_data[k] = apply_here[k] ? apply_weight_data : ingest_weight_data;
    assign gm_data[k] = apply_here[k] ? apply_gm_data : ingest_gm_data;
    assign gm_mask[k] = apply_here[k] ? apply_gm_mask : ingest_gm_mask;
    assign bank_read[k] = read_valid & (read_bank == 2'(k));
  end

  // macros of bank 0
  regfile_128x64 u_weight_0 (
    .clk(clk),
    .read_enable(bank_read[0]),
    .read_address(read_address),
    .read_data(weight_read[0]),
    .write_enable(weight_write[0]),
    .write_address(write_address[0]),
    .write_data(weight_data[0]),
    .write_mask('1)
  );

  regfile_128x64 u_grad_moment_0 (
    .clk(clk),
    .read_enable(bank_read[0]),
    .read_address(read_address),
    .read_data(gm_read[0]),
    .write_enable(gm_write[0]),
    .write_address(write_address[0]),
    .write_data(gm_data[0]),
    .write_mask(gm_mask[0])
  );

  // macros of bank 1
  regfile_128x64 u_weight_1 (
    .clk(clk),
    .read_enable(bank_read[1]),
    .read_address(read_address),
    .read_data(weight_read[1]),
    .write_enable(weight_write[1]),
    .write_address(write_address[1]),
    .write_data(weight_data[1]),
    .write_mask('1)
  );

  regfile_128x64 u_grad_moment_1 (
    .clk(clk),
    .read_enable(bank_read[1]),
    .read_address(read_address),
    .read_data(gm_read[1]),
    .write_enable(gm_write[1]),
    .write_address(write_address[1]),
    .write_data(gm_data[1]),
    .write_mask(gm_mask[1])
  );

  // macros of bank 2
  regfile_128x64 u_weight_2 (
    .clk(clk),
    .read_enable(bank_read[2]),
    .read_address(read_address),
    .read_data(weight_read[2]),
    .write_enable(weight_write[2]),
    .write_address(write_address[2]),
    .write_data(weight_data[2]),
    .write_mask('1)
  );

  regfile_128x64 u_grad_moment_2 (
    .clk(clk),
    .read_enable(bank_read[2]),
    .read_address(read_address),
    .read_data(gm_read[2]),
    .write_enable(gm_write[2]),
    .write_address(write_address[2]),
    .write_data(gm_data[2]),
    .write_mask(gm_mask[2])
  );

  // macros of bank 3
  regfile_128x64 u_weight_3 (
    .clk(clk),
    .read_enable(bank_read[3]),
    .read_address(read_address),
    .read_data(weight_read[3]),
    .write_enable(weight_write[3]),
    .write_address(write_address[3]),
    .write_data(weight_data[3]),
    .write_mask('1)
  );

  regfile_128x64 u_grad_moment_3 (
    .clk(clk),
    .read_enable(bank_read[3]),
    .read_address(read_address),
    .read_data(gm_read[3]),
    .write_enable(gm_write[3]),
    .write_address(write_address[3]),
    .write_data(gm_data[3]),
    .write_mask(gm_mask[3])
  );

  // Follow each read through the wrapper input flop, the macro and the capture flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 3'd0;
    end else begin
      read_valid_q <= {read_valid_q[1:0], read_valid};
    end
    read_bank_q[0] <= read_bank;
    read_bank_q[1] <= read_bank_q[0];
    read_bank_q[2] <= read_bank_q[1];
  end

  assign return_valid = read_valid_q[2];
  assign return_weight = weight_read[read_bank_q[2]];
  assign return_gm = gm_read[read_bank_q[2]];

endmodule
