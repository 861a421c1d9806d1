{
  "top": "tcb_port",
  "files": [
    "rtl/tcb_pkg.sv",
    "rtl/bit_sync.sv",
    "rtl/cell_convert.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/event_counter.sv",
    "rtl/frame_unpack.sv",
    "rtl/lane_deskew.sv",
    "rtl/lane_rx.sv",
    "rtl/port_regs.sv",
    "rtl/tcb_port.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8316, "target_ns": 0.8316},
    {"port": "rx_clk_0", "period_ns": 3.1188, "target_ns": 3.1188},
    {"port": "rx_clk_1", "period_ns": 3.1188, "target_ns": 3.1188},
    {"port": "rx_clk_2", "period_ns": 3.1188, "target_ns": 3.1188},
    {"port": "rx_clk_3", "period_ns": 3.1188, "target_ns": 3.1188},
    {"port": "scan_clk", "period_ns": null, "target_ns": 5.0}
  ],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "bench": {
    "top": "tcb_tb",
    "files": ["rtl/bank_arbiter.sv", "rtl/bank_ram.sv", "rtl/bassoon_tcb.sv", "rtl/bx_timing.sv", "rtl/cell_xbar.sv", "rtl/cfg_hub.sv", "rtl/hist_bank.sv", "rtl/hist_out.sv", "rtl/xbar_queue.sv", "tb/tcb_model.sv", "tb/models/fakeregfile_32x46.sv", "tb/tcb_tb.sv"],
    "inc": [],
    "data": [],
    "instance": "dut.u_port_0",
    "plusargs": ["+test=workload", "+test=idle", "+test=conflict", "+test=skew", "+test=resets", "+test=config", "+test=partition", "+test=lanes", "+test=crossbar", "+test=idle_data"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tcb_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/tcb_port/config.mk", "sdc": ["constraints/tcb_port.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
