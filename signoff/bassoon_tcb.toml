# Top level, with the eight port partitions as hardened blocks
include = "signoff/bassoon_tcb.limits.toml"
design = "design.json"

# The timing audit of the routed top, with about 8,000 registers whose
# clock arrival the port budgets measure, ran past the 60 minutes that a
# patience of 3 gives it on a busy machine
patience = 6

# The build folder, as make's BUILD_DIR (-D build=FOLDER judges another
# one), and the partition's abstract and timing views, one Liberty file a
# corner
[vars]
build = "build"
port_views = "$build/bassoon_tcb/views"

[files]
synth = "$build/bassoon_tcb/synth/bassoon_tcb.v"
def = "$build/bassoon_tcb/orfs/results/asap7/bassoon_tcb/base/6_final.def"
gds = "$build/bassoon_tcb/orfs/results/asap7/bassoon_tcb/base/6_final.gds"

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
gds = "$build/tcb_port/orfs/results/asap7/tcb_port/base/6_final.gds"
lib = { slow = "$port_views/tcb_port_slow.lib", typical = "$port_views/tcb_port_typical.lib", fast = "$port_views/tcb_port_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches the chains, and the RTL ties scan_out low"
