{
  "top": "bassoon_tcb",
  "files": [
    "rtl/tcb_pkg.sv",
    "rtl/bank_arbiter.sv",
    "rtl/bank_ram.sv",
    "rtl/bassoon_tcb.sv",
    "rtl/bit_sync.sv",
    "rtl/bx_timing.sv",
    "rtl/cell_convert.sv",
    "rtl/cell_xbar.sv",
    "rtl/cfg_hub.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/event_counter.sv",
    "rtl/frame_unpack.sv",
    "rtl/hist_bank.sv",
    "rtl/hist_out.sv",
    "rtl/lane_deskew.sv",
    "rtl/lane_rx.sv",
    "rtl/port_regs.sv",
    "rtl/tcb_port.sv",
    "rtl/xbar_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8316, "target_ns": 0.8316},
    {"port": "rx_clk_0", "period_ns": 3.1188, "target_ns": 3.1188},
    {"port": "rx_clk_1", "period_ns": 3.1188, "target_ns": 3.1188},
    {"port": "rx_clk_2", "period_ns": 3.1188, "target_ns": 3.1188},
    {"port": "rx_clk_3", "period_ns": 3.1188, "target_ns": 3.1188},
    {"port": "rx_clk_4", "period_ns": 3.1188, "target_ns": 3.1188},
    {"port": "rx_clk_5", "period_ns": 3.1188, "target_ns": 3.1188},
    {"port": "rx_clk_6", "period_ns": 3.1188, "target_ns": 3.1188},
    {"port": "rx_clk_7", "period_ns": 3.1188, "target_ns": 3.1188},
    {"port": "rx_clk_8", "period_ns": 3.1188, "target_ns": 3.1188},
    {"port": "rx_clk_9", "period_ns": 3.1188, "target_ns": 3.1188},
    {"port": "rx_clk_10", "period_ns": 3.1188, "target_ns": 3.1188},
    {"port": "rx_clk_11", "period_ns": 3.1188, "target_ns": 3.1188},
    {"port": "rx_clk_12", "period_ns": 3.1188, "target_ns": 3.1188},
    {"port": "rx_clk_13", "period_ns": 3.1188, "target_ns": 3.1188},
    {"port": "rx_clk_14", "period_ns": 3.1188, "target_ns": 3.1188},
    {"port": "rx_clk_15", "period_ns": 3.1188, "target_ns": 3.1188},
    {"port": "rx_clk_16", "period_ns": 3.1188, "target_ns": 3.1188},
    {"port": "rx_clk_17", "period_ns": 3.1188, "target_ns": 3.1188},
    {"port": "rx_clk_18", "period_ns": 3.1188, "target_ns": 3.1188},
    {"port": "rx_clk_19", "period_ns": 3.1188, "target_ns": 3.1188},
    {"port": "rx_clk_20", "period_ns": 3.1188, "target_ns": 3.1188},
    {"port": "rx_clk_21", "period_ns": 3.1188, "target_ns": 3.1188},
    {"port": "rx_clk_22", "period_ns": 3.1188, "target_ns": 3.1188},
    {"port": "rx_clk_23", "period_ns": 3.1188, "target_ns": 3.1188},
    {"port": "rx_clk_24", "period_ns": 3.1188, "target_ns": 3.1188},
    {"port": "rx_clk_25", "period_ns": 3.1188, "target_ns": 3.1188},
    {"port": "rx_clk_26", "period_ns": 3.1188, "target_ns": 3.1188},
    {"port": "rx_clk_27", "period_ns": 3.1188, "target_ns": 3.1188},
    {"port": "rx_clk_28", "period_ns": 3.1188, "target_ns": 3.1188},
    {"port": "rx_clk_29", "period_ns": 3.1188, "target_ns": 3.1188},
    {"port": "rx_clk_30", "period_ns": 3.1188, "target_ns": 3.1188},
    {"port": "rx_clk_31", "period_ns": 3.1188, "target_ns": 3.1188},
    {"port": "scan_clk", "period_ns": null, "target_ns": 5.0}
  ],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "bench": {
    "top": "tcb_tb",
    "files": ["tb/tcb_model.sv", "tb/models/fakeregfile_32x46.sv", "tb/tcb_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": ["+test=workload", "+test=idle", "+test=conflict", "+test=skew", "+test=resets", "+test=config", "+test=partition", "+test=lanes", "+test=crossbar", "+test=idle_data"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tcb_model.sv",
  "macros": ["fakeregfile_32x46", "tcb_port"],
  "platform": "asap7",
  "flow": {"config": "flow/bassoon_tcb/config.mk", "sdc": ["constraints/bassoon_tcb.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
