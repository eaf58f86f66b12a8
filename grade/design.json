{
  "top": "sutlej_mdr",
  "files": [
    "build/grade/src/rtl/mdr_clock_gate.sv",
    "build/grade/src/rtl/mdr_sram_256x128.sv",
    "build/grade/src/rtl/mdr_sram_256x64.sv",
    "build/grade/src/rtl/mdr_reset_tree.sv",
    "build/grade/src/rtl/mdr_config_parser.sv",
    "build/grade/src/rtl/mdr_input_stage.sv",
    "build/grade/src/rtl/mdr_gradient.sv",
    "build/grade/src/rtl/mdr_column_sums.sv",
    "build/grade/src/rtl/mdr_box_window.sv",
    "build/grade/src/rtl/mdr_noise_calc.sv",
    "build/grade/src/rtl/mdr_noise_estimator.sv",
    "build/grade/src/rtl/mdr_recip.sv",
    "build/grade/src/rtl/mdr_weight_unit.sv",
    "build/grade/src/rtl/mdr_combiner.sv",
    "build/grade/src/rtl/mdr_residual.sv",
    "build/grade/src/rtl/mdr_lane_back.sv",
    "build/grade/src/rtl/mdr_output_stage.sv",
    "build/grade/src/rtl/sutlej_mdr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sutlej_mdr_tb",
    "files": [
      "build/eco/src/tb/sutlej_mdr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=stalls +seed=1 +stall=20 +cases=build/eco/src/tests/cases",
      "+test=gaps +cases=build/eco/src/tests/cases",
      "+test=config +cases=build/eco/src/tests/cases",
      "+test=widths +cases=build/eco/src/tests/cases",
      "+test=tlast +cases=build/eco/src/tests/cases",
      "+test=flat +cases=build/eco/src/tests/cases",
      "+test=reset_stall +cases=build/eco/src/tests/cases",
      "+test=reset_mid +cases=build/eco/src/tests/cases",
      "+test=extremes +cases=build/eco/src/tests/cases",
      "+test=random +seed=7 +stall=15 +cases=build/eco/src/tests/cases",
      "+test=random +seed=2 +stall=35 +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/mdr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/grade/func.sdc"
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
