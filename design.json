{
  "top": "lmac",
  "files": [
    "rtl/lmac_sram_2p512x32.sv",
    "rtl/lmac_sram_1p256x64.sv",
    "rtl/lmac_sram_1p256x32.sv",
    "rtl/lmac_sync.sv",
    "rtl/lmac_reset_sync.sv",
    "rtl/lmac_clock_gate.sv",
    "rtl/lmac_async_fifo.sv",
    "rtl/lmac_ba_scoreboard.sv",
    "rtl/lmac_chan_access.sv",
    "rtl/lmac_crc32.sv",
    "rtl/lmac_crc8.sv",
    "rtl/lmac_csr.sv",
    "rtl/lmac_gray_sync.sv",
    "rtl/lmac_phy_if.sv",
    "rtl/lmac_queue_mgr.sv",
    "rtl/lmac_rx_parser.sv",
    "rtl/lmac_staging_rx.sv",
    "rtl/lmac_staging_tx.sv",
    "rtl/lmac_tracker.sv",
    "rtl/lmac_tx_builder.sv",
    "rtl/lmac.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_mac",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "clk_cfg",
      "period_ns": 14.814,
      "target_ns": 14.814
    },
    {
      "port": "clk_bb",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_sys",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_mac_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_bb_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_sys_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lmac_tb",
    "files": [
      "model/lmac_ref_pkg.sv",
      "tb/lmac_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_mac",
      "+test=reset_cfg",
      "+test=reset_bb",
      "+test=reset_sys",
      "+test=aggregate_retry",
      "+test=blockack",
      "+test=peers",
      "+test=edca_template",
      "+test=rx_errors",
      "+test=protocol_cases",
      "+test=staging"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lmac_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lmac_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
