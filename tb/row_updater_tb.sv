// Row updater testbench

`timescale 1ns/1ps

module row_updater_tb;

  localparam int CHANNELS = 4;
  localparam int DATA_BEATS = 32;
  localparam int ROW_BEATS = 33;
  localparam int MAX_ROWS = 1024;
  localparam int MAX_CHANNEL_ROWS = 512;
  localparam int MAX_COMMANDS = 4096;
  localparam int MAX_CONFIGS = 256;
  localparam int MAX_IN_BEATS = MAX_ROWS * ROW_BEATS;
  localparam int MAX_EXP_BEATS = 2 * MAX_ROWS * ROW_BEATS;
  localparam int WAIT_LIMIT = 40000;
  localparam int LATENCY_LIMIT = 32;
  localparam int ROW_INTERVAL_LIMIT = 32;

  // script operations
  localparam int OP_END = 'h00;
  localparam int OP_PHASE = 'h01;
  localparam int OP_CFG_WRITE = 'h02;
  localparam int OP_CTRL = 'h03;
  localparam int OP_WAIT_XFER = 'h04;
  localparam int OP_RELEASE = 'h05;
  localparam int OP_WAIT_SENT = 'h06;
  localparam int OP_WAIT_OUT = 'h07;
  localparam int OP_OUT_MODE = 'h08;
  localparam int OP_IN_MODE = 'h09;
  localparam int OP_WAIT_CORE = 'h0A;
  localparam int OP_WAIT_FABRIC = 'h0B;
  localparam int OP_SKIP = 'h0C;
  localparam int OP_RESET = 'h0D;
  localparam int OP_COUNTERS = 'h0E;
  localparam int OP_NO_READY = 'h0F;
  localparam int OP_READ = 'h10;
  localparam int OP_WRITE = 'h11;
  localparam int OP_STATUS = 'h12;
  localparam int OP_STATUS_WAIT = 'h13;
  localparam int OP_COMMIT_BUSY = 'h14;
  localparam int OP_COMMIT_THEN_WRITE = 'h15;
  localparam int OP_FIGURES = 'h16;
  localparam int OP_WRITE_UNSELECTED = 'h17;
  localparam int OP_REPEAT = 'h18;

  // reset flags
  localparam int RESET_CORE = 'h01;
  localparam int RESET_FABRIC = 'h02;
  localparam int RESET_RANDOM = 'h04;
  localparam int RESET_WRITE_AFTER = 'h08;
  localparam int RESET_READ_AFTER = 'h10;
  localparam int RESET_ACCESS_DURING = 'h20;
  localparam int RESET_STATUS_DURING = 'h40;
  localparam int RESET_MID_BEAT = 'h80;
  localparam int RESET_COMMIT_DURING = 'h100;

  // registers
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_BETA1 = 12'h008;
  localparam logic [11:0] REG_BETA2 = 12'h00C;
  localparam logic [11:0] REG_STEP = 12'h01C;
  localparam logic [11:0] REG_ROWS = 12'h080;
  localparam logic [11:0] REG_HITS = 12'h090;

  // clocks and resets
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  real period_ns = 1.111;
  real core_high_ns;
  real core_low_ns;

  // row channels
  logic [CHANNELS-1:0] rin_valid = '0;
  logic [CHANNELS-1:0] rin_head = '0;
  logic [255:0] rin_data [CHANNELS];
  logic [CHANNELS-1:0] rin_ready;
  logic [CHANNELS-1:0] rout_valid;
  logic [CHANNELS-1:0] rout_head;
  logic [191:0] rout_data [CHANNELS];
  logic [CHANNELS-1:0] rout_ready = '0;

  // register slave
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  // test
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  row_updater dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rin0_valid(rin_valid[0]),
    .rin0_head(rin_head[0]),
    .rin0_data(rin_data[0]),
    .rin0_ready(rin_ready[0]),
    .rin1_valid(rin_valid[1]),
    .rin1_head(rin_head[1]),
    .rin1_data(rin_data[1]),
    .rin1_ready(rin_ready[1]),
    .rin2_valid(rin_valid[2]),
    .rin2_head(rin_head[2]),
    .rin2_data(rin_data[2]),
    .rin2_ready(rin_ready[2]),
    .rin3_valid(rin_valid[3]),
    .rin3_head(rin_head[3]),
    .rin3_data(rin_data[3]),
    .rin3_ready(rin_ready[3]),
    .rout0_valid(rout_valid[0]),
    .rout0_head(rout_head[0]),
    .rout0_data(rout_data[0]),
    .rout0_ready(rout_ready[0]),
    .rout1_valid(rout_valid[1]),
    .rout1_head(rout_head[1]),
    .rout1_data(rout_data[1]),
    .rout1_ready(rout_ready[1]),
    .rout2_valid(rout_valid[2]),
    .rout2_head(rout_head[2]),
    .rout2_data(rout_data[2]),
    .rout2_ready(rout_ready[2]),
    .rout3_valid(rout_valid[3]),
    .rout3_head(rout_head[3]),
    .rout3_data(rout_data[3]),
    .rout3_ready(rout_ready[3]),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // vectors
  logic [31:0] meta [8];
  logic [63:0] script [MAX_COMMANDS];
  logic [31:0] config_words [MAX_CONFIGS * 32];
  logic [255:0] row_descriptor [MAX_ROWS];
  logic [255:0] in_beats [MAX_IN_BEATS];
  logic [191:0] exp_beats [MAX_EXP_BEATS];
  int row_count = 0;
  int command_count = 0;
  int config_count = 0;
  int watchdog_cycles = 0;
  int channel_row [CHANNELS][MAX_CHANNEL_ROWS];
  int channel_count [CHANNELS];
  int repeat_from [CHANNELS];
  string test_name = "workload";
  string cases_dir = "tests/cases";

  // bench state
  int cycle = 0;
  int fabric_cycle = 0;
  logic failed = 1'b0;
  logic [31:0] random_state = 32'h1234_5678;
  int phase_number = 0;
  logic verbose = 1'b0;
  int error_count = 0;
  int error_limit = 1;
  string waiting_for = "nothing";

  // driver state
  int next_row [CHANNELS];
  int beat_index [CHANNELS];
  logic [CHANNELS-1:0] row_active = '0;
  logic [CHANNELS-1:0] presenting = '0;
  int gap_left [CHANNELS];
  logic [CHANNELS-1:0] gap_loaded = '0;
  int release_limit [CHANNELS];
  int barrier [CHANNELS];
  int sent_count [CHANNELS];
  int gap_percent [CHANNELS];
  int headers_since_reset [CHANNELS];
  int capture_cycle [MAX_ROWS];

  // checker state
  int out_row [CHANNELS];
  int out_count [CHANNELS];
  int out_beat [CHANNELS];
  int out_alternative [CHANNELS];
  int out_mode [CHANNELS];
  int out_percent [CHANNELS];
  int first_data_seen [CHANNELS];
  int hits_since_reset [CHANNELS];
  int last_commit [CHANNELS];
  logic [CHANNELS-1:0] held = '0;
  logic [CHANNELS-1:0] held_head = '0;
  logic [191:0] held_data [CHANNELS];
  int slot_of_row [MAX_ROWS];
  int latency_of_row [MAX_ROWS];
  int end_cycle_of_row [MAX_ROWS];
  int set_of_commit [MAX_CONFIGS];
  int rows_checked = 0;
  logic core_reset_pending = 1'b0;
  int core_reset_edges = 0;
  logic no_ready_window = 1'b0;
  int no_ready_valid_cycles = 0;

  // software register shadow
  logic [31:0] shadow [1024];
  logic [1023:0] shadow_known = '0;

  // AHB transfer list
  logic [11:0] xfer_addr [64];
  logic [31:0] xfer_data [64];
  logic xfer_write [64];
  logic xfer_select [64];
  logic [31:0] xfer_rdata [64];
  int xfer_waits [64];

  // helpers

  function automatic logic [31:0] next_random();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  task automatic fail(input string message);
    if (!failed) begin
      error_count = error_count + 1;
      if (error_count < error_limit) begin
        $display("mismatch %0d: %s (cycle %0d)", error_count, message, cycle);
        return;
      end
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, cycle %0d, time %0t)", message, test_name, cycle, $realtime);
      $finish;
    end
  endtask

  function automatic int descriptor_input(int row);
    return int'(row_descriptor[row][15:0]);
  endfunction

  function automatic int descriptor_expected(int row);
    return int'(row_descriptor[row][31:16]);
  endfunction

  function automatic int descriptor_alternatives(int row);
    return int'(row_descriptor[row][35:32]);
  endfunction

  function automatic int descriptor_channel(int row);
    return int'(row_descriptor[row][39:36]);
  endfunction

  function automatic int descriptor_config(int row, int alternative);
    return int'(row_descriptor[row][40 + 8 * alternative +: 8]);
  endfunction

  function automatic int descriptor_wait_for(int row);
    return int'(row_descriptor[row][79:64]) - 1;
  endfunction

  function automatic int descriptor_predecessor(int row);
    return int'(row_descriptor[row][95:80]) - 1;
  endfunction

  function automatic int descriptor_hit_rule(int row);
    return int'(row_descriptor[row][97:96]);
  endfunction

  function automatic logic descriptor_garbage(int row);
    return row_descriptor[row][98];
  endfunction

  function automatic int descriptor_gap_before(int row);
    return int'(row_descriptor[row][127:112]);
  endfunction

  function automatic int descriptor_gap_beat(int row);
    return int'(row_descriptor[row][143:128]);
  endfunction

  function automatic int descriptor_gap_cycles(int row);
    return int'(row_descriptor[row][159:144]);
  endfunction

  function automatic logic [31:0] descriptor_row_id(int row);
    return row_descriptor[row][191:160];
  endfunction

  // A channel whose last row repeats (OP_REPEAT) presents that row at every later position,
  // each repeat following the one before it.
  function automatic int row_at(int c, int position);
    if (repeat_from[c] >= 0 && position > repeat_from[c]) begin
      return channel_row[c][repeat_from[c]];
    end
    return channel_row[c][position];
  endfunction

  function automatic int predecessor_at(int c, int position);
    if (repeat_from[c] >= 0 && position > repeat_from[c]) begin
      return position - 1;
    end
    return descriptor_predecessor(row_at(c, position));
  endfunction

  function automatic logic [31:0] config_word(int index, int word);
    return config_words[index * 32 + word];
  endfunction

  function automatic logic [31:0] config_step(int index);
    return config_word(index, 5);
  endfunction

  function automatic logic [11:0] config_address(int word);
    if (word < 8) begin
      return 12'(12'h008 + 4 * word);
    end
    return 12'(12'h040 + 4 * (word - 8));
  endfunction

  function automatic logic is_software_register(logic [11:0] address);
    return (address >= 12'h008 && address <= 12'h024) || (address >= 12'h040 && address <= 12'h07C);
  endfunction

  // clocks

  initial begin
    int unsigned period_ps;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("core_clk period %0.3f ns", period_ns);
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    core_high_ns = real'(period_ps / 2) / 1000.0;
    core_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    #0.37;
    forever begin
      #1.0 fabric_clk = 1'b1;
      #1.0 fabric_clk = 1'b0;
    end
  end

  // Hold the design's assertions off for the first four core_clk edges in reset. Each
  // partition's reset comes from a register at the spine edge, so at power-up a partition
  // runs from its random start until that register carries the reset.
  initial begin
    $assertoff(0, dut);
    repeat (4) @(posedge core_clk iff !core_rst_n);
    @(negedge core_clk);
    $asserton(0, dut);
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d core cycles (phase %0d, waiting for %s)",
                     cycle, phase_number, waiting_for));
    end
  end

  always @(posedge fabric_clk) begin
    fabric_cycle <= fabric_cycle + 1;
    if (ahb_hresp !== 1'b0) begin
      fail("ahb_hresp is not OKAY");
    end
  end

  // row drivers

  function automatic int beat_gap(int c, int row, int beat);
    int gap;
    gap = 0;
    if (beat == 0) begin
      gap = descriptor_gap_before(row);
    end else if (beat == descriptor_gap_beat(row)) begin
      gap = descriptor_gap_cycles(row);
    end
    if (gap_percent[c] > 0 && int'(next_random() % 100) < gap_percent[c]) begin
      gap = gap + 1 + int'(next_random() % 3);
    end
    return gap;
  endfunction

  function automatic logic [255:0] input_beat(int row, int beat);
    logic [255:0] value;
    value = in_beats[descriptor_input(row) * ROW_BEATS + beat];
    if (beat == 0) begin
      for (int k = 100; k < 228; k = k + 32) begin
        value[k +: 32] = next_random();
      end
      value[255:228] = 28'(next_random());
      if (descriptor_garbage(row)) begin
        value[63:32] = next_random();
      end
    end else if (descriptor_garbage(row)) begin
      for (int e = 0; e < 4; e++) begin
        logic [31:0] noise;
        noise = next_random();
        value[64 * e + 16 +: 32] = noise;
        value[64 * e + 48 +: 16] = 16'(next_random() >> 16);
      end
    end
    return value;
  endfunction

  function automatic logic may_start(int c);
    int row_position;
    int row;
    int wait_for;
    row_position = next_row[c];
    if (row_position >= channel_count[c] || row_position >= release_limit[c]) begin
      return 1'b0;
    end
    if (barrier[c] >= 0 && row_position >= barrier[c]) begin
      return 1'b0;
    end
    row = row_at(c, row_position);
    wait_for = descriptor_wait_for(row);
    if (wait_for >= 0 && out_count[c] <= wait_for) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(posedge core_clk) begin
    logic [CHANNELS-1:0] moved;
    moved = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (rin_ready[c] && !core_rst_n) begin
        fail($sformatf("rin%0d_ready is high during core reset", c));
      end
      if (rin_ready[c] && no_ready_window) begin
        fail($sformatf("rin%0d_ready rose before a configuration was committed", c));
      end
      if (no_ready_window && rin_valid[c]) begin
        no_ready_valid_cycles = no_ready_valid_cycles + 1;
      end
      if (rin_valid[c] && rin_ready[c]) begin
        moved[c] = 1'b1;
        if (beat_index[c] == 0) begin
          headers_since_reset[c] = headers_since_reset[c] + 1;
        end
        if (beat_index[c] == DATA_BEATS) begin
          capture_cycle[row_at(c, next_row[c])] = cycle;
          if (verbose) begin
            $display("channel %0d row %0d sent at cycle %0d", c, next_row[c], cycle);
          end
          next_row[c] = next_row[c] + 1;
          sent_count[c] = next_row[c];
          row_active[c] = 1'b0;
          beat_index[c] = 0;
        end else begin
          beat_index[c] = beat_index[c] + 1;
        end
        gap_loaded[c] = 1'b0;
        presenting[c] = 1'b0;
      end
    end

    #0.1;
    for (int c = 0; c < CHANNELS; c++) begin
      if (!presenting[c]) begin
        logic start;
        int row;
        start = row_active[c] || may_start(c);
        if (start) begin
          row = row_at(c, next_row[c]);
          if (!gap_loaded[c]) begin
            gap_left[c] = beat_gap(c, row, beat_index[c]);
            gap_loaded[c] = 1'b1;
          end
          if (gap_left[c] > 0) begin
            gap_left[c] = gap_left[c] - 1;
            rin_valid[c] <= 1'b0;
          end else begin
            row_active[c] = 1'b1;
            presenting[c] = 1'b1;
            rin_valid[c] <= 1'b1;
            rin_head[c] <= (beat_index[c] == 0);
            rin_data[c] <= input_beat(row, beat_index[c]);
          end
        end else begin
          rin_valid[c] <= 1'b0;
        end
      end
    end
  end

  // output checkers

  task automatic report_beat_mismatch(int c, int row, int beat, logic [191:0] expected, logic [191:0] got);
    for (int e = 0; e < 4; e++) begin
      logic [31:0] expected_weight;
      logic [31:0] got_weight;
      logic [15:0] expected_moment;
      logic [15:0] got_moment;
      expected_weight = expected[48 * e +: 32];
      got_weight = got[48 * e +: 32];
      expected_moment = expected[48 * e + 32 +: 16];
      got_moment = got[48 * e + 32 +: 16];
      if (expected_weight != got_weight) begin
        fail($sformatf("channel %0d row %0d (ID %08x) element %0d weight: expected %08x got %08x",
                       c, row, descriptor_row_id(row_at(c, row)), 4 * (beat - 1) + e,
                       expected_weight, got_weight));
      end
      if (expected_moment != got_moment) begin
        fail($sformatf("channel %0d row %0d (ID %08x) element %0d moment: expected %04x got %04x",
                       c, row, descriptor_row_id(row_at(c, row)), 4 * (beat - 1) + e,
                       expected_moment, got_moment));
      end
    end
  endtask

  task automatic check_header(int c, logic [191:0] got);
    int position;
    int row;
    int alternative;
    int commit;
    int hit;
    int slot;
    int set;
    int predecessor;
    logic [191:0] expected;
    logic [191:0] masked;
    position = out_row[c];
    if (position >= channel_count[c] || position >= next_row[c] + (row_active[c] ? 1 : 0)) begin
      fail($sformatf("channel %0d: unexpected output row (ID %08x) after %0d rows", c, got[31:0], position));
      return;
    end
    row = row_at(c, position);
    alternative = -1;
    for (int k = 0; k < descriptor_alternatives(row); k++) begin
      if (config_step(descriptor_config(row, k)) == got[159:128]) begin
        alternative = k;
      end
    end
    if (alternative < 0) begin
      fail($sformatf("channel %0d row %0d (ID %08x): step %08x matches no commit the row may use (first %08x)",
                     c, position, descriptor_row_id(row), got[159:128],
                     config_step(descriptor_config(row, 0))));
      return;
    end
    commit = descriptor_config(row, alternative);
    if (commit < last_commit[c]) begin
      fail($sformatf("channel %0d row %0d: configuration went back from commit %0d to %0d",
                     c, position, last_commit[c], commit));
    end
    last_commit[c] = commit;
    out_alternative[c] = alternative;

    // compare every field but hit, slot and set
    expected = exp_beats[(descriptor_expected(row) + alternative) * ROW_BEATS];
    masked = got;
    masked[105:101] = '0;
    if (masked != expected) begin
      fail($sformatf("channel %0d row %0d (ID %08x) header: expected %048x got %048x (state expected %08x got %08x)",
                     c, position, descriptor_row_id(row), expected, got, expected[63:32], got[63:32]));
    end

    // timing-dependent fields
    hit = int'(got[101]);
    slot = int'(got[104:102]);
    set = int'(got[105]);
    if (verbose) begin
      $display("channel %0d row %0d: hit %0d, slot %0d, set %0d", c, position, hit, slot, set);
    end
    if (hit != 0) begin
      hits_since_reset[c] = hits_since_reset[c] + 1;
    end
    if (descriptor_hit_rule(row) == 1 && hit == 0) begin
      fail($sformatf("channel %0d row %0d (ID %08x): a repeat within eight headers did not hit",
                     c, position, descriptor_row_id(row)));
    end
    if (descriptor_hit_rule(row) == 0 && hit != 0) begin
      fail($sformatf("channel %0d row %0d (ID %08x): hit without a valid entry for the row",
                     c, position, descriptor_row_id(row)));
    end
    predecessor = predecessor_at(c, position);
    if (hit != 0 && predecessor >= 0) begin
      if (slot_of_row[row_at(c, predecessor)] != slot) begin
        fail($sformatf("channel %0d row %0d (ID %08x): hit in slot %0d, its predecessor used slot %0d",
                       c, position, descriptor_row_id(row), slot, slot_of_row[row_at(c, predecessor)]));
      end
    end

    // A repeated row is its own predecessor, so its slot is kept only after the check.
    slot_of_row[row] = slot;
    if (set_of_commit[commit] < 0) begin
      set_of_commit[commit] = set;
    end else if (set_of_commit[commit] != set) begin
      fail($sformatf("channel %0d row %0d: commit %0d shows configuration set %0d and %0d",
                     c, position, commit, set_of_commit[commit], set));
    end
  endtask

  always @(posedge core_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic moved;
      moved = rout_valid[c] && rout_ready[c];

      // a beat that waits must hold
      if (held[c] && core_rst_n && !core_reset_pending) begin
        if (!rout_valid[c] || rout_head[c] != held_head[c] || rout_data[c] != held_data[c]) begin
          fail($sformatf("rout%0d changed valid, head or data while ready was low", c));
        end
      end
      // the head flag is 0 while valid is 0 (the interface, rout<c>_head)
      if (!rout_valid[c] && rout_head[c]) begin
        fail($sformatf("rout%0d_head is high while rout%0d_valid is low", c, c));
      end

      held[c] = rout_valid[c] && !rout_ready[c];
      held_head[c] = rout_head[c];
      held_data[c] = rout_data[c];

      if (core_reset_edges > 0 && rout_valid[c]) begin
        fail($sformatf("rout%0d_valid is high after the first core_clk edge of a core reset", c));
      end

      if (moved) begin
        if (out_beat[c] == 0) begin
          if (!rout_head[c]) begin
            fail($sformatf("channel %0d: data beat where a header was expected (row %0d)", c, out_row[c]));
          end
          check_header(c, rout_data[c]);
          first_data_seen[c] = -1;
          out_beat[c] = 1;
        end else begin
          int row;
          logic [191:0] expected;
          row = row_at(c, out_row[c]);
          if (rout_head[c]) begin
            fail($sformatf("channel %0d row %0d: header after %0d data beats", c, out_row[c], out_beat[c] - 1));
          end
          expected = exp_beats[(descriptor_expected(row) + out_alternative[c]) * ROW_BEATS + out_beat[c]];
          if (expected != rout_data[c]) begin
            report_beat_mismatch(c, out_row[c], out_beat[c], expected, rout_data[c]);
          end
          if (out_beat[c] == DATA_BEATS) begin
            latency_of_row[row] = first_data_seen[c] - 1 - capture_cycle[row];
            if (verbose) begin
              $display("channel %0d row %0d: last beat in at edge %0d, first data beat out after edge %0d, latency %0d",
                       c, out_row[c], capture_cycle[row], first_data_seen[c] - 1, latency_of_row[row]);
            end
            end_cycle_of_row[row] = cycle;
            out_beat[c] = 0;
            out_row[c] = out_row[c] + 1;
            out_count[c] = out_row[c];
            rows_checked = rows_checked + 1;
            if (rows_checked % (rows_checked < 2000 ? 50 : 4096) == 0) begin
              $display("%0d rows checked (cycle %0d)", rows_checked, cycle);
            end
          end else begin
            out_beat[c] = out_beat[c] + 1;
          end
        end
      end

      // first visible data beat of a row, for latency
      if (out_beat[c] == 1 && first_data_seen[c] < 0 && rout_valid[c] && !rout_head[c] && !moved) begin
        first_data_seen[c] = cycle;
      end
      if (out_beat[c] == 2 && first_data_seen[c] < 0) begin
        first_data_seen[c] = cycle;
      end
    end

    // rows in the block are lost once a core reset has met a clock edge
    if (core_reset_pending) begin
      core_reset_pending = 1'b0;
      core_reset_edges = 1;
      for (int c = 0; c < CHANNELS; c++) begin
        out_row[c] = next_row[c];
        out_count[c] = next_row[c];
        out_beat[c] = 0;
        held[c] = 1'b0;
      end
    end else if (!core_rst_n) begin
      core_reset_edges = core_reset_edges + 1;
    end else begin
      core_reset_edges = 0;
    end

    #0.1;
    for (int c = 0; c < CHANNELS; c++) begin
      case (out_mode[c])
        0: rout_ready[c] <= 1'b1;
        1: rout_ready[c] <= 1'b0;
        default: rout_ready[c] <= (int'(next_random() % 100) < out_percent[c]);
      endcase
    end
  end

  // AHB master

  task automatic ahb_run(input int count);
    int issued;
    int data_phase;
    issued = 0;
    data_phase = -1;
    for (int k = 0; k < count; k++) begin
      xfer_waits[k] = 0;
    end
    forever begin
      if (issued < count) begin
        ahb_hsel = xfer_select[issued];
        ahb_haddr = xfer_addr[issued];
        ahb_hwrite = xfer_write[issued];
        ahb_htrans = (issued > 0 && xfer_addr[issued] == xfer_addr[issued - 1] + 12'd4) ? 2'b11 : 2'b10;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
      end
      if (data_phase >= 0) begin
        ahb_hwdata = xfer_write[data_phase] ? xfer_data[data_phase] : 32'h0;
      end
      @(posedge fabric_clk);
      if (data_phase >= 0) begin
        if (ahb_hreadyout) begin
          xfer_rdata[data_phase] = ahb_hrdata;
          if (verbose) begin
            $display("ahb %s %03x %08x (%0d wait cycles) at cycle %0d", xfer_write[data_phase] ? "write" : "read",
                     xfer_addr[data_phase], xfer_write[data_phase] ? xfer_data[data_phase] : ahb_hrdata,
                     xfer_waits[data_phase], cycle);
          end
          if (xfer_write[data_phase] && xfer_select[data_phase] && is_software_register(xfer_addr[data_phase])) begin
            shadow[xfer_addr[data_phase][11:2]] = xfer_data[data_phase];
            shadow_known[xfer_addr[data_phase][11:2]] = 1'b1;
          end
          data_phase = -1;
        end else begin
          xfer_waits[data_phase] = xfer_waits[data_phase] + 1;
          if (xfer_waits[data_phase] > 2000) begin
            fail($sformatf("AHB data phase at %03x never ended", xfer_addr[data_phase]));
          end
        end
      end
      if (ahb_hreadyout && issued < count) begin
        data_phase = issued;
        issued = issued + 1;
      end else if (!ahb_hreadyout && issued < count && data_phase < 0) begin
        // an address phase waits for hready
        xfer_waits[issued] = xfer_waits[issued] + 1;
      end
      #0.1;
      if (issued >= count && data_phase < 0) begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        break;
      end
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value);
    xfer_addr[0] = address;
    xfer_data[0] = value;
    xfer_write[0] = 1'b1;
    xfer_select[0] = 1'b1;
    ahb_run(1);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
    xfer_addr[0] = address;
    xfer_data[0] = 32'h0;
    xfer_write[0] = 1'b0;
    xfer_select[0] = 1'b1;
    ahb_run(1);
    value = xfer_rdata[0];
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    ahb_read(address, value);
    if (value !== expected) begin
      fail($sformatf("register %03x reads %08x, expected %08x", address, value, expected));
    end
  endtask

  task automatic read_shadow(input logic [11:0] address);
    read_expect(address, shadow_known[address[11:2]] ? shadow[address[11:2]] : 32'h0);
  endtask

  task automatic write_config(input int index, input int first);
    for (int word = 0; word < 24; word++) begin
      xfer_addr[first + word] = config_address(word);
      xfer_data[first + word] = config_word(index, word);
      xfer_write[first + word] = 1'b1;
      xfer_select[first + word] = 1'b1;
    end
  endtask

  task automatic status_wait(input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] status;
    for (int poll = 0; poll < 3000; poll++) begin
      ahb_read(REG_STATUS, status);
      if ((status & mask) == value) begin
        return;
      end
    end
    fail($sformatf("STATUS %08x never matched %08x under mask %08x", status, value, mask));
  endtask

  // resets

  task automatic core_reset_begin();
    core_rst_n = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (barrier[c] >= 0) begin
        next_row[c] = barrier[c];
        barrier[c] = -1;
      end else if (beat_index[c] > 0 || out_count[c] < sent_count[c] || out_beat[c] > 0) begin
        fail($sformatf("channel %0d: core reset with rows in the block but no boundary in the script", c));
      end
      sent_count[c] = next_row[c];
      row_active[c] = 1'b0;
      presenting[c] = 1'b0;
      beat_index[c] = 0;
      gap_loaded[c] = 1'b0;
      headers_since_reset[c] = 0;
      hits_since_reset[c] = 0;
    end
    for (int k = 0; k < MAX_CONFIGS; k++) begin
      set_of_commit[k] = -1;
    end
    core_reset_pending = 1'b1;
    #0.01;
    if (rin_ready != '0) begin
      fail($sformatf("rin ready %b did not fall with core_rst_n", rin_ready));
    end
  endtask

  // The fabric side is not reset by a core reset, so an access then takes no wait state.
  task automatic fabric_access_after(input int flags, input logic core_only);
    if ((flags & RESET_WRITE_AFTER) != 0) begin
      ahb_write(REG_BETA1, 32'h3F12_3456);
      if (core_only && xfer_waits[0] != 0) begin
        fail($sformatf("AHB write after core reset waited %0d cycles", xfer_waits[0]));
      end
      $display("AHB write in the first cycle after reset: %0d wait cycles", xfer_waits[0]);
      read_shadow(REG_BETA1);
    end
    if ((flags & RESET_READ_AFTER) != 0 && !core_only) begin
      logic [31:0] value;
      ahb_read(REG_ROWS, value);
      if (value != 0 && value > 32'(headers_since_reset[0])) begin
        fail($sformatf("ROWS0 reads %0d after fabric reset, only %0d headers were accepted", value,
                       headers_since_reset[0]));
      end
      $display("ROWS0 in the first cycle after fabric reset: %0d (%0d wait cycles)", value, xfer_waits[0]);
    end
    if ((flags & RESET_READ_AFTER) != 0) begin
      read_shadow(REG_BETA2);
      if (core_only && xfer_waits[0] != 0) begin
        fail($sformatf("AHB read after core reset waited %0d cycles", xfer_waits[0]));
      end
      $display("AHB read in the first cycle after reset: %0d wait cycles", xfer_waits[0]);
    end
  endtask

  task automatic run_reset(input int flags, input int core_cycles, input int fabric_cycles, input int delay_limit);
    int delay;
    logic core;
    logic fabric;
    core = (flags & RESET_CORE) != 0;
    fabric = (flags & RESET_FABRIC) != 0;
    delay = 0;
    if ((flags & RESET_RANDOM) != 0 && delay_limit > 0) begin
      delay = int'(next_random() % delay_limit);
    end

    // choose the point of assertion
    if (core) begin
      repeat (delay) @(posedge core_clk);
      if ((flags & RESET_MID_BEAT) != 0) begin
        for (int k = 0; k < 1000; k++) begin
          @(posedge core_clk);
          #0.5;
          if (rin_valid[0] && rin_ready[0]) begin
            break;
          end
        end
      end else begin
        @(posedge core_clk);
        #(0.2 + real'(next_random() % 700) / 1000.0);
      end
    end else begin
      repeat (delay) @(posedge fabric_clk);
      @(posedge fabric_clk);
      #(0.2 + real'(next_random() % 1500) / 1000.0);
    end
    $display("reset: core %0d fabric %0d after %0d cycles (core %0d cycles, fabric %0d cycles) at cycle %0d",
             core, fabric, delay, core ? core_cycles : 0, fabric ? fabric_cycles : 0, cycle);

    if (fabric) begin
      fabric_rst_n = 1'b0;
      shadow_known = '0;
    end
    if (core) begin
      core_reset_begin();
    end

    fork
      begin
        if (core) begin
          fork
            begin
              repeat (core_cycles) @(posedge core_clk);
              #0.3;
              core_rst_n = 1'b1;
            end
            begin
              if ((flags & RESET_STATUS_DURING) != 0 && core_cycles > 120) begin
                logic [31:0] status;
                repeat (100) @(posedge core_clk);
                ahb_read(REG_STATUS, status);
                if (status[1] !== 1'b0) begin
                  fail($sformatf("STATUS.CORE_READY is set during core reset (STATUS %08x)", status));
                end
                if ((flags & RESET_COMMIT_DURING) != 0) begin
                  ahb_write(REG_CTRL, 32'h1);
                  $display("commit during core reset: %0d wait cycles", xfer_waits[0]);
                  if (xfer_waits[0] != 0) begin
                    fail("a commit while the core is in reset had wait states");
                  end
                end
              end
            end
          join
          if (!fabric) begin
            fabric_access_after(flags, 1'b1);
          end
        end
      end
      begin
        if (fabric) begin
          if ((flags & RESET_ACCESS_DURING) != 0) begin
            fork
              begin
                repeat (fabric_cycles) @(posedge fabric_clk);
                #0.3;
                fabric_rst_n = 1'b1;
              end
              begin
                repeat (2) @(posedge fabric_clk);
                #0.1;
                ahb_write(REG_BETA2, 32'h4000_0001);
              end
            join
            read_shadow(REG_BETA2);
            fabric_access_after(flags, 1'b0);
          end else begin
            repeat (fabric_cycles) @(posedge fabric_clk);
            #0.3;
            fabric_rst_n = 1'b1;
            fabric_access_after(flags, 1'b0);
          end
        end
      end
    join
  endtask

  // script

  task automatic wait_quiet();
    for (int k = 0; k < WAIT_LIMIT; k++) begin
      logic quiet;
      quiet = 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        if (row_active[c] || may_start(c) || out_count[c] < sent_count[c] || out_beat[c] > 0) begin
          quiet = 1'b0;
        end
        if (next_row[c] < release_limit[c] && next_row[c] < channel_count[c]) begin
          quiet = 1'b0;
        end
      end
      if (quiet) begin
        return;
      end
      @(posedge core_clk);
    end
    fail("timeout waiting for every released row to leave the block");
  endtask

  task automatic check_counters();
    logic [31:0] value;
    logic match;
    wait_quiet();
    for (int poll = 0; poll < 200; poll++) begin
      match = 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        ahb_read(12'(REG_ROWS + 4 * c), value);
        if (value != 32'(headers_since_reset[c])) begin
          match = 1'b0;
        end
        ahb_read(12'(REG_HITS + 4 * c), value);
        if (value != 32'(hits_since_reset[c])) begin
          match = 1'b0;
        end
      end
      if (match) begin
        $display("counters: ROWS %0d %0d %0d %0d, HITS %0d %0d %0d %0d",
                 headers_since_reset[0], headers_since_reset[1], headers_since_reset[2], headers_since_reset[3],
                 hits_since_reset[0], hits_since_reset[1], hits_since_reset[2], hits_since_reset[3]);
        return;
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      ahb_read(12'(REG_ROWS + 4 * c), value);
      if (value != 32'(headers_since_reset[c])) begin
        fail($sformatf("ROWS%0d reads %0d, %0d headers were accepted", c, value, headers_since_reset[c]));
      end
      ahb_read(12'(REG_HITS + 4 * c), value);
      if (value != 32'(hits_since_reset[c])) begin
        fail($sformatf("HITS%0d reads %0d, %0d rows left with hit set", c, value, hits_since_reset[c]));
      end
    end
  endtask

  task automatic print_figures(input int first, input int last);
    int worst;
    real rate;
    worst = 0;
    rate = 0.0;
    for (int c = 0; c < CHANNELS; c++) begin
      int span;
      $display("isolated row latency, channel %0d: %0d cycles", c, latency_of_row[row_at(c, 0)]);
      for (int k = 0; k < last && k < channel_count[c]; k++) begin
        if (latency_of_row[row_at(c, k)] > worst) begin
          worst = latency_of_row[row_at(c, k)];
        end
      end
      span = end_cycle_of_row[row_at(c, last - 1)] - end_cycle_of_row[row_at(c, first)];
      $display("channel %0d: %0d rows in %0d cycles, %0.2f cycles a row", c, last - 1 - first, span,
               real'(span) / real'(last - 1 - first));
      rate = rate + real'(last - 1 - first) / real'(span);
    end
    $display("block: %0.2f cycles a row", 1.0 / rate);
    $display("FIGURE row_interval_cycles %0d", $rtoi(1.0 / rate + 0.5));
    $display("FIGURE latency_cycles %0d", worst);

    // hold both figures to the specification's limits
    if (worst > LATENCY_LIMIT) begin
      fail($sformatf("latency of %0d cycles is over the limit of %0d", worst, LATENCY_LIMIT));
    end
    if ($rtoi(1.0 / rate + 0.5) > ROW_INTERVAL_LIMIT) begin
      fail($sformatf("row interval of %0.2f cycles is over the limit of %0d", 1.0 / rate, ROW_INTERVAL_LIMIT));
    end
  endtask

  task automatic finish_run();
    wait_quiet();
    repeat (50) @(posedge core_clk);
    for (int c = 0; c < CHANNELS; c++) begin
      if (next_row[c] != channel_count[c]) begin
        fail($sformatf("channel %0d: the script released %0d of %0d rows", c, next_row[c], channel_count[c]));
      end
      if (out_count[c] != channel_count[c] || out_beat[c] != 0) begin
        fail($sformatf("channel %0d: %0d of %0d rows came out", c, out_count[c], channel_count[c]));
      end
    end
    $display("%0d rows checked in %0d core cycles", rows_checked, cycle);
    if (error_count > 0) begin
      error_limit = 0;
      fail($sformatf("%0d mismatches", error_count));
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic run_script();
    for (int pc = 0; pc < command_count; pc++) begin
      logic [63:0] command;
      int op;
      int a;
      int b;
      int value;
      command = script[pc];
      waiting_for = $sformatf("script command %0d (%016x)", pc, command);
      op = int'(command[63:56]);
      a = int'(command[55:48]);
      b = int'(command[47:32]);
      value = int'(command[31:0]);
      case (op)
        OP_END: begin
          finish_run();
          return;
        end
        OP_PHASE: begin
          phase_number = value;
          $display("phase %0d at cycle %0d", value, cycle);
        end
        OP_CFG_WRITE: begin
          write_config(value, 0);
          ahb_run(24);
        end
        OP_CTRL: begin
          ahb_write(REG_CTRL, 32'(value));
          $display("commit %08x written at cycle %0d", value, cycle);
        end
        OP_WAIT_XFER: begin
          status_wait(32'h1, 32'h0);
        end
        OP_RELEASE: begin
          for (int c = 0; c < CHANNELS; c++) begin
            if (a[c]) begin
              release_limit[c] = value;
            end
          end
        end
        OP_WAIT_SENT: begin
          for (int c = 0; c < CHANNELS; c++) begin
            if (a[c]) begin
              int k;
              for (k = 0; k < WAIT_LIMIT && sent_count[c] < value; k++) begin
                @(posedge core_clk);
              end
              if (sent_count[c] < value) begin
                fail($sformatf("timeout waiting for channel %0d to send %0d rows (sent %0d)", c, value, sent_count[c]));
              end
            end
          end
        end
        OP_WAIT_OUT: begin
          for (int c = 0; c < CHANNELS; c++) begin
            if (a[c]) begin
              int k;
              for (k = 0; k < WAIT_LIMIT && out_count[c] < value; k++) begin
                @(posedge core_clk);
              end
              if (out_count[c] < value) begin
                fail($sformatf("timeout waiting for channel %0d output row %0d (out %0d, sent %0d)",
                               c, value, out_count[c], sent_count[c]));
              end
            end
          end
        end
        OP_OUT_MODE: begin
          for (int c = 0; c < CHANNELS; c++) begin
            if (a[c]) begin
              out_mode[c] = b;
              out_percent[c] = value;
            end
          end
        end
        OP_IN_MODE: begin
          for (int c = 0; c < CHANNELS; c++) begin
            if (a[c]) begin
              gap_percent[c] = value;
            end
          end
        end
        OP_WAIT_CORE: begin
          repeat (value) @(posedge core_clk);
        end
        OP_WAIT_FABRIC: begin
          repeat (value) @(posedge fabric_clk);
          #0.1;
        end
        OP_SKIP: begin
          for (int c = 0; c < CHANNELS; c++) begin
            if (a[c]) begin
              barrier[c] = value;
            end
          end
        end
        OP_RESET: begin
          run_reset(a | ((value >>> 28) & 'hF) << 8, b, value & 'hFFFF, (value >>> 16) & 'hFFF);
        end
        OP_COUNTERS: begin
          check_counters();
        end
        OP_NO_READY: begin
          no_ready_valid_cycles = 0;
          no_ready_window = 1'b1;
          repeat (value) @(posedge core_clk);
          no_ready_window = 1'b0;
          $display("no rin ready for %0d cycles (%0d channel cycles with valid high)", value, no_ready_valid_cycles);
        end
        OP_READ: begin
          read_expect(12'(b), 32'(value));
        end
        OP_WRITE: begin
          ahb_write(12'(b), 32'(value));
        end
        OP_WRITE_UNSELECTED: begin
          xfer_addr[0] = 12'(b);
          xfer_data[0] = 32'(value);
          xfer_write[0] = 1'b1;
          xfer_select[0] = 1'b0;
          ahb_run(1);
        end
        OP_STATUS: begin
          logic [31:0] status;
          ahb_read(REG_STATUS, status);
          if ((status & 32'(b)) != 32'(value)) begin
            fail($sformatf("STATUS reads %08x, expected %08x under mask %08x", status, value, b));
          end
        end
        OP_STATUS_WAIT: begin
          status_wait(32'(b), 32'(value));
        end
        OP_COMMIT_BUSY: begin
          logic [31:0] status;
          xfer_addr[0] = REG_CTRL;
          xfer_data[0] = 32'(a);
          xfer_addr[1] = REG_STEP;
          xfer_data[1] = config_step(b);
          xfer_addr[2] = REG_CTRL;
          xfer_data[2] = 32'(a);
          for (int k = 0; k < 3; k++) begin
            xfer_write[k] = 1'b1;
            xfer_select[k] = 1'b1;
          end
          ahb_run(3);
          $display("second commit waited %0d cycles in its data phase", xfer_waits[2]);
          if (xfer_waits[2] == 0) begin
            fail("a commit written while a transfer was busy was not extended");
          end
          ahb_read(REG_STATUS, status);
          if (status[0] !== 1'b1) begin
            fail($sformatf("STATUS.BUSY is clear right after a commit (STATUS %08x)", status));
          end
        end
        OP_COMMIT_THEN_WRITE: begin
          xfer_addr[0] = REG_CTRL;
          xfer_data[0] = 32'h1;
          xfer_write[0] = 1'b1;
          xfer_select[0] = 1'b1;
          write_config(b, 1);
          ahb_run(25);
          $display("commit followed by register writes at cycle %0d", cycle);
        end
        OP_FIGURES: begin
          print_figures(b, value);
        end
        OP_REPEAT: begin
          for (int c = 0; c < CHANNELS; c++) begin
            if (a[c]) begin
              repeat_from[c] = channel_count[c] - 1;
              channel_count[c] = value;
              $display("channel %0d repeats its row %0d up to %0d rows", c, repeat_from[c], value);
            end
          end
        end
        default: begin
          fail($sformatf("unknown script operation %02x", op));
        end
      endcase
    end
    fail("script ended without END");
  endtask

  // start

  initial begin
    string path;
    for (int c = 0; c < CHANNELS; c++) begin
      rin_data[c] = '0;
      next_row[c] = 0;
      beat_index[c] = 0;
      gap_left[c] = 0;
      release_limit[c] = 0;
      barrier[c] = -1;
      sent_count[c] = 0;
      gap_percent[c] = 0;
      headers_since_reset[c] = 0;
      out_row[c] = 0;
      out_count[c] = 0;
      out_beat[c] = 0;
      out_alternative[c] = 0;
      out_mode[c] = 0;
      out_percent[c] = 100;
      first_data_seen[c] = -1;
      hits_since_reset[c] = 0;
      last_commit[c] = 0;
      held_data[c] = '0;
      channel_count[c] = 0;
      repeat_from[c] = -1;
    end
    for (int k = 0; k < MAX_CONFIGS; k++) begin
      set_of_commit[k] = -1;
    end
    for (int k = 0; k < MAX_ROWS; k++) begin
      capture_cycle[k] = 0;
      slot_of_row[k] = -1;
      latency_of_row[k] = 0;
      end_cycle_of_row[k] = 0;
    end
    for (int k = 0; k < 1024; k++) begin
      shadow[k] = '0;
    end

    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("errors=%d", error_limit));
    void'($value$plusargs("cases=%s", cases_dir));
    if ($value$plusargs("seed=%d", random_state)) begin
      random_state = random_state ^ 32'h9E37_79B9;
    end
    for (int k = 0; k < test_name.len(); k++) begin
      random_state = (random_state ^ 32'(test_name[k])) * 32'h0100_0193;
    end
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    path = {cases_dir, "/", test_name};
    $display("test %s, vectors in %s", test_name, path);
    $readmemh({path, "/meta.hex"}, meta);
    row_count = int'(meta[0]);
    command_count = int'(meta[1]);
    config_count = int'(meta[2]);
    watchdog_cycles = int'(meta[3]);
    if (row_count > MAX_ROWS || command_count > MAX_COMMANDS || config_count > MAX_CONFIGS ||
        int'(meta[4]) > MAX_IN_BEATS || int'(meta[5]) > MAX_EXP_BEATS) begin
      fail("vectors are larger than the testbench memories");
    end
    $readmemh({path, "/script.hex"}, script, 0, command_count - 1);
    $readmemh({path, "/config.hex"}, config_words, 0, config_count * 32 - 1);
    $readmemh({path, "/rows.hex"}, row_descriptor, 0, row_count - 1);
    $readmemh({path, "/in.hex"}, in_beats, 0, int'(meta[4]) - 1);
    $readmemh({path, "/exp.hex"}, exp_beats, 0, int'(meta[5]) - 1);
    for (int row = 0; row < row_count; row++) begin
      int c;
      c = descriptor_channel(row);
      channel_row[c][channel_count[c]] = row;
      channel_count[c] = channel_count[c] + 1;
    end
    $display("%0d rows (%0d %0d %0d %0d by channel), %0d commands, %0d configurations, watchdog %0d cycles",
             row_count, channel_count[0], channel_count[1], channel_count[2], channel_count[3],
             command_count, config_count, watchdog_cycles);
    // hold test_mode during the first reset, where the bypass and the synchronizers agree
    fork
      begin
        test_mode = 1'b1;
        #5.0;
        test_mode = 1'b0;
      end
    join_none
    run_script();
  end

endmodule
