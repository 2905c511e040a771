// Latency trace of one row

`timescale 1ns/1ps

// Wraps the testbench and prints one line for each core_clk edge around the first row of
// channel 0: which handshakes and valids of that row's path are high at the edge, with edges
// counted from the one that captures the row's last data beat in the south input register.
// Only the trace target builds it, since the sign-off bench may not reach inside the design.
module latency_trace;

  row_updater_tb bench ();

  localparam int BEFORE = 3;
  localparam int AFTER = 34;

  int data_beats = 0;
  int start = -1;
  string history [$];

  function automatic string flag(string name, logic value);
    return value ? name : {name.len(){"."}};
  endfunction

  always @(posedge bench.core_clk) begin
    string line;
    int offset;

    // the columns, in the order of the path
    line = {flag("rin", bench.rin_valid[0] && bench.rin_ready[0] && !bench.rin_head[0]), " ",
            flag("pop", bench.dut.u_dispatcher_0.beat_pop && !bench.dut.u_dispatcher_0.beat_head), " ",
            flag("part", bench.dut.row_valid[0] && !bench.dut.row_head[0]), " ",
            flag("take", bench.dut.u_partition_0.data_take), " ",
            flag("last", bench.dut.u_partition_0.beat_valid && bench.dut.u_partition_0.beat_last), " ",
            flag("sum", bench.dut.u_partition_0.sum_valid), " ",
            flag("state", bench.dut.u_partition_0.scalar_state_valid), " ",
            flag("soon", bench.dut.u_partition_0.scale_soon), " ",
            flag("feed", bench.dut.u_partition_0.u_apply_control.feed), " ",
            flag("done", bench.dut.u_partition_0.scalar_done), " ",
            flag("lanes", bench.dut.u_partition_0.u_apply_control.out_now), " ",
            flag("push", bench.dut.u_partition_0.push_valid), " ",
            flag("upd", bench.dut.upd_valid[0]), " ",
            flag("merge", bench.dut.merge_valid[0]), " ",
            flag("rout", bench.rout_valid[0] && !bench.rout_head[0])};

    // count the first row's data beats at the south input register
    if (start < 0 && bench.rin_valid[0] && bench.rin_ready[0] && !bench.rin_head[0]) begin
      data_beats = data_beats + 1;
      if (data_beats == 32) begin
        start = bench.cycle;
        $display("trace: channel 0, first row, last data beat captured at cycle %0d (edge +0)", start);
        for (int k = 0; k < history.size(); k++) begin
          $display("trace: edge %0d %s", k - history.size(), history[k]);
        end
      end
    end

    if (start < 0) begin
      history.push_back(line);
      if (history.size() > BEFORE) begin
        void'(history.pop_front());
      end
    end else begin
      offset = bench.cycle - start;
      if (offset <= AFTER) begin
        $display("trace: edge %0s%0d %s", offset > 0 ? "+" : "", offset, line);
      end
    end
  end

endmodule
