{
  "top": "sutlej_mdr",
  "files": [
    "rtl/mdr_clock_gate.sv",
    "rtl/mdr_sram_256x128.sv",
    "rtl/mdr_sram_256x64.sv",
    "rtl/mdr_reset_tree.sv",
    "rtl/mdr_config_parser.sv",
    "rtl/mdr_input_stage.sv",
    "rtl/mdr_gradient.sv",
    "rtl/mdr_column_sums.sv",
    "rtl/mdr_box_window.sv",
    "rtl/mdr_noise_calc.sv",
    "rtl/mdr_noise_estimator.sv",
    "rtl/mdr_recip.sv",
    "rtl/mdr_weight_unit.sv",
    "rtl/mdr_combiner.sv",
    "rtl/mdr_residual.sv",
    "rtl/mdr_lane_back.sv",
    "rtl/mdr_output_stage.sv",
    "rtl/sutlej_mdr.sv"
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
      "tb/sutlej_mdr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1 +stall=20",
      "+test=gaps",
      "+test=config",
      "+test=widths",
      "+test=tlast",
      "+test=flat",
      "+test=reset_stall",
      "+test=reset_mid",
      "+test=extremes",
      "+test=random +seed=7 +stall=15",
      "+test=random +seed=2 +stall=35"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mdr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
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
