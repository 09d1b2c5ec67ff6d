{
  "top": "rob_top",
  "files": [
    "rtl/rob_pkg.sv",
    "rtl/sram_context.sv",
    "rtl/sram_slot.sv",
    "rtl/sram_wheel.sv",
    "rtl/context_store.sv",
    "rtl/slot_store.sv",
    "rtl/window_update.sv",
    "rtl/event_select.sv",
    "rtl/ingress_queue.sv",
    "rtl/timer_wheel.sv",
    "rtl/release_sequencer.sv",
    "rtl/slice_regs.sv",
    "rtl/rob_slice.sv",
    "rtl/flop_fifo.sv",
    "rtl/reset_pipeline.sv",
    "rtl/gtpu_parser.sv",
    "rtl/skid_buffer.sv",
    "rtl/steer.sv",
    "rtl/slice_feeder.sv",
    "rtl/release_output.sv",
    "rtl/release_merge.sv",
    "rtl/top_regs.sv",
    "rtl/axil_slave.sv",
    "rtl/reg_bridge.sv",
    "rtl/tick_prescaler.sv",
    "rtl/rob_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "axil_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rob_tb",
    "files": [
      "model/rob_model_pkg.sv",
      "tb/rob_bench_pkg.sv",
      "tb/rob_bench_if.sv",
      "tb/rob_tests_pkg.sv",
      "tb/rob_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=windows",
      "+test=fragments",
      "+test=slots",
      "+test=timeouts",
      "+test=registers",
      "+test=parser",
      "+test=resets",
      "+test=storm +seed=2",
      "+test=latency",
      "+test=stalls +seed=3",
      "+test=sweep +seed=5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rob_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "rob_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rob_top/config.mk",
    "sdc": [
      "constraints/rob_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
