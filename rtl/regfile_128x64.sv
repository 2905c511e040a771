// Register file macro wrapper

module regfile_128x64 (
  input  logic clk,
  input  logic read_enable,
  input  logic [6:0] read_address,
  output logic [63:0] read_data,
  input  logic write_enable,
  input  logic [6:0] write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_enable_q;
  logic [6:0] read_address_q;
  logic write_enable_q;
  logic [6:0] write_address_q;
  logic [63:0] write_data_q;
  logic [63:0] write_mask_q;
  logic [63:0] macro_data;

  // Drive every macro input from a flop so that its 50 ps setup and hold see a register
  // launch, not logic.
  always_ff @(posedge clk) begin
    read_enable_q <= read_enable;
    read_address_q <= read_address;
    write_enable_q <= write_enable;
    write_address_q <= write_address;
    write_data_q <= write_data;
    write_mask_q <= write_mask;
  end

  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .wclk(clk),
    .ren_in(read_enable_q),
    .raddr_in(read_address_q),
    .rdata_out(macro_data),
    .wen_in(write_enable_q),
    .waddr_in(write_address_q),
    .wdata_in(write_data_q),
    .wmask_in(write_mask_q)
  );

  // capture read data
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
