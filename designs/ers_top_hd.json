{
  "top": "ers_top",
  "files": [
    "rtl/hd/page_store.sv",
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
    "rtl/ihp/clock_gate.v",
    "rtl/ihp/clock_mux.v",
    "rtl/ihp/reset_sync.v",
    "rtl/ihp/sync_2ff.v",
    "rtl/ihp/sram_row.v",
    "rtl/ihp/sram_out.v",
    "rtl/ihp/hd/sram_bucket.v",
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
    "rtl/checks/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 17.4,
      "target_ns": 17.4
    },
    {
      "port": "link0_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "link1_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "link2_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "link3_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "link0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "link1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "link2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "link3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ers_tb",
    "files": [
      "build/bench/ers_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +case=hd/workload",
      "+test=stream +case=hd/stream",
      "+test=axi +case=hd/axi",
      "+test=dense +case=hd/dense",
      "+test=pages +case=hd/pages",
      "+test=sparse +case=hd/sparse",
      "+test=latency +case=hd/latency",
      "+test=core_reset +case=hd/core_reset",
      "+test=link_reset +case=hd/link_reset",
      "+test=power_up +case=hd/power_up",
      "+test=workload +case=hd/full_rate",
      "+test=test_clocks +case=hd/power_up"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ers_model.py",
  "macros": [
    "tile_sorter",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ers_top_hd/setup.tcl",
    "sdc": [
      "constraints/ers_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_records_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
