{
  "top": "row_updater",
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
    "rtl/row_updater.sv",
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
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "row_updater_tb",
    "files": [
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
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/row_updater_model.py",
  "macros": [
    "fakeregfile_128x64",
    "update_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/row_updater/config.mk",
    "sdc": [
      "constraints/row_updater.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
