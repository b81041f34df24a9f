{
  "top": "indigobird_vd",
  "files": [
    "build/eco1/src/rtl/vd_pkg.sv",
    "build/eco1/src/rtl/vd_synchronizer.sv",
    "build/eco1/src/rtl/ihp/vd_clock_gate.sv",
    "build/eco1/src/rtl/vd_input_stage.sv",
    "build/eco1/src/rtl/vd_target_ring.sv",
    "build/eco1/src/rtl/vd_target_shadow.sv",
    "build/eco1/src/rtl/vd_square_unit.sv",
    "build/eco1/src/rtl/vd_branch_metric.sv",
    "build/eco1/src/rtl/vd_acs_state.sv",
    "build/eco1/src/rtl/vd_acs.sv",
    "build/eco1/src/rtl/vd_survivor.sv",
    "build/eco1/src/rtl/vd_best_state.sv",
    "build/eco1/src/rtl/vd_sample_line.sv",
    "build/eco1/src/rtl/vd_tap.sv",
    "build/eco1/src/rtl/indigobird_vd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 5.952,
      "target_ns": 5.952
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vd_tb",
    "files": [
      "tb/vd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/ihp",
      "tests/cases/ihp_ratio4",
      "tests/cases/eco1/ihp"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=tests/cases/ihp",
      "+test=gaps +cases=tests/cases/ihp",
      "+test=core_reset +cases=tests/cases/ihp",
      "+test=ring_reset +cases=tests/cases/ihp",
      "+test=update_in_reset +cases=tests/cases/ihp",
      "+test=update_traffic +cases=tests/cases/ihp",
      "+test=update_spacing +cases=tests/cases/ihp",
      "+test=extremes +cases=tests/cases/eco1/ihp",
      "+test=ties_wrap +cases=tests/cases/ihp",
      "+test=ring_shift +cases=tests/cases/ihp",
      "+test=ring_reset_min +cases=tests/cases/ihp",
      "+test=min_ratio +cases=tests/cases/ihp_ratio4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/src/model/vd_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ihp/config.mk",
    "sdc": [
      "constraints/ihp/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bits_per_clock",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
