// Register file macro with free read data

module fakeregfile_128x64 (
  input  logic rclk,
  input  logic wclk,
  input  logic ren_in,
  input  logic [6:0] raddr_in,
  output logic [63:0] rdata_out,
  input  logic wen_in,
  input  logic [6:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  assign rdata_out = $anyseq;

endmodule
