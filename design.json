{
  "top": "arneb_sru",
  "files": [
    "rtl/sru_pkg.sv",
    "rtl/sru_sync.sv",
    "rtl/sru_reset_sync.sv",
    "rtl/sru_clock_gate.sv",
    "rtl/sru_clock_mux.sv",
    "rtl/sru_clock_inv.sv",
    "rtl/sru_async_fifo.sv",
    "rtl/sru_sram_2p.sv",
    "rtl/sru_sram_1p.sv",
    "rtl/sru_cic.sv",
    "rtl/sru_rx_port.sv",
    "rtl/sru_ring.sv",
    "rtl/sru_interp.sv",
    "rtl/sru_dpll.sv",
    "rtl/sru_echo_engine.sv",
    "rtl/sru_echo.sv",
    "rtl/sru_fse.sv",
    "rtl/sru_slicer.sv",
    "rtl/sru_viterbi.sv",
    "rtl/sru_tx.sv",
    "rtl/sru_tx_port.sv",
    "rtl/sru_line.sv",
    "rtl/sru_clk_rst.sv",
    "rtl/sru_spi.sv",
    "rtl/sru_ctrl.sv",
    "rtl/sru_core.sv",
    "rtl/arneb_sru.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.5,     "target_ns": 7.5},
    {"port": "rxa_clk",  "period_ns": 10.1725, "target_ns": 10.1725},
    {"port": "rxb_clk",  "period_ns": 10.1725, "target_ns": 10.1725},
    {"port": "tx_clk",   "period_ns": 20.206,  "target_ns": 20.206},
    {"port": "spi_sck",  "period_ns": 50.0,    "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "arneb_sru_tb",
    "files": [
      "tb/spi_master.sv",
      "tb/vcxo_model.sv",
      "tb/line_model.sv",
      "tb/tx_monitor.sv",
      "tb/payload_checker.sv",
      "tb/arneb_sru_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=offsets",
      "+test=slips",
      "+test=recentre",
      "+test=resets",
      "+test=minresets +cold +verilator+rand+reset+2 +verilator+seed+7",
      "+test=regmap",
      "+test=loops",
      "+test=lookahead",
      "+test=steadyword",
      "+test=relock",
      "+test=acquire +seed=531"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sru_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
