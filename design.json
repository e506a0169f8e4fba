{
  "top": "gdr",
  "files": [
    "rtl/gdr_sync.sv",
    "rtl/gdr_event_sync.sv",
    "rtl/gdr_event_tx.sv",
    "rtl/gdr_reset_sync.sv",
    "rtl/gdr_clock_mux.sv",
    "rtl/gdr_clock_gate.sv",
    "rtl/gdr_sram.sv",
    "rtl/gdr_cfg_tx.sv",
    "rtl/gdr_cfg_rx.sv",
    "rtl/gdr_regs.sv",
    "rtl/gdr_pix_capture.sv",
    "rtl/gdr_lb_write.sv",
    "rtl/gdr_lb_read.sv",
    "rtl/gdr_add.sv",
    "rtl/gdr_compare.sv",
    "rtl/gdr_log2.sv",
    "rtl/gdr_exp2.sv",
    "rtl/gdr_mult.sv",
    "rtl/gdr_radix4.sv",
    "rtl/gdr_div.sv",
    "rtl/gdr_fit.sv",
    "rtl/gdr_residual.sv",
    "rtl/gdr_fit_lane.sv",
    "rtl/gdr_out_pack.sv",
    "rtl/gdr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.0,   "target_ns": 12.0},
    {"port": "clk_pix",  "period_ns": 16.666, "target_ns": 16.666},
    {"port": "hclk",     "period_ns": 20.0,   "target_ns": 20.0},
    {"port": "clk_scan", "period_ns": 40.0,   "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_pix_n", "active": "low", "sync": false},
    {"port": "hresetn",   "active": "low", "sync": false}
  ],
  "bench": {
    "top": "gdr_tb",
    "files": ["tb/gdr_tb.sv"],
    "inc": [],
    "data": [
      "tests/cases/workload.pix.hex",
      "tests/cases/workload_a64.rec.hex",
      "tests/cases/workload_a200.rec.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=protocol",
      "+test=parity",
      "+test=registers",
      "+test=threshold",
      "+test=reset_pix",
      "+test=reset_core +seed=3",
      "+test=reset_bus +seed=4",
      "+test=reset_all +seed=5",
      "+test=clearing",
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gdr_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/gdr_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
