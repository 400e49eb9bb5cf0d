{
  "top": "me_part",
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
    "build/release13-source/rtl/part/me_window_loader.sv"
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
    "sync": true
  },
  "bench": {
    "top": "me_part_tb",
    "files": [
      "build/release13-source/tb/me_release_pkg.sv",
      "build/release13-source/tb/me_part_tb.sv"
    ],
    "inc": [],
    "defines": [
      "CASE_FOLDER=build/release13-source/tests/cases/"
    ],
    "data": [
      "build/release13-source/tests/cases/part"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=group_shapes",
      "+test=edges",
      "+test=all_rejected",
      "+test=early_termination",
      "+test=refresh_penalty",
      "+test=backpressure",
      "+test=reset",
      "+test=writes_during_search",
      "+test=last_in_band",
      "+test=reset_last_in_band"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/release13-source/model/me_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "build/release13-source/constraints/me_part.func.sdc"
    ]
  },
  "goal": {
    "figure": "ctu_cycles_at_8_columns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
