{
  "top": "rast",
  "files": [
    "rtl/rast_pkg.sv",
    "rtl/rast_sync.sv",
    "rtl/rast_reset_sync.sv",
    "rtl/rast_clock_gate.sv",
    "rtl/rast_sram_256x64.sv",
    "rtl/rast_mul24.sv",
    "rtl/rast_setup.sv",
    "rtl/rast_bank.sv",
    "rtl/rast_store.sv",
    "rtl/rast_fetch.sv",
    "rtl/rast_quad_fifo.sv",
    "rtl/rast_trav.sv",
    "rtl/rast_delay_ring.sv",
    "rtl/rast_recip.sv",
    "rtl/rast_edge_exact.sv",
    "rtl/rast_plane.sv",
    "rtl/rast_pmul.sv",
    "rtl/rast_interp.sv",
    "rtl/rast_apb.sv",
    "rtl/rast_ctrl.sv",
    "rtl/rast.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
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
    "top": "rast_tb",
    "files": [
      "tb/rast_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=smoke",
      "+test=mesh",
      "+test=sliver",
      "+test=degenerate",
      "+test=farbins",
      "+test=bins",
      "+test=backpressure",
      "+test=backpressure +case=farbins +seed=2",
      "+test=apb",
      "+test=resets",
      "+test=resets +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rast_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rast_func.sdc"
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
