{
  "top": "vrx_top",
  "files": [
    "build/vrx1600_eco2/source/rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_pll_clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "serdes_clk",
      "period_ns": 1.2412,
      "target_ns": 1.2412
    },
    {
      "port": "mac_clk",
      "period_ns": 3.103,
      "target_ns": 3.103
    },
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mac_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vrx_tb",
    "files": [
      "build/vrx1600_eco2/source/tb/vrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/vrx1600_eco2/source/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/vrx1600_eco2/source/tests/cases/",
      "+test=lite +cases=build/vrx1600_eco2/source/tests/cases/",
      "+test=errors +cases=build/vrx1600_eco2/source/tests/cases/",
      "+test=flows128 +cases=build/vrx1600_eco2/source/tests/cases/",
      "+test=geometry +cases=build/vrx1600_eco2/source/tests/cases/",
      "+test=axi_stress +cases=build/vrx1600_eco2/source/tests/cases/",
      "+test=pool_exhaust +cases=build/vrx1600_eco2/source/tests/cases/",
      "+test=reset_traffic +cases=build/vrx1600_eco2/source/tests/cases/",
      "+test=reset_idle +cases=build/vrx1600_eco2/source/tests/cases/",
      "+test=reset_min +cases=build/vrx1600_eco2/source/tests/cases/",
      "+test=random +cases=build/vrx1600_eco2/source/tests/cases/",
      "+test=interrupt +cases=build/vrx1600_eco2/source/tests/cases/"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vrx_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "build/vrx1600_eco2/source/constraints/vrx_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
