{
  "top": "solano_tme",
  "files": [
    "build/order/src/rtl/solano_pkg.sv",
    "build/order/src/rtl/sync_bit.sv",
    "build/order/src/rtl/reset_sync.sv",
    "build/order/src/rtl/clock_gate.sv",
    "build/order/src/rtl/sram_256x64.sv",
    "build/order/src/rtl/sram_256x32.sv",
    "build/order/src/rtl/smp_capture.sv",
    "build/order/src/rtl/buffer_bank.sv",
    "build/order/src/rtl/replay.sv",
    "build/order/src/rtl/offset_inject.sv",
    "build/order/src/rtl/branch_metric.sv",
    "build/order/src/rtl/acs_cell.sv",
    "build/order/src/rtl/acs_array.sv",
    "build/order/src/rtl/survivor_exchange.sv",
    "build/order/src/rtl/prbs15.sv",
    "build/order/src/rtl/event_tracker.sv",
    "build/order/src/rtl/margin_classifier.sv",
    "build/order/src/rtl/offset_lane.sv",
    "build/order/src/rtl/tally.sv",
    "build/order/src/rtl/sequencer.sv",
    "build/order/src/rtl/reg_file.sv",
    "build/order/src/rtl/ring_crossing.sv",
    "build/order/src/rtl/ring_if.sv",
    "build/order/src/rtl/solano_tme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_ring",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "solano_tme_tb",
    "files": [
      "build/order/src/tb/solano_tme_tb.sv"
    ],
    "inc": [
      "build/order/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=prbs_clean,idle_sector",
      "+test=smp_reset",
      "+test=ring_reset",
      "+test=reset_pulse",
      "+test=overflow",
      "+test=hold_clear,sweep_order",
      "+test=ring_protocol,freed_midsector",
      "+test=tally_rmw,bursts",
      "+test=lane_clear",
      "+test=lane_clear_collide",
      "+test=lane_clear_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/order/src/model/",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
