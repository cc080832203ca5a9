{
  "top": "memc",
  "files": [
    "rtl/memc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/comp.sv",
    "rtl/comp_chroma_fetch.sv",
    "rtl/comp_luma_fetch.sv",
    "rtl/memc.sv",
    "rtl/pix_in.sv",
    "rtl/pix_out.sv",
    "rtl/recip_table.sv",
    "rtl/regs.sv",
    "rtl/reset_sync.sv",
    "rtl/search.sv",
    "rtl/search_buffer.sv",
    "rtl/search_group.sv",
    "rtl/search_lane.sv",
    "rtl/search_normalizer.sv",
    "rtl/search_sequencer.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_512x64.sv",
    "rtl/stall.sv",
    "rtl/vec_post.sv",
    "rtl/vec_post_median.sv",
    "rtl/win_write.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "reg_clk",
      "period_ns": 16.666,
      "target_ns": 16.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "memc_tb",
    "files": [
      "tb/memc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload_3d",
      "+test=interp_2d",
      "+test=passthrough",
      "+test=blanking",
      "+test=random +seed=1",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=settings_change",
      "+test=vectors",
      "+test=odd_height",
      "+test=fifo_input",
      "+test=fifo_output"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/memc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/memc/config.mk",
    "sdc": [
      "constraints/memc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
