{
  "top": "tile_sorter",
  "files": [
    "rtl/page_store.sv",
    "rtl/page_store_guard.v",
    "rtl/tile_sorter.v",
    "rtl/ingress_fifo.v",
    "rtl/bucket_writer.v",
    "rtl/page_free_list.v",
    "rtl/page_links.v",
    "rtl/closed_row_queue.v",
    "rtl/drain.v",
    "rtl/occupancy_map.v",
    "rtl/priority_encoder.v",
    "rtl/row_run.v",
    "rtl/ihp/*.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.70, "target_ns": 8.70},
    {"port": "link_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "link_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ers_tb",
    "files": [
      "rtl/ers_top.v",
      "rtl/clock_reset.v",
      "rtl/axil_regs.v",
      "rtl/stat_counter.v",
      "rtl/row_merge.v",
      "rtl/rice_encoder.v",
      "rtl/fraction_framer.v",
      "rtl/bit_packer.v",
      "rtl/out_buffer.v",
      "rtl/out_stream.v",
      "tb/ers_tb.sv"
    ],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "instance": "dut.u_tile0",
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
      "+test=power_up",
      "+test=test_clocks +case=power_up",
      "+test=core_reset +case=discard_tag"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ers_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/tile_sorter/setup.tcl", "sdc": ["constraints/tile_sorter/func.sdc"]},
  "goal": {"figure": "logic_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
