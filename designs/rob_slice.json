{
  "top": "rob_slice",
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
    "rtl/rob_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rob_tb",
    "files": [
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
      "rtl/rob_top.sv",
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
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=timeouts",
      "+test=sweep +seed=5",
      "+test=pair_stream",
      "+test=pair_timeout",
      "+test=pair_bank",
      "+test=pair_bank +bank=1",
      "+test=rearm",
      "+test=expiry_wait",
      "+test=expiry_wait +windows=2",
      "+test=rearm_clear"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rob_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rob_slice/config.mk",
    "sdc": [
      "constraints/rob_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
