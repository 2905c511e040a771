{
  "top": "update_partition",
  "files": [
    "rtl/fp_pkg.sv",
    "rtl/row_updater_pkg.sv",
    "rtl/ahb_slave.sv",
    "rtl/apply_control.sv",
    "rtl/apply_lane.sv",
    "rtl/apply_read.sv",
    "rtl/bf16_round.sv",
    "rtl/bf16_square.sv",
    "rtl/clock_gate.sv",
    "rtl/config_crossing.sv",
    "rtl/config_sets.sv",
    "rtl/csa_tree.sv",
    "rtl/delay_buffer.sv",
    "rtl/dispatcher.sv",
    "rtl/event_counter.sv",
    "rtl/fp32_add.sv",
    "rtl/fp32_mul.sv",
    "rtl/fp32_mul_round.sv",
    "rtl/ingest.sv",
    "rtl/merge.sv",
    "rtl/north_output.sv",
    "rtl/partition_input.sv",
    "rtl/partition_output.sv",
    "rtl/regfile_128x64.sv",
    "rtl/reset_sync.sv",
    "rtl/row_queue.sv",
    "rtl/row_scalar.sv",
    "rtl/row_state.sv",
    "rtl/row_table.sv",
    "rtl/rsqrt.sv",
    "rtl/rsqrt_seed.sv",
    "rtl/scalar_control.sv",
    "rtl/slot_store.sv",
    "rtl/south_input.sv",
    "rtl/square_sum.sv",
    "rtl/status_crossing.sv",
    "rtl/sync_2ff.sv",
    "rtl/update_partition.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "row_updater_tb",
    "files": [
      "rtl/row_updater.sv",
      "tb/row_updater_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=hits",
      "+test=commits",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_min",
      "+test=powerup",
      "+test=eviction",
      "+test=flush",
      "+test=arith"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_partition_0"
  },
  "spec": "doc/plan.rst",
  "model": "model/row_updater_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/update_partition/config.mk",
    "sdc": [
      "constraints/update_partition.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
