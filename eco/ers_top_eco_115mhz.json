{
  "top": "ers_top",
  "files": ["build/eco/rtl/page_store.sv", "build/eco/rtl/*.v", "build/eco/rtl/ihp/*.v", "build/eco/rtl/checks/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.70, "target_ns": 8.70},
    {"port": "s_axi_aclk", "period_ns": 17.40, "target_ns": 17.40},
    {"port": "link0_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "link1_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "link2_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "link3_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "s_axi_aresetn", "active": "low", "sync": false},
    {"port": "link0_rst_n", "active": "low", "sync": false},
    {"port": "link1_rst_n", "active": "low", "sync": false},
    {"port": "link2_rst_n", "active": "low", "sync": false},
    {"port": "link3_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ers_tb",
    "files": ["build/eco/tb/ers_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=stream",
      "+test=axi",
      "+test=dense",
      "+test=pages",
      "+test=sparse",
      "+test=latency",
      "+test=core_reset",
      "+test=link_reset",
      "+test=event_flags",
      "+test=test_clocks +case=power_up",
      "+test=core_reset +case=discard_tag"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ers_model.py",
  "macros": ["tile_sorter", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/ers_top/setup.tcl", "sdc": ["constraints/ers_top/func.sdc"]},
  "goal": {"figure": "bench_link_records_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
