{
  "top": "sutlej_mdr",
  "files": [
    "build/twolane/src/rtl/mdr_clock_gate.sv",
    "build/twolane/src/rtl/mdr_sram_256x128.sv",
    "build/twolane/src/rtl/mdr_sram_256x64.sv",
    "build/twolane/src/rtl/mdr_reset_tree.sv",
    "build/twolane/src/rtl/mdr_config_parser.sv",
    "build/twolane/src/rtl/mdr_input_stage.sv",
    "build/twolane/src/rtl/mdr_gradient.sv",
    "build/twolane/src/rtl/mdr_column_sums.sv",
    "build/twolane/src/rtl/mdr_box_window.sv",
    "build/twolane/src/rtl/mdr_noise_calc.sv",
    "build/twolane/src/rtl/mdr_noise_estimator.sv",
    "build/twolane/src/rtl/mdr_recip.sv",
    "build/twolane/src/rtl/mdr_weight_unit.sv",
    "build/twolane/src/rtl/mdr_combiner.sv",
    "build/twolane/src/rtl/mdr_residual.sv",
    "build/twolane/src/rtl/mdr_lane_back.sv",
    "build/twolane/src/rtl/mdr_output_stage.sv",
    "build/twolane/src/rtl/sutlej_mdr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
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
      "build/twolane/src/tb/sutlej_mdr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/twolane/src/tests/cases",
      "tests/twolane/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/twolane/src/tests/cases",
      "+test=stalls +seed=1 +stall=20 +cases=build/twolane/src/tests/cases",
      "+test=gaps +cases=build/twolane/src/tests/cases",
      "+test=config +cases=build/twolane/src/tests/cases",
      "+test=widths +cases=build/twolane/src/tests/cases",
      "+test=tlast +cases=build/twolane/src/tests/cases",
      "+test=flat +cases=build/twolane/src/tests/cases",
      "+test=reset_stall +cases=build/twolane/src/tests/cases",
      "+test=reset_mid +cases=build/twolane/src/tests/cases",
      "+test=extremes +cases=tests/twolane/cases",
      "+test=random +seed=7 +stall=15 +cases=build/twolane/src/tests/cases",
      "+test=random +seed=2 +stall=35 +cases=build/twolane/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/twolane/src/model/mdr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "mdr_lane_back"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/twolane/func.sdc"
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
