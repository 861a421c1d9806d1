# Port partition, hardened once and placed eight times in the top

export DESIGN_NAME = tcb_port
export PLATFORM = asap7

# Libraries: flops and clock buffers in LVT, logic in all three thresholds
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Floorplan: 58% of the routed cell area. The first routed partition grew
# 10% from the scan swap to the final database, and the release build of
# the idle-power RTL 7%. The core is a little flatter than the plan's 96 by
# 81, so that the band keeps 52 um.
export CORE_UTILIZATION = 58
export CELL_GROWTH = 7
export CORE_ASPECT_RATIO = 0.80
export CORE_MARGIN = 1.08
# The outline froze with the RTL at a core of 91.26 x 73.44 um (die 93.42 x
# 75.60 um, the specification's die-area goal), and the idle-power change
# does not move it
export FROZEN_CORE = 91.26 73.44
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/../common/outline.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/../common/scan_swap.tcl
export TAPCELL_TCL = $(DESIGN_DIR)/../common/tapcell.tcl
export PDN_TCL = $(DESIGN_DIR)/../common/pdn.tcl

# Partition grid and pins stay on M5 and below
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/../common/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/../common/pins.tcl
export POST_RESIZE_TCL = $(DESIGN_DIR)/../common/test_ports.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(DESIGN_DIR)/../common/dont_use.tcl
# The grid's vias under each M5 strap take horizontal tracks, and where the
# two pipes' tables meet in the middle the global route ran 34 tracks over
# its reserve along the straps at a density of 0.66, and 10 at 0.62
export PLACE_DENSITY = 0.62

# Scan
export SCAN_CHAINS = 4
export SCAN_SYNC_FIRST_STAGE = *.stage1_reg*

# Wire estimates of every stage
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/../common/wire_rc.tcl

# Clock tree: LVT buffers, a skew bound from the make include of the tools
# with room for routing against the 80 ps limit, and both modes loaded so
# that the five trees are balanced as one tree of scan_clk. The post-tree
# hook times the propagated clocks and repairs. The free-running tree runs
# in idle and is mostly chains that balance the ungated registers against
# the gated ones, so the list starts at BUFx2, which halved its cells.
export CTS_ARGS = -buf_list {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L $(PNR_CTS_OPTIONS)
# Root clock gates of the RTL, moved to their clock's driver before the tree
export ROOT_GATES = 5
export PRE_CTS_TCL = $(DESIGN_DIR)/../common/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/../common/post_cts.tcl

# Repairs: 10 ps of setup in hand for routing and extraction, 5 ps of hold
# for extraction and for flat timing at the top
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5

# Routing: the repairs at global route see both modes
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../common/modes.tcl
