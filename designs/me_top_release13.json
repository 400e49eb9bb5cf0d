{
  "top": "me_top",
  "files": [
    "build/release13-source/rtl/me_pkg.sv",
    "build/release13-source/rtl/common/me_clock_gate.sv",
    "build/release13-source/rtl/common/me_reset_sync.sv",
    "build/release13-source/rtl/common/me_sram_256x128.sv",
    "build/release13-source/rtl/common/me_sram_256x32.sv",
    "build/release13-source/rtl/common/me_sram_256x64.sv",
    "build/release13-source/rtl/part/me_bank_shifter.sv",
    "build/release13-source/rtl/part/me_best_tracker.sv",
    "build/release13-source/rtl/part/me_block_records.sv",
    "build/release13-source/rtl/part/me_cost_unit.sv",
    "build/release13-source/rtl/part/me_ctu_control.sv",
    "build/release13-source/rtl/part/me_fwd_input.sv",
    "build/release13-source/rtl/part/me_part.sv",
    "build/release13-source/rtl/part/me_quarter_former.sv",
    "build/release13-source/rtl/part/me_result_output.sv",
    "build/release13-source/rtl/part/me_sad_array.sv",
    "build/release13-source/rtl/part/me_sad_column.sv",
    "build/release13-source/rtl/part/me_search_core.sv",
    "build/release13-source/rtl/part/me_search_sequencer.sv",
    "build/release13-source/rtl/part/me_window_loader.sv",
    "build/release13-source/rtl/top/me_axil_regs.sv",
    "build/release13-source/rtl/top/me_clock_divider.sv",
    "build/release13-source/rtl/top/me_fwd_slice.sv",
    "build/release13-source/rtl/top/me_lambda.sv",
    "build/release13-source/rtl/top/me_rc_decoder.sv",
    "build/release13-source/rtl/top/me_request_path.sv",
    "build/release13-source/rtl/top/me_reset_ctrl.sv",
    "build/release13-source/rtl/top/me_result_merger.sv",
    "build/release13-source/rtl/top/me_result_slice.sv",
    "build/release13-source/rtl/top/me_revision_bit.sv",
    "build/release13-source/rtl/top/me_scan_lockup.sv",
    "build/release13-source/rtl/top/me_skid_buffer.sv",
    "build/release13-source/rtl/top/me_status_counters.sv",
    "build/release13-source/rtl/top/me_stream_entry.sv",
    "build/release13-source/rtl/top/me_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "build/release13-source/tb/me_release_pkg.sv",
      "build/release13-source/tb/me_top_bench_pkg.sv",
      "build/release13-source/tb/me_top_fetch.sv",
      "build/release13-source/tb/me_top_rate_control.sv",
      "build/release13-source/tb/me_top_axil_master.sv",
      "build/release13-source/tb/me_top_collector.sv",
      "build/release13-source/tb/me_top_tb.sv"
    ],
    "inc": [],
    "defines": [
      "CASE_FOLDER=build/release13-source/tests/cases/"
    ],
    "data": [
      "build/release13-source/tests/cases/top"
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
      "+test=bitmap_during_search",
      "+test=last_in_band",
      "+test=reset_last_in_band",
      "+test=revision"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/release13-source/model/me_model.py",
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
      "build/release13-source/constraints/me_top.func.sdc"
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
