{
  "top": "me_top",
  "files": [
    "rtl/me_pkg.sv",
    "rtl/common/me_clock_gate.sv",
    "rtl/common/me_reset_sync.sv",
    "rtl/common/me_sram_256x128.sv",
    "rtl/common/me_sram_256x32.sv",
    "rtl/common/me_sram_256x64.sv",
    "rtl/part/me_bank_shifter.sv",
    "rtl/part/me_best_tracker.sv",
    "rtl/part/me_block_records.sv",
    "rtl/part/me_cost_unit.sv",
    "rtl/part/me_ctu_control.sv",
    "rtl/part/me_fwd_input.sv",
    "rtl/part/me_part.sv",
    "rtl/part/me_quarter_former.sv",
    "rtl/part/me_result_output.sv",
    "rtl/part/me_sad_array.sv",
    "rtl/part/me_sad_column.sv",
    "rtl/part/me_search_core.sv",
    "rtl/part/me_search_sequencer.sv",
    "rtl/part/me_window_loader.sv",
    "rtl/top/me_axil_regs.sv",
    "rtl/top/me_clock_divider.sv",
    "rtl/top/me_fwd_slice.sv",
    "rtl/top/me_lambda.sv",
    "rtl/top/me_rc_decoder.sv",
    "rtl/top/me_request_path.sv",
    "rtl/top/me_reset_ctrl.sv",
    "rtl/top/me_result_merger.sv",
    "rtl/top/me_result_slice.sv",
    "rtl/top/me_scan_lockup.sv",
    "rtl/top/me_skid_buffer.sv",
    "rtl/top/me_status_counters.sv",
    "rtl/top/me_stream_entry.sv",
    "rtl/top/me_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "me_top_tb",
    "files": [
      "tb/me_top_bench_pkg.sv",
      "tb/me_top_fetch.sv",
      "tb/me_top_rate_control.sv",
      "tb/me_top_axil_master.sv",
      "tb/me_top_collector.sv",
      "tb/me_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=held_partition",
      "+test=backpressure",
      "+test=axil",
      "+test=reset_core",
      "+test=reset_register",
      "+test=reset_both",
      "+test=reset_phase",
      "+test=bitmap_during_search"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/me_model.py",
  "macros": [
    "me_part",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/me_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "ctus_per_second_at_8_columns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
