// AHB-Lite register slave

module ahb_slave
  import row_updater_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata,

  output config_set_t            software,
  output logic                   commit,
  output logic                   commit_flush,

  input  logic                   transfer_active,
  input  logic                   busy,
  input  logic                   holding_valid,
  input  logic                   core_ready,
  input  logic                   status_valid,
  input  logic                   config_valid,
  input  logic [CHANNELS-1:0][31:0]  rows,
  input  logic [CHANNELS-1:0][31:0]  hits
);

  // address phase, kept through reset so that an access in the first cycle after it completes
  logic        phase_valid_q;
  logic        phase_write_q;
  logic [9:0]  phase_index_q;

  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      phase_valid_q <= ahb_hsel & ahb_htrans[1];
      phase_write_q <= ahb_hwrite;
      phase_index_q <= ahb_haddr[11:2];
    end
  end

  // hold a CTRL write while a transfer is busy, and every access until reset is released
  logic stall;
  logic complete;
  logic write;

  assign stall = phase_write_q & (phase_index_q == REG_CTRL) & transfer_active;
  assign complete = phase_valid_q & rst_n & !stall;
  assign write = complete & phase_write_q;

  assign ahb_hreadyout = !phase_valid_q | (rst_n & !stall);
  assign ahb_hresp = 1'b0;

  // start a commit
  assign commit = write & (phase_index_q == REG_CTRL) & (ahb_hwdata[0] | ahb_hwdata[1]);
  assign commit_flush = ahb_hwdata[1];

  // software registers; the shared write data also carries the reset value
  localparam int WORDS = 24;

  logic [31:0]            write_data;
  logic [WORDS-1:0]       word_load;
  logic [WORDS-1:0]       word_clk;
  logic [WORDS-1:0][31:0] word_q;

  assign write_data = ahb_hwdata & {32{rst_n}};

  // word index of each software register
  function automatic logic [9:0] word_index(input int w);
    case (w)
      0: return REG_BETA1;
      1: return REG_BETA2;
      2: return REG_BETA1_C;
      3: return REG_BETA2_C;
      4: return REG_EPSILON;
      5: return REG_STEP;
      6: return REG_BIAS;
      7: return REG_OPTIMIZER;
      default: return REG_RATE + 10'(w - 8);
    endcase
  endfunction

  for (genvar w = 0; w < WORDS; w++) begin : gen_word
    assign word_load[w] = (write & (phase_index_q == word_index(w))) | !rst_n;

    clock_gate u_word_clock_gate (
      .clk     (clk),
      .enable  (word_load[w]),
      .scan_en (scan_en),
      .gclk    (word_clk[w])
    );

    // OPTIMIZER keeps bits 15:0 only
    if (w == 7) begin : gen_optimizer
      logic [15:0] value_q;

      always_ff @(posedge word_clk[w]) begin
        value_q <= write_data[15:0];
      end

      assign word_q[w] = {16'd0, value_q};
    end else begin : gen_full
      logic [31:0] value_q;

      always_ff @(posedge word_clk[w]) begin
        value_q <= write_data;
      end

      assign word_q[w] = value_q;
    end
  end

  logic [TABLES-1:0][31:0] rates;

  for (genvar t = 0; t < TABLES; t++) begin : gen_rate
    assign rates[t] = word_q[8 + t];
  end

  always_comb begin
    software.flush = 1'b0;
    software.beta1 = word_q[0];
    software.beta2 = word_q[1];
    software.beta1_c = word_q[2];
    software.beta2_c = word_q[3];
    software.epsilon = word_q[4];
    software.step = word_q[5];
    software.bias = word_q[6];
    software.adam = word_q[7][TABLES-1:0];
    software.rate = rates;
  end

  // read data, selected by the captured address
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    for (int w = 0; w < WORDS; w++) begin
      if (phase_index_q == word_index(w)) begin
        read_data = word_q[w];
      end
    end
    if (phase_index_q == REG_STATUS) begin
      read_data = {28'd0, status_valid & config_valid, holding_valid, core_ready, busy};
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (phase_index_q == REG_ROWS + 10'(c)) begin
        read_data = status_valid ? rows[c] : 32'd0;
      end
      if (phase_index_q == REG_HITS + 10'(c)) begin
        read_data = status_valid ? hits[c] : 32'd0;
      end
    end
  end

  assign ahb_hrdata = read_data;

endmodule
