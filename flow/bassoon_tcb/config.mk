# Top level: eight port partitions as blocks, 32 RAMs and the crossbar in the band

export DESIGN_NAME = bassoon_tcb
export PLATFORM = asap7

# Libraries, with the partition's early views and the RAM's typical view
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export PARTITION_VIEWS = $(WORK_HOME)/../views
RAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/tcb_port_slow.lib $(RAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/tcb_port_fast.lib $(RAM_LIB)
export ADDITIONAL_LIBS = $(RAM_LIB)
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/tcb_port.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export GDS_ALLOW_EMPTY = fakeregfile.*

# Outline from the partition and the bank row, with rows for the lane
# port buffers between each partition row and its die edge
export PARTITION_CHANNEL = 12.0
export DIE_END = 2.0
export BAND_HEIGHT = 50.0
export BANK_CHANNEL = 14.0
export PORT_BUFFER_ROWS = 8
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/../common/scan_swap.tcl

# Partitions and RAMs placed from the data flow
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export HIST_OUTPUT_DEPTH = 20
export TAPCELL_TCL = $(DESIGN_DIR)/tapcell.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl

# Signals up to M7, which is also the supply pin layer
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# Placement, with the top's own chains stitched after the partitions'.
# scan_clk gets its port buffer with the test ports' trees.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/hist_registers.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/../common/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/pins.tcl
export PRE_RESIZE_TCL = $(DESIGN_DIR)/port_buffers.tcl
export DONT_BUFFER_PORTS = 1
export POST_RESIZE_TCL = $(DESIGN_DIR)/../common/test_ports.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(DESIGN_DIR)/../common/dont_use.tcl
export PLACE_DENSITY = 0.60

# Scan
export SCAN_CHAINS = 4
export SCAN_FIRST_CHAIN = 32
export SCAN_SYNC_FIRST_STAGE = *.stage1_reg*


# Wire estimates of every stage
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/../common/wire_rc.tcl

# Clock tree: both modes loaded, as in the partition, and the RAM clock
# pins off the net while the tree is built. The skew bound comes from the
# make include of the tools. The post-tree hook hangs the RAMs on the
# register tree, delays the register branch toward the partitions'
# registers where the tree left it early, then times the propagated
# clocks and repairs.
export CTS_ARGS = $(PNR_CTS_OPTIONS)
# Root clock gates of the RTL, moved to their clock's driver before the tree
export ROOT_GATES = 3
export PRE_CTS_TCL = $(DESIGN_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/post_cts.tcl
export CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_R
export CLOCK_DELAY_TOLERANCE = 20

# Repairs: 10 ps of setup in hand for routing and extraction, 5 ps of hold
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5

# Routing: the repairs at global route see both modes. Once routed,
# thresholds follow the slack on the extracted wires, for the SLVT share
# and the last setup misses.
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../common/modes.tcl
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/eco.tcl
# The ECO's own extraction read the worst queue path 3 ps better than
# sign-off did (+3.0 against -0.1 ps), so it keeps 12 ps in hand.
export ECO_SETUP_MARGIN = 12
# and undoes a faster cell that leaves a hold path under the repairs' margin
export ECO_HOLD_MARGIN = 5
# and sizes the RAM clock buffers until every RAM sees core_clk by this
# time at the slow corner, in ps, 20 ps inside the specification's 595 ps
export RAM_CLOCK_TARGET = 575
# The repairs keep the core_clk inputs' hold against an edge this much
# earlier than the SDC's reference (flow/common/modes.tcl): 24.8 ps
# measured between flat and view-based timing, and 5 ps more
export PORT_HOLD_SHIFT = 30
export PORT_HOLD_INPUTS = bx_strobe rst cfg_req_data* cfg_req_valid cfg_rsp_ready

# The final GDS takes in the routed partition's own
export ADDITIONAL_GDS = $(WORK_HOME)/../../tcb_port/orfs/results/asap7/tcb_port/base/6_final.gds
