# Release 1.3 top: the release's routed top after its ECO, with the
# partition's new views
include = "signoff/bassoon_tcb.limits.toml"
name = "bassoon_tcb-eco"
design = "$build/eco/src/design.json"
patience = 6

# The build folder as in bassoon_tcb.toml, the ECO's results, and the
# changed partition's views and layout
[vars]
build = "build"
port_views = "$build/eco/bassoon_tcb/views"
eco = "$build/eco/bassoon_tcb/orfs/results/asap7/bassoon_tcb/base"
port = "$build/eco/tcb_port/orfs/results/asap7/tcb_port/base"
release = "$build/bassoon_tcb/orfs/results/asap7/bassoon_tcb/base"

# The top's RTL is the release's, so its synthesized netlist stands
[files]
synth = "$build/bassoon_tcb/synth/bassoon_tcb.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/bassoon_tcb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bassoon_tcb.shift.sdc"]

# Drivers and loads of every port, and the budgets that the specification leaves to us
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 10]

[[timing.port]]
name = ["lane_*", "rst", "bx_strobe", "cfg_*", "hist_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Macros
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name = "tcb_port"
lef = "$port_views/tcb_port.lef"
gds = "$port/6_final.gds"
lib = { slow = "$port_views/tcb_port_slow.lib", typical = "$port_views/tcb_port_typical.lib", fast = "$port_views/tcb_port_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches the chains, and the RTL ties scan_out low"

# What the ECO may change against the routed release
[frozen]
start = "$release/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "rst_clock_*",
  "clkbuf_leaf_19__10148_",
  "u_cfg_hub.u_handshake_gate.u_icg",
  "u_cfg_hub.config_root_enable_inverted$_SDFF_PP0_",
]
reason = """The u_cfg_hub registers that capture rst get a clock of their own from the mux: their clock gate \
and the root enable's register move onto chains of delay cells (rst_clock_*), and the tree buffer that \
fed that gate alone goes (clkbuf_leaf_19__10148_). The new hold cells and fillers are no start cells."""
