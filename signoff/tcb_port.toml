# Port partition
include = "signoff/tcb_port.limits.toml"
design = "designs/tcb_port.json"

# The build folder, as make's BUILD_DIR: -D build=FOLDER judges another one
[vars]
build = "build"

[files]
synth = "$build/tcb_port/synth/tcb_port.v"
def = "$build/tcb_port/orfs/results/asap7/tcb_port/base/6_final.def"
gds = "$build/tcb_port/orfs/results/asap7/tcb_port/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tcb_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcb_port.shift.sdc"]

# Port budgets, set by the partition's own constraints: lanes get the top's 1.25 ns plus 0.1 ns for the
# top's buffer and wire, and the core side leaves 60% of the period to the top's register and channel
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 1.35]

[[timing.port]]
name = ["rst", "bx_*", "cfg_*", "scan_out*"]
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]

# The cell streams leave the top 75%, for its queue logic
[[timing.port]]
name = "cell_*"
modes = ["func"]
output_pct = [0, 75]

[[timing.port]]
name = ["lane_*", "rst", "bx_*", "cfg_*", "cell_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0, 60]
output_pct = [0, 60]

# The top's register files, which the bench needs around the partition
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches the chains, and the RTL ties scan_out low"

# Crossings of each lane between its rx_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.write_gray"]
modes = ["func"]
reason = "Gray-coded write pointer into the core side's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.read_gray"]
modes = ["func"]
reason = "Gray-coded read pointer into the write side's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.lock"]
modes = ["func"]
reason = "frame lock, a level that changes only after several frames, into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.reset_to_write", "g_lane[*].u_lane_rx.u_reset_sync.stage2_reg"]
modes = ["func"]
reason = "lane reset request and its return, a handshake of levels held for at least 16 core cycles, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane_rx.g_entry[*].word", "g_lane[*].u_lane_rx.g_entry[*].word_flag"]
modes = ["func"]
reason = "elastic-buffer words, read on core_clk only once the synchronized write pointer shows them written"
