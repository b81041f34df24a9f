{
  "top": "indigobird_vd",
  "files": [
    "build/eco1/src/rtl/vd_pkg.sv",
    "build/eco1/src/rtl/vd_synchronizer.sv",
    "build/eco1/src/rtl/asap7/vd_clock_gate.sv",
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
      "period_ns": 0.828,
      "target_ns": 0.828
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "tests/cases/asap7_1g2",
      "tests/cases/asap7_1g2_ratio4"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=tests/cases/asap7_1g2",
      "+test=gaps +cases=tests/cases/asap7_1g2",
      "+test=core_reset +cases=tests/cases/asap7_1g2",
      "+test=ring_reset +cases=tests/cases/asap7_1g2",
      "+test=update_in_reset +cases=tests/cases/asap7_1g2",
      "+test=update_traffic +cases=tests/cases/asap7_1g2",
      "+test=update_spacing +cases=tests/cases/asap7_1g2",
      "+test=extremes +cases=tests/cases/asap7_1g2",
      "+test=ties_wrap +cases=tests/cases/asap7_1g2",
      "+test=ring_shift +cases=tests/cases/asap7_1g2",
      "+test=ring_reset_min +cases=tests/cases/asap7_1g2",
      "+test=min_ratio +cases=tests/cases/asap7_1g2_ratio4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/src/model/vd_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/asap7/config.mk",
    "sdc": [
      "constraints/asap7/func.sdc"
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
