{
  "top": "tubeworm4",
  "files": [
    "rtl/tw_pkg.sv",
    "rtl/tw_align.sv",
    "rtl/tw_bdec_chien.sv",
    "rtl/tw_bdec_keyeq.sv",
    "rtl/tw_bdec_prescan.sv",
    "rtl/tw_bist.sv",
    "rtl/tw_clock_gate.sv",
    "rtl/tw_dec_branch.sv",
    "rtl/tw_dec_merged.sv",
    "rtl/tw_deskew.sv",
    "rtl/tw_gf_inv.sv",
    "rtl/tw_lane_bist.sv",
    "rtl/tw_mdec_chien.sv",
    "rtl/tw_mdec_erasure.sv",
    "rtl/tw_mdec_keyeq.sv",
    "rtl/tw_merge.sv",
    "rtl/tw_out.sv",
    "rtl/tw_regs.sv",
    "rtl/tw_regs_apb.sv",
    "rtl/tw_regs_core.sv",
    "rtl/tw_regs_counter.sv",
    "rtl/tw_reset_sync.sv",
    "rtl/tw_rx.sv",
    "rtl/tw_select.sv",
    "rtl/tw_sram.sv",
    "rtl/tw_sync.sv",
    "rtl/tw_syndrome.sv",
    "rtl/tw_tap.sv",
    "rtl/tubeworm4.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tubeworm_tb",
    "files": [
      "tb/tw_ref_pkg.sv",
      "tb/tw_bench_pkg.sv",
      "tb/tw_idle_pkg.sv",
      "tb/tw_idle_monitor.sv",
      "tb/tubeworm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=failover",
      "+test=tags",
      "+test=errors",
      "+test=framing",
      "+test=apb",
      "+test=tap",
      "+test=resets_alone",
      "+test=resets_together",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+7",
      "+test=review_cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tw_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "coded_mbps_per_lane",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
