{
  "top": "rdr_top",
  "files": [
    "rtl/rdr_gf_pkg.sv",
    "rtl/rdr_ahb_bridge.sv",
    "rtl/rdr_bank_port.sv",
    "rtl/rdr_c1_chien.sv",
    "rtl/rdr_c1_kes.sv",
    "rtl/rdr_c1_synd.sv",
    "rtl/rdr_c2.sv",
    "rtl/rdr_c2_count.sv",
    "rtl/rdr_c2_lane.sv",
    "rtl/rdr_c2_locator.sv",
    "rtl/rdr_cdc_fifo.sv",
    "rtl/rdr_clk_delay.sv",
    "rtl/rdr_clk_div.sv",
    "rtl/rdr_clk_gate.sv",
    "rtl/rdr_clk_mux.sv",
    "rtl/rdr_frag_port.sv",
    "rtl/rdr_frame_out.sv",
    "rtl/rdr_hdr_check.sv",
    "rtl/rdr_head.sv",
    "rtl/rdr_head_select.sv",
    "rtl/rdr_head_stat.sv",
    "rtl/rdr_intake.sv",
    "rtl/rdr_qcheck.sv",
    "rtl/rdr_rd_if.sv",
    "rtl/rdr_regs.sv",
    "rtl/rdr_reset_sync.sv",
    "rtl/rdr_rst_ctl.sv",
    "rtl/rdr_slot_ctl.sv",
    "rtl/rdr_sram_1p_512x64.sv",
    "rtl/rdr_sram_2p_256x16.sv",
    "rtl/rdr_sram_2p_256x32.sv",
    "rtl/rdr_stage.sv",
    "rtl/rdr_stage_fix.sv",
    "rtl/rdr_sync.sv",
    "rtl/rdr_sync_find.sv",
    "rtl/rdr_top.sv",
    "rtl/rdr_wp_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "clk_rd0",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_rd1",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_rd2",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_rd3",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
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
      "port": "rst_rd0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rd1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rd2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rd3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rdr_tb",
    "files": [
      "tb/rdr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=four_headers",
      "+test=late_copy",
      "+test=erasures16",
      "+test=bit_offsets",
      "+test=c1_limits",
      "+test=uncorrectable",
      "+test=crc_range",
      "+test=gap +slot_control",
      "+test=resets_alone",
      "+test=resets_min +seed=3",
      "+test=regs_backpressure +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/block.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "rdr_head"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rdr_top/config.mk",
    "sdc": [
      "constraints/rdr_top.func.sdc"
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
