# Port partition, hardened once and placed eight times in the top

export DESIGN_NAME = tcb_port
export PLATFORM = asap7

# Libraries: flops and clock buffers in LVT, logic in all three thresholds
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Floorplan: 58% of the cell area after the scan swap, 96 by 81 in shape
export CORE_UTILIZATION = 58
export CORE_ASPECT_RATIO = 0.84
export CORE_MARGIN = 1.08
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
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(DESIGN_DIR)/../common/dont_use.tcl
export PLACE_DENSITY = 0.66

# Scan
export SCAN_CHAINS = 4
export SCAN_SYNC_FIRST_STAGE = *.stage1_reg*

# Clock tree: the post-tree hook times the propagated clocks and repairs
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/../common/post_cts.tcl
