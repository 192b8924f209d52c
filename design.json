{
  "top": "cte_top",
  "files": [
    "rtl/cte_sync.sv",
    "rtl/cte_reset_sync.sv",
    "rtl/cte_clock_gate.sv",
    "rtl/cte_sram_bank.sv",
    "rtl/cte_cordic*.sv",
    "rtl/cte_lane*.sv",
    "rtl/cte_top*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "pclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cte_tb",
    "files": [
      "tb/cte_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=stalls +seed=1 +doppler_latency=1 +doppler_jitter=30",
      "+test=stalls +seed=2 +doppler_latency=0",
      "+test=stalls +seed=3 +doppler_latency=1000",
      "+test=apb +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_apb +seed=6 +doppler_latency=0",
      "+test=reset_both +seed=7 +doppler_latency=40",
      "+test=review +seed=8 +doppler_latency=40",
      "+test=review +seed=9 +doppler_latency=0"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cte_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "cte_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cte_top/config.mk",
    "sdc": [
      "constraints/cte_top_func.sdc",
      "constraints/cte_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Controller and Datapath Trade-offs in Hierarchical RT-Level Synthesis"
    ]
  }
}
