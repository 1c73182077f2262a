{
  "top": "je_top",
  "files": [
    "rtl/je_pkg.sv",
    "rtl/je_front_pkg.sv",
    "rtl/je_back_pkg.sv",
    "rtl/je_back_transform.sv",
    "rtl/je_boys.sv",
    "rtl/je_boys_table.sv",
    "rtl/je_bra_input.sv",
    "rtl/je_bra_queue.sv",
    "rtl/je_broadcast.sv",
    "rtl/je_broadcast_input.sv",
    "rtl/je_clock_gate.sv",
    "rtl/je_collector.sv",
    "rtl/je_contraction.sv",
    "rtl/je_core_registers.sv",
    "rtl/je_crossbar.sv",
    "rtl/je_density_fetch.sv",
    "rtl/je_dispatcher.sv",
    "rtl/je_drain.sv",
    "rtl/je_fp32_fma.sv",
    "rtl/je_fp32_mul.sv",
    "rtl/je_fp32_to_fp64.sv",
    "rtl/je_fp64_add.sv",
    "rtl/je_fp64_fma.sv",
    "rtl/je_fp_engine.sv",
    "rtl/je_fp_lzc.sv",
    "rtl/je_fp_round.sv",
    "rtl/je_jstore.sv",
    "rtl/je_ket_store.sv",
    "rtl/je_lane.sv",
    "rtl/je_level_file.sv",
    "rtl/je_lite_registers.sv",
    "rtl/je_partial_sums.sv",
    "rtl/je_ram_256x64.sv",
    "rtl/je_rbank.sv",
    "rtl/je_recursion.sv",
    "rtl/je_regfile_128x64.sv",
    "rtl/je_regfile_64x64.sv",
    "rtl/je_reset_sync.sv",
    "rtl/je_setup.sv",
    "rtl/je_slice.sv",
    "rtl/je_slice_back.sv",
    "rtl/je_slice_control.sv",
    "rtl/je_stream_input.sv",
    "rtl/je_stream_output.sv",
    "rtl/je_toggle_command.sv",
    "rtl/je_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "lite_clk",
      "period_ns": 1.904,
      "target_ns": 1.905
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "je_tb",
    "files": [
      "tb/je_stream_source.sv",
      "tb/je_stream_sink.sv",
      "tb/je_lite_master.sv",
      "tb/je_reset_monitor.sv",
      "tb/je_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=backpressure +seed=2",
      "+test=dd +seed=3",
      "+test=reset_core",
      "+test=reset_lite",
      "+test=events",
      "+test=reload",
      "+test=release +seed=4",
      "+test=framing",
      "+test=registers",
      "+test=random +case=mixed +seed=5"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/engine.py",
  "macros": [
    "je_slice",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/je_top_func.sdc",
      "constraints/je_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_quartet",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
