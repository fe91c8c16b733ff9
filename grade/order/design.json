{
  "top": "solano_tme",
  "files": [
    "build/1ghz/order/src/rtl/solano_pkg.sv",
    "build/1ghz/order/src/rtl/sync_bit.sv",
    "build/1ghz/order/src/rtl/reset_sync.sv",
    "build/1ghz/order/src/rtl/clock_gate.sv",
    "build/1ghz/order/src/rtl/sram_256x64.sv",
    "build/1ghz/order/src/rtl/sram_256x32.sv",
    "build/1ghz/order/src/rtl/smp_capture.sv",
    "build/1ghz/order/src/rtl/buffer_bank.sv",
    "build/1ghz/order/src/rtl/replay.sv",
    "build/1ghz/order/src/rtl/offset_inject.sv",
    "build/1ghz/order/src/rtl/branch_metric.sv",
    "build/1ghz/order/src/rtl/acs_cell.sv",
    "build/1ghz/order/src/rtl/acs_array.sv",
    "build/1ghz/order/src/rtl/survivor_exchange.sv",
    "build/1ghz/order/src/rtl/prbs15.sv",
    "build/1ghz/order/src/rtl/event_tracker.sv",
    "build/1ghz/order/src/rtl/margin_classifier.sv",
    "build/1ghz/order/src/rtl/offset_lane.sv",
    "build/1ghz/order/src/rtl/tally.sv",
    "build/1ghz/order/src/rtl/sequencer.sv",
    "build/1ghz/order/src/rtl/reg_file.sv",
    "build/1ghz/order/src/rtl/ring_crossing.sv",
    "build/1ghz/order/src/rtl/ring_if.sv",
    "build/1ghz/order/src/rtl/solano_tme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/1ghz/order/src/tb/solano_tme_tb.sv"
    ],
    "inc": [
      "build/1ghz/order/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=prbs_clean,idle_sector",
      "+test=smp_reset,clear_done_reset",
      "+test=ring_reset,phase_sweep +ring_period_ns=10.007",
      "+test=reset_pulse",
      "+test=overflow,clear_done",
      "+test=hold_clear,sweep_order",
      "+test=ring_protocol,freed_midsector",
      "+test=tally_rmw,bursts",
      "+test=lane_clear",
      "+test=lane_clear_collide",
      "+test=lane_clear_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/1ghz/order/src/model/",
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
