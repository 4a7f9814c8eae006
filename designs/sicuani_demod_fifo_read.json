{
  "top": "sicuani_demod",
  "files": ["build/eco/fifo_read/rtl/lib/*.v", "build/eco/fifo_read/rtl/branch/*.v", "build/eco/fifo_read/rtl/top/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "clk_fec", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "clk_apb", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_fec_n", "active": "low", "sync": false},
    {"port": "rst_apb_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sicuani_demod_tb",
    "files": ["tb/sicuani_demod_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload +cases=top_workload",
      "+test=reset_core",
      "+test=reset_fec",
      "+test=reset_apb",
      "+test=carrier_cycle",
      "+test=overflow",
      "+test=dr7_config_off",
      "+test=dr6_one_carrier +cases=top_carrier1_off",
      "+test=dr1_leads +cases=top_lead_0_27,top_lead_513_1000",
      "+test=dr2_late_lock +cases=top_late_and_blocked,top_impaired",
      "+test=tunnel_recovery +cases=top_lost_and_failed",
      "+test=false_sof +cases=top_false_sof,top_second_start"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/top.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "demod_branch"],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["constraints/sicuani_demod.func.sdc"]},
  "goal": {"figure": "bench_carrier_mbaud", "claimed": null},
  "lineage": {"kind": "own", "documents": ["doc/specification.rst"]}
}
