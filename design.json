{
  "top": "cta_top",
  "files": [
    "rtl/meas/cta_meas.sv",
    "rtl/meas/meas_capture.sv",
    "rtl/meas/meas_clock_gate.sv",
    "rtl/meas/meas_lane.sv",
    "rtl/meas/meas_mbist.sv",
    "rtl/meas/meas_peak.sv",
    "rtl/meas/meas_regs.sv",
    "rtl/meas/meas_replica.sv",
    "rtl/meas/meas_sched.sv",
    "rtl/meas/meas_search.sv",
    "rtl/meas/meas_search_seq.sv",
    "rtl/meas/meas_sram_256x32.sv",
    "rtl/meas/meas_sram_512x64.sv",
    "rtl/meas/meas_sync.sv",
    "rtl/meas/meas_tracker.sv",
    "rtl/meas/meas_tracker_div.sv",
    "rtl/meas/meas_tracker_mult.sv",
    "rtl/meas/meas_window.sv",
    "rtl/top/cta_ahb.sv",
    "rtl/top/cta_bridge.sv",
    "rtl/top/cta_clamp_and.sv",
    "rtl/top/cta_clamp_or.sv",
    "rtl/top/cta_clock_gate.sv",
    "rtl/top/cta_iso.sv",
    "rtl/top/cta_march.sv",
    "rtl/top/cta_mbist.sv",
    "rtl/top/cta_power.sv",
    "rtl/top/cta_regs.sv",
    "rtl/top/cta_reset_sync.sv",
    "rtl/top/cta_results.sv",
    "rtl/top/cta_sram_2p_256x32.sv",
    "rtl/top/cta_sync.sv",
    "rtl/top/cta_tap.sv",
    "rtl/top/cta_timebase.sv",
    "rtl/top/cta_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "hclk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "tck",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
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
    "top": "cta_tb",
    "files": [
      "tb/cta_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=7.5",
      "+test=resets +period_ns=7.5",
      "+test=power +period_ns=7.5",
      "+test=replica +period_ns=7.5",
      "+test=results +period_ns=7.5",
      "+test=gnss +period_ns=7.5",
      "+test=pps_edge +period_ns=7.5",
      "+test=mbist +period_ns=7.5",
      "+test=window +period_ns=7.5",
      "+test=peaks +period_ns=7.5",
      "+test=drift +period_ns=7.5",
      "+test=mbist_faults +sram_fault=u_win1,u_ctx0,u_rep5 +sram_coupling=u_win0:rise1:100.40:300.9,u_rep6:rise1:200.12:60.20 +sram_decoder=u_rep2:open:165:164,u_win3:open:90:91,u_res0:a:open:165:164,u_res1:b:open:90:91 +period_ns=7.5"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/",
  "macros": [
    "cta_meas",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cta_top/config.mk",
    "sdc": [
      "constraints/cta_top/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
