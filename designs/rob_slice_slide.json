{
  "top": "rob_slice",
  "files": [
    "build/slide/src/rtl/rob_pkg.sv",
    "build/slide/src/rtl/sram_context.sv",
    "build/slide/src/rtl/sram_slot.sv",
    "build/slide/src/rtl/sram_wheel.sv",
    "build/slide/src/rtl/context_store.sv",
    "build/slide/src/rtl/slot_store.sv",
    "build/slide/src/rtl/window_update.sv",
    "build/slide/src/rtl/event_select.sv",
    "build/slide/src/rtl/ingress_queue.sv",
    "build/slide/src/rtl/timer_wheel.sv",
    "build/slide/src/rtl/release_sequencer.sv",
    "build/slide/src/rtl/slice_regs.sv",
    "build/slide/src/rtl/rob_slice.sv"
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
      "build/slide/src/rtl/flop_fifo.sv",
      "build/slide/src/rtl/reset_pipeline.sv",
      "build/slide/src/rtl/gtpu_parser.sv",
      "build/slide/src/rtl/skid_buffer.sv",
      "build/slide/src/rtl/steer.sv",
      "build/slide/src/rtl/slice_feeder.sv",
      "build/slide/src/rtl/release_output.sv",
      "build/slide/src/rtl/release_merge.sv",
      "build/slide/src/rtl/top_regs.sv",
      "build/slide/src/rtl/axil_slave.sv",
      "build/slide/src/rtl/reg_bridge.sv",
      "build/slide/src/rtl/tick_prescaler.sv",
      "build/slide/src/rtl/rob_top.sv",
      "build/slide/src/model/rob_model_pkg.sv",
      "build/slide/src/tb/rob_bench_pkg.sv",
      "build/slide/src/tb/rob_bench_if.sv",
      "build/slide/src/tb/rob_tests_pkg.sv",
      "build/slide/src/tb/rob_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +revision=slide",
      "+test=slide_windows +revision=slide",
      "+test=slide_slots +revision=slide",
      "+test=slide_counter +revision=slide",
      "+test=windows +revision=slide",
      "+test=fragments +revision=slide",
      "+test=slots +revision=slide",
      "+test=timeouts +revision=slide +wheel_cases",
      "+test=registers +revision=slide",
      "+test=latency +revision=slide",
      "+test=stalls +seed=3 +revision=slide",
      "+test=sweep +seed=5 +revision=slide"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/slide/src/model/rob_model_pkg.sv",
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
