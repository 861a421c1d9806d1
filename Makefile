# Bassoon-TCB build: synthesis, floorplan and placement of both levels
#
# A stage is redone when the content of one of its inputs changes. Each
# stage has a stamp file with the SHA-256 sums of its inputs, which is
# rewritten only when a sum changes, so dates alone never start a run.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD_DIR ?= build
THREADS ?= 4
BUILD_REAL := $(shell mkdir -p $(BUILD_DIR) && readlink -f $(BUILD_DIR))
FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

.PHONY: help
help:
	@sed -n '/^Make targets/,/^Each stage/p' tools/README.rst

# Kit views used by synthesis: slow corner, three thresholds
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS = $(foreach vt,LVT RVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Barred cells: the platform's congested ones, DFFHQx4 (no scan twin),
# and scan flops and clock gates, which only the RTL and the scan swap place
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*

# RTL of each level, as its design description for sign-off lists it
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
ifndef RTL_tcb_port
RTL_tcb_port := $(call design_files,designs/tcb_port.json)
endif
ifndef RTL_bassoon_tcb
RTL_bassoon_tcb := $(call design_files,design.json)
endif
SDC_tcb_port ?= constraints/tcb_port.func.sdc
SDC_bassoon_tcb ?= constraints/bassoon_tcb.func.sdc
# The floorplan check reads the partition as CI leaves it, after global
# placement, and the top once placement is legal, since its macros have
# keep-outs that only the legal placement respects
CHECK_STAGE_tcb_port = 3_3_place_gp
CHECK_STAGE_bassoon_tcb = 3_6_place_repair_timing
SHIFT_SDC_tcb_port ?= constraints/tcb_port.shift.sdc
SHIFT_SDC_bassoon_tcb ?= constraints/bassoon_tcb.shift.sdc
BLACKBOXES_tcb_port =
BLACKBOXES_bassoon_tcb = tcb_port
MACRO_LIBS_tcb_port =
MACRO_LIBS_bassoon_tcb = $(LIB_DIR)/fakeregfile_32x46.lib
CLOCKS_tcb_port = core_clk rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 scan_clk
CLOCKS_bassoon_tcb = core_clk scan_clk $(addprefix rx_clk_,$(shell seq 0 31))

# Hooks of each flow stage, as named in flow/LEVEL/config.mk
HOOKS_1_synth =
HOOKS_2_1_floorplan = flow/common/outline.tcl flow/common/scan_swap.tcl
HOOKS_2_2_floorplan_macro =
HOOKS_2_3_floorplan_tapcell = flow/common/tapcell.tcl
HOOKS_2_4_floorplan_pdn = flow/common/pdn.tcl
HOOKS_3_1_place_gp_skip_io = flow/common/scan_stitch.tcl
HOOKS_3_2_place_iop = flow/common/pins.tcl
HOOKS_3_3_place_gp =
HOOKS_3_4_place_resized =
HOOKS_3_5_place_dp =
HOOKS_3_6_place_repair_timing = flow/common/dont_use.tcl
HOOKS_4_1_cts = flow/common/post_cts.tcl flow/common/modes.tcl
HOOKS_5_1_grt =
HOOKS_5_2_route =
HOOKS_5_3_fillcell =
HOOKS_6_1_fill =
HOOKS_6_final =

# Stock copies that follow a stage
COPIES_2_4_floorplan_pdn = do-2_floorplan do-2_floorplan.sdc
COPIES_3_5_place_dp = do-3_place do-3_place.sdc
AFTER_3_6_place_repair_timing = && cp $(1)/3_6_place_repair_timing.odb $(1)/3_place.odb
COPIES_4_1_cts = do-4_cts
COPIES_5_3_fillcell = do-5_route do-5_route.sdc
COPIES_6_1_fill = do-6_1_fill.sdc do-6_final.sdc

# The final report writes the final database, DEF, netlist and SPEF
DO_6_final = do-6_report

STAGES = 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell \
  2_4_floorplan_pdn 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp \
  3_4_place_resized 3_5_place_dp 3_6_place_repair_timing 4_1_cts \
  5_1_grt 5_2_route 5_3_fillcell 6_1_fill 6_final

# $(call stamp,FILES,TEXT): write the sums of FILES and TEXT to $@ if they differ
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# $(call timed,NAME,COMMAND): run COMMAND and log its wall time
define timed
	@start=$$(date +%s); $(2); echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BUILD_DIR)/times.txt
endef

.PHONY: FORCE
FORCE:

# Rules of one level: synthesis, then the stock flow stage by stage. Runs
# of the flow on one level take turns on a lock, since the build folder is
# shared.
define level_rules
$(1)_DIR = $(BUILD_DIR)/$(1)
$(1)_RESULTS = $$($(1)_DIR)/orfs/results/asap7/$(1)/base
$(1)_CONFIG = flow/$(1)/config.mk
$(1)_FLOW = flock $(BUILD_DIR)/$(1)/.lock $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
  WORK_HOME=$(abspath $(BUILD_DIR)/$(1)/orfs) FLOW_VARIANT=base \
  NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE) \
  SDC_FILE=$(abspath $(SDC_$(1))) FUNC_SDC_FILE=$(abspath $(SDC_$(1))) \
  SHIFT_SDC_FILE=$(abspath $(SHIFT_SDC_$(1))) PNR_CTS_OPTIONS="$(PNR_CTS_OPTIONS_$(1))" \
  SYNTH_NETLIST_FILES=$(abspath $(BUILD_DIR)/$(1)/synth/$(1).v) \
  DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth-$(1)
synth-$(1): $$($(1)_DIR)/synth/$(1).v

$$($(1)_DIR)/hash/synth: FORCE
	$$(call stamp,$(RTL_$(1)) $(SDC_$(1)) tools/synth.tcl,$(SLOW_LIBS) $$(MACRO_LIBS_$(1)) $(DONT_USE) $(BLACKBOXES_$(1)))

$$($(1)_DIR)/synth/$(1).v: $$($(1)_DIR)/hash/synth
	@mkdir -p $$(@D)
	$$(call timed,$(1)/synth,SYNTH_TOP=$(1) SYNTH_OUT=$$(@D) SYNTH_LIBS="$(SLOW_LIBS) $$(MACRO_LIBS_$(1))" \
	  SYNTH_LEFS="$(CELL_LEFS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_THREADS=$(THREADS) \
	  SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" SYNTH_RTL="$(RTL_$(1))" \
	  SYNTH_SDC=$(SDC_$(1)) SYNTH_SDC_DIR=/opt/signoff \
	  $(SYNTH_CMD) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; })

# The first flow stage reads the netlist and constraints from the results
$$($(1)_DIR)/hash/1_synth: $$($(1)_DIR)/synth/$(1).v FORCE
	$$(call stamp,$$< $(SDC_$(1)) $$($(1)_CONFIG))

$$($(1)_RESULTS)/1_synth.odb: $$($(1)_DIR)/hash/1_synth
	@mkdir -p $$(@D)
	cp $$($(1)_DIR)/synth/$(1).v $$(@D)/1_2_yosys.v
	cp $(SDC_$(1)) $$(@D)/1_2_yosys.sdc
	$$(call timed,$(1)/1_synth,$$($(1)_FLOW) do-1_synth)

.PHONY: floorplan-$(1) place-$(1) gp-$(1) cts-$(1) grt-$(1) route-$(1) final-$(1) gds-$(1)
floorplan-$(1): $$($(1)_RESULTS)/2_4_floorplan_pdn.odb
gp-$(1): $$($(1)_RESULTS)/3_3_place_gp.odb
place-$(1): $$($(1)_RESULTS)/3_6_place_repair_timing.odb
cts-$(1): $$($(1)_RESULTS)/4_1_cts.odb
grt-$(1): $$($(1)_RESULTS)/5_1_grt.odb
route-$(1): $$($(1)_RESULTS)/5_2_route.odb
final-$(1): $$($(1)_RESULTS)/6_final.odb
gds-$(1): $$($(1)_RESULTS)/6_final.gds

$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.odb
	$$(call timed,$(1)/gds,$$($(1)_FLOW) do-gds)

.PHONY: check-flow-$(1)
check-flow-$(1): $$($(1)_RESULTS)/3_3_place_gp.odb
	$$($(1)_FLOW) run RUN_SCRIPT=$(abspath flow/common/check_flow.tcl) RUN_LOG_NAME_STEM=check_flow \
	  CHECK_ODB=$$(abspath $$<) CHECK_SDC=$$(abspath $$(or $$(CHECK_SDC),$(SDC_$(1)))) \
	  $$(if $$(CHECK_FAULTS),CHECK_FAULTS=$$(abspath $$(CHECK_FAULTS)))

.PHONY: check-floorplan-$(1)
check-floorplan-$(1): $$($(1)_RESULTS)/$(CHECK_STAGE_$(1)).odb
	$$($(1)_FLOW) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$$(abspath $$<) $$(if $$(CHECK_FAULTS),CHECK_FAULTS=$$(abspath $$(CHECK_FAULTS)))

.PHONY: report-place-$(1)
report-place-$(1): $$($(1)_RESULTS)/3_6_place_repair_timing.odb
	$$($(1)_FLOW) run RUN_SCRIPT=$(abspath flow/common/report_place.tcl) RUN_LOG_NAME_STEM=report_place \
	  CHECK_ODB=$$(abspath $$<) CHECK_SDC=$$(abspath $(SDC_$(1))) REPORT_DIR=$(abspath $(BUILD_DIR)/$(1)/reports/place)

# The same from the tree on, in both modes, with the clocks' latency
.PHONY: report-cts-$(1) report-grt-$(1) report-final-$(1)
report-cts-$(1): $$($(1)_RESULTS)/4_1_cts.odb
	$$(call report_tree,$(1),$$<,placement,cts)
report-grt-$(1): $$($(1)_RESULTS)/5_1_grt.odb
	$$(call report_tree,$(1),$$<,global_routing,grt)
report-final-$(1): $$($(1)_RESULTS)/6_final.odb
	$$(call report_tree,$(1),$$<,$(abspath $$($(1)_RESULTS))/6_final.spef,final)

# Free-running clock trees and the root gates' enables of the routed level
.PHONY: clock-trees-$(1)
clock-trees-$(1): $$($(1)_RESULTS)/6_final.odb
	$$($(1)_FLOW) run RUN_SCRIPT=$(abspath scripts/clock_trees.tcl) RUN_LOG_NAME_STEM=clock_trees \
	  CHECK_ODB=$$(abspath $$<) CHECK_SDC=$$(abspath $(SDC_$(1))) CHECK_SPEF=$$(abspath $$($(1)_RESULTS)/6_final.spef) \
	  REPORT_DIR=$(abspath $(BUILD_DIR)/$(1)/reports/clock_trees)

# Picture of the placed level, drawn from its DEF
.PHONY: picture-$(1)
picture-$(1): $$($(1)_RESULTS)/3_6_place_repair_timing.odb
	$$($(1)_FLOW) run RUN_SCRIPT=$(abspath flow/common/write_def.tcl) RUN_LOG_NAME_STEM=write_def \
	  CHECK_ODB=$$(abspath $$<) DEF_FILE=$(abspath $(BUILD_DIR)/$(1)/$(1)_placed.def) > /dev/null
	PICTURE_LEFS="$(CELL_LEFS) $$(MACRO_LEFS_$(1))" PICTURE_DEF=$(BUILD_DIR)/$(1)/$(1)_placed.def PICTURE_PNG=runs/$(1)_placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl > $(BUILD_DIR)/$(1)/picture.log 2>&1

# Picture of the routed level, from its final DEF
.PHONY: picture-final-$(1)
picture-final-$(1): $$($(1)_RESULTS)/6_final.odb
	PICTURE_LEFS="$(CELL_LEFS) $$(MACRO_LEFS_$(1))" PICTURE_DEF=$$($(1)_RESULTS)/6_final.def PICTURE_PNG=runs/$(1)_routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl > $(BUILD_DIR)/$(1)/picture_final.log 2>&1

.PHONY: equivalence-$(1)
equivalence-$(1): $$($(1)_RESULTS)/3_3_place_gp.odb $$($(1)_DIR)/synth/$(1).v
	rm -rf $$($(1)_DIR)/equivalence
	mkdir -p $$($(1)_DIR)/equivalence/in
	cp -r $$($(1)_DIR)/synth/stages $$($(1)_DIR)/equivalence/in/stages
	$$($(1)_FLOW) run RUN_SCRIPT=$(abspath flow/common/equivalence_netlist.tcl) RUN_LOG_NAME_STEM=equivalence_netlist \
	  CHECK_ODB=$$(abspath $$<) EQUIV_NETLIST=$(BUILD_REAL)/$(1)/equivalence/in/net.v > $$($(1)_DIR)/equivalence/netlist.log
	$$(call equivalence_check,$(1),$(BUILD_REAL)/$(1)/equivalence,$(RTL_$(1)),$(BLACKBOXES_$(1)),$(SLOW_LIBS) $$(MACRO_LIBS_$(1)),$(CLOCKS_$(1)))

.PHONY: clean-$(1)
clean-$(1):
	rm -rf $$($(1)_DIR)
endef

# $(call report_tree,LEVEL,DATABASE,PARASITICS,NAME): timing, clocks and area
# of a stage from the tree on, in build/LEVEL/reports/NAME
define report_tree
	$($(1)_FLOW) run RUN_SCRIPT=$(abspath flow/common/report_place.tcl) RUN_LOG_NAME_STEM=report_$(4) \
	  CHECK_ODB=$(abspath $(2)) CHECK_SDC=$(abspath $(SDC_$(1))) CHECK_SHIFT_SDC=$(abspath $(SHIFT_SDC_$(1))) \
	  CHECK_PARASITICS=$(3) REPORT_DIR=$(abspath $(BUILD_DIR)/$(1)/reports/$(4))
endef

# $(call stage_rules,LEVEL,STAGE,PREVIOUS STAGE)
define stage_rules
$$($(1)_DIR)/hash/$(2): $$($(1)_RESULTS)/$(3).odb FORCE
	$$(call stamp,$$($(1)_RESULTS)/$(3).odb $$(wildcard $$($(1)_RESULTS)/$(3).sdc) \
	  $$($(1)_CONFIG) $(HOOKS_$(2)) $$(HOOKS_$(1)_$(2)) $(if $(filter 4_1_cts 5_1_grt,$(2)),$(SDC_$(1)) $(SHIFT_SDC_$(1))))

$$($(1)_RESULTS)/$(2).odb: $$($(1)_DIR)/hash/$(2)
	$$(call timed,$(1)/$(2),$$($(1)_FLOW) $(or $(DO_$(2)),do-$(2)) $(COPIES_$(2)) $(call AFTER_$(2),$$($(1)_RESULTS)))
endef

LEVELS = tcb_port bassoon_tcb
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
STAGE_PAIRS = $(join $(wordlist 2,99,$(STAGES)),$(addprefix :,$(STAGES)))
$(foreach level,$(LEVELS),$(foreach pair,$(filter-out :%,$(STAGE_PAIRS)),\
  $(eval $(call stage_rules,$(level),$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair)))))))

# Continuous integration: the partition through global placement, its
# checks, the equivalence of the placed netlist and the checks' own tests
.PHONY: ci
ci:
	$(MAKE) gp-tcb_port
	$(MAKE) check-flow-tcb_port
	$(MAKE) check-floorplan-tcb_port
	$(MAKE) equivalence-tcb_port
	$(MAKE) test-checks

# Each check must fail on its bad input from tests/cases
.PHONY: test-checks
test-checks: $(tcb_port_RESULTS)/3_3_place_gp.odb
	! $(MAKE) check-flow-tcb_port CHECK_SDC=tests/cases/flow_faults.sdc \
	  CHECK_FAULTS=tests/cases/flow_faults.tcl > $(tcb_port_DIR)/test_check_flow.log 2>&1
	grep '^Check: [a-z]' $(tcb_port_DIR)/test_check_flow.log
	grep -q '^Check: constraint matches nothing' $(tcb_port_DIR)/test_check_flow.log
	grep -q '^Check: unconstrained endpoint' $(tcb_port_DIR)/test_check_flow.log
	grep -q '^Check: supply pin not connected' $(tcb_port_DIR)/test_check_flow.log
	! $(MAKE) check-floorplan-tcb_port CHECK_FAULTS=tests/cases/floorplan_faults.tcl \
	  > $(tcb_port_DIR)/test_check_floorplan.log 2>&1
	grep '^Check: [a-z]' $(tcb_port_DIR)/test_check_floorplan.log
	grep -q '^Check: setting off its target' $(tcb_port_DIR)/test_check_floorplan.log
	grep -q '^Check: pin on the wrong edge' $(tcb_port_DIR)/test_check_floorplan.log
	grep -q '^Check: chain broken' $(tcb_port_DIR)/test_check_floorplan.log
	@echo "Both checks fail on their bad inputs"

.PHONY: clean
clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD_DIR)/$(level)) $(BUILD_DIR)/times.txt

# Port partition: buffers at the test ports, the clock wire values that
# the tree and the repairs estimate with, and both modes in the repairs at
# global route
HOOKS_tcb_port_3_4_place_resized = flow/common/test_ports.tcl
HOOKS_tcb_port_4_1_cts = flow/common/wire_rc.tcl flow/common/pre_cts.tcl flow/common/root_gates.tcl tools/tools.mk
HOOKS_tcb_port_5_1_grt = flow/common/wire_rc.tcl flow/common/modes.tcl

# Top level: the partition's views, the top's own hooks and its path
# report
HOOKS_bassoon_tcb_2_1_floorplan = flow/bassoon_tcb/outline.tcl
HOOKS_bassoon_tcb_2_2_floorplan_macro = flow/bassoon_tcb/macros.tcl
HOOKS_bassoon_tcb_2_3_floorplan_tapcell = flow/bassoon_tcb/tapcell.tcl
HOOKS_bassoon_tcb_2_4_floorplan_pdn = flow/bassoon_tcb/pdn.tcl
HOOKS_bassoon_tcb_3_1_place_gp_skip_io = flow/bassoon_tcb/hist_registers.tcl
HOOKS_bassoon_tcb_3_2_place_iop = flow/bassoon_tcb/pins.tcl
HOOKS_bassoon_tcb_3_4_place_resized = flow/bassoon_tcb/port_buffers.tcl flow/common/test_ports.tcl
HOOKS_bassoon_tcb_4_1_cts = flow/bassoon_tcb/pre_cts.tcl flow/bassoon_tcb/post_cts.tcl \
  flow/common/pre_cts.tcl flow/common/root_gates.tcl flow/common/wire_rc.tcl tools/tools.mk $(PARTITION_VIEWS)/tcb_port_shift_latency.txt
HOOKS_bassoon_tcb_5_1_grt = flow/common/wire_rc.tcl flow/common/modes.tcl
HOOKS_bassoon_tcb_5_2_route = flow/bassoon_tcb/eco.tcl flow/common/modes.tcl
PARTITION_VIEWS = $(bassoon_tcb_DIR)/views
MACRO_LEFS_bassoon_tcb = $(PARTITION_VIEWS)/tcb_port.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef

.PHONY: views-tcb_port
views-tcb_port: $(PARTITION_VIEWS)/tcb_port.lef

# The views come from the routed partition and its final extraction
$(bassoon_tcb_DIR)/hash/views: $(tcb_port_RESULTS)/6_final.odb FORCE
	$(call stamp,$(tcb_port_RESULTS)/6_final.odb $(tcb_port_RESULTS)/6_final.spef $(SDC_tcb_port) $(SHIFT_SDC_tcb_port) \
	  flow/tcb_port/views.tcl)

$(PARTITION_VIEWS)/tcb_port.lef: $(bassoon_tcb_DIR)/hash/views
	@mkdir -p $(@D)
	$(call timed,tcb_port/views,for corner in slow fast typical; do \
	  TCB_NO_DRIVERS=1 $(tcb_port_FLOW) run RUN_SCRIPT=$(abspath flow/tcb_port/views.tcl) \
	    RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES)' \
	    VIEW_ODB=$(abspath $(tcb_port_RESULTS)/6_final.odb) VIEW_SPEF=$(abspath $(tcb_port_RESULTS)/6_final.spef) \
	    VIEW_SDC=$(abspath $(SDC_tcb_port)) VIEW_DIR=$(abspath $(@D)) > $(@D)/$$corner.log 2>&1 \
	    || { tail -5 $(@D)/$$corner.log; exit 1; }; done)

$(bassoon_tcb_RESULTS)/1_synth.odb: $(PARTITION_VIEWS)/tcb_port.lef

# The top's GDS takes in the routed partition's own
$(bassoon_tcb_RESULTS)/6_final.gds: $(tcb_port_RESULTS)/6_final.gds

# The floorplan check must fail on the top's bad input from tests/cases
.PHONY: test-checks-bassoon_tcb
test-checks-bassoon_tcb: $(bassoon_tcb_RESULTS)/$(CHECK_STAGE_bassoon_tcb).odb
	! $(MAKE) check-floorplan-bassoon_tcb CHECK_FAULTS=tests/cases/floorplan_faults_top.tcl \
	  > $(bassoon_tcb_DIR)/test_check_floorplan.log 2>&1
	grep '^Check: [a-z]' $(bassoon_tcb_DIR)/test_check_floorplan.log
	grep -q '^Check: macro orientation' $(bassoon_tcb_DIR)/test_check_floorplan.log
	grep -q '^Check: channel too wide' $(bassoon_tcb_DIR)/test_check_floorplan.log
	grep -q '^Check: chain broken' $(bassoon_tcb_DIR)/test_check_floorplan.log
	@echo "The floorplan check fails on the top's bad input"

.PHONY: report-paths-bassoon_tcb
report-paths-bassoon_tcb: $(bassoon_tcb_RESULTS)/3_6_place_repair_timing.odb
	$(bassoon_tcb_FLOW) run RUN_SCRIPT=$(abspath flow/bassoon_tcb/report_paths.tcl) RUN_LOG_NAME_STEM=report_paths \
	  CHECK_ODB=$(abspath $<) CHECK_SDC=$(abspath $(SDC_bassoon_tcb)) \
	  REPORT_DIR=$(abspath $(bassoon_tcb_DIR)/reports/paths)

.PHONY: route-estimate-bassoon_tcb
route-estimate-bassoon_tcb: $(bassoon_tcb_RESULTS)/3_6_place_repair_timing.odb
	$(bassoon_tcb_FLOW) run RUN_SCRIPT=$(abspath flow/bassoon_tcb/route_estimate.tcl) RUN_LOG_NAME_STEM=route_estimate \
	  CHECK_ODB=$(abspath $<) REPORT_DIR=$(abspath $(bassoon_tcb_DIR)/reports/route)

# Unit test of lane_rx at every accepted depth, in Verilator and in the
# simulator, summed in one closing line. The fault target shows the bench
# failing on each patch of tests/cases.
LANE_RX_DEPTHS = 12 14 16 18 20 22 24
LANE_RX_DIR = $(BUILD_REAL)/lane_rx
LANE_RX_RTL = rtl/tcb_pkg.sv rtl/bit_sync.sv rtl/clock_gate.sv tests/lane_rx/icg_test_model.sv
LANE_RX_BENCH = tests/lane_rx/lane_rx_tb.sv tb/lane_rx_checks.sv
LANE_RX_VERILATOR = verilator --binary --timing --assert -j $(THREADS) --timescale 1ps/1fs --top-module lane_rx_tb

.PHONY: test-lane-rx
test-lane-rx:
	@rm -rf $(LANE_RX_DIR)
	@mkdir -p $(LANE_RX_DIR)
	@for depth in $(LANE_RX_DEPTHS); do \
	  $(LANE_RX_VERILATOR) -GEB_DEPTH=$$depth -Mdir $(LANE_RX_DIR)/obj_$$depth -o lane_rx_tb \
	    $(LANE_RX_RTL) rtl/lane_rx.sv $(LANE_RX_BENCH) > $(LANE_RX_DIR)/build_$$depth.log 2>&1 \
	    || { tail -20 $(LANE_RX_DIR)/build_$$depth.log; exit 1; }; \
	  status=0; \
	  $(LANE_RX_DIR)/obj_$$depth/lane_rx_tb > $(LANE_RX_DIR)/verilator_$$depth.log 2>&1 || status=$$?; \
	  echo "exit $$status" >> $(LANE_RX_DIR)/verilator_$$depth.log; \
	  status=0; \
	  $(SIM_UNIT) $(call sim_options,lane_rx_tb,EB_DEPTH=$$depth) $(LANE_RX_RTL) rtl/lane_rx.sv $(LANE_RX_BENCH) \
	    > $(LANE_RX_DIR)/simulator_$$depth.log 2>&1 || status=$$?; \
	  echo "exit $$status" >> $(LANE_RX_DIR)/simulator_$$depth.log; \
	done
	@awk -f tests/lane_rx/summary.awk $(LANE_RX_DIR)/verilator_*.log $(LANE_RX_DIR)/simulator_*.log

# $(call lane_rx_fault,NAME,PATCH,VERILATOR LINE,SIMULATOR LINE): the bench
# at 24 entries on the patched lane_rx must fail in both tools and print the
# lines (extended expressions), or the first alone where the second is empty
define lane_rx_fault
	@rm -rf $(LANE_RX_DIR)/fault_$(1)
	@mkdir -p $(LANE_RX_DIR)/fault_$(1)
	patch -s -o $(LANE_RX_DIR)/fault_$(1)/lane_rx.sv rtl/lane_rx.sv $(2)
	$(LANE_RX_VERILATOR) -GEB_DEPTH=24 -Mdir $(LANE_RX_DIR)/fault_$(1)/obj -o lane_rx_tb $(LANE_RX_RTL) \
	  $(LANE_RX_DIR)/fault_$(1)/lane_rx.sv $(LANE_RX_BENCH) > $(LANE_RX_DIR)/fault_$(1)/build.log 2>&1
	! $(LANE_RX_DIR)/fault_$(1)/obj/lane_rx_tb +verilator+error+limit+100000 > $(LANE_RX_DIR)/fault_$(1)/verilator.log 2>&1
	grep -m 2 -E '$(strip $(3))' $(LANE_RX_DIR)/fault_$(1)/verilator.log
	$(if $(strip $(4)),! $(SIM_UNIT) $(call sim_options,lane_rx_tb,EB_DEPTH=24) $(LANE_RX_RTL) \
	  $(LANE_RX_DIR)/fault_$(1)/lane_rx.sv $(LANE_RX_BENCH) > $(LANE_RX_DIR)/fault_$(1)/simulator.log 2>&1)
	$(if $(strip $(4)),grep -m 2 -E '$(strip $(4))' $(LANE_RX_DIR)/fault_$(1)/simulator.log)
	@echo "lane_rx_tb fails on $(notdir $(2)), as it must"
endef

.PHONY: test-lane-rx-fault
test-lane-rx-fault:
	$(call lane_rx_fault,gray_jump,tests/cases/lane_rx_gray_jump.patch,^FAIL pointer steps at .* moved 2 bits,)
	$(call lane_rx_fault,idle_flag,tests/cases/lane_rx_idle_flag.patch,\
	  ^FAIL idle relock at a new entry phase at .* frame flag 1 on a payload word,\
	  ^FAIL lock on idle frames after four frames at .* frame flag [1x] on a payload word)
	$(call lane_rx_fault,idle_data,tests/cases/lane_rx_idle_data.patch,\
	  ^FAIL bound checks of idle clocking and frame flags: [1-9][0-9]* errors,\
	  ^FAIL bound checks of idle clocking and frame flags: [1-9][0-9]* errors)

# Scan shift through every chain of a routed level, from its final netlist
# (the top's with the partition's) and an unknown start. The fault target
# shows the test failing on the faults of tests/cases.
SCAN_SHIFT_DIR = $(BUILD_REAL)/scan_shift
SCAN_NETLIST_tcb_port ?= $(tcb_port_RESULTS)/6_final.v
SCAN_NETLIST_bassoon_tcb ?= $(bassoon_tcb_RESULTS)/6_final.v
SCAN_NETLISTS_tcb_port = $(SCAN_NETLIST_tcb_port)
SCAN_NETLISTS_bassoon_tcb = $(SCAN_NETLIST_bassoon_tcb) $(SCAN_NETLIST_tcb_port)
SCAN_MODELS_bassoon_tcb = tb/models/fakeregfile_32x46.sv
CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
SCAN_CHAINS = python3 tests/scan_shift/scan_chains.py

# $(call scan_shift,LEVEL,NETLISTS,FOLDER)
define scan_shift
	@rm -rf $(3)
	@mkdir -p $(3)
	$(SCAN_CHAINS) prepare --top $(1) --out $(3) $(addprefix --cells ,$(CELL_MODELS)) \
	  $(addprefix --model ,$(SCAN_MODELS_$(1))) $(2)
	status=0; $(SIM_CELLS) $(call sim_list,scan_shift_tb,$(3)/files.f) > $(3)/simulation.log 2>&1 || status=$$?; \
	  echo $$status > $(3)/simulation.status
	$(SCAN_CHAINS) check $(3) | tee $(3)/result.txt
endef

.PHONY: scan-shift-tcb_port scan-shift-bassoon_tcb scan-shift-fault
scan-shift-tcb_port: $(SCAN_NETLISTS_tcb_port)
	$(call scan_shift,tcb_port,$^,$(SCAN_SHIFT_DIR)/tcb_port)

scan-shift-bassoon_tcb: $(SCAN_NETLISTS_bassoon_tcb)
	$(call scan_shift,bassoon_tcb,$^,$(SCAN_SHIFT_DIR)/bassoon_tcb)

scan-shift-fault: $(SCAN_NETLIST_tcb_port)
	@rm -rf $(SCAN_SHIFT_DIR)/fault
	@mkdir -p $(SCAN_SHIFT_DIR)/fault
	$(SCAN_CHAINS) prepare --top tcb_port --out $(SCAN_SHIFT_DIR)/fault $(addprefix --cells ,$(CELL_MODELS)) \
	  --faults tests/cases/scan_shift_faults.txt --faulty $(SCAN_SHIFT_DIR)/fault/tcb_port.v $<
	! $(MAKE) --no-print-directory scan-shift-tcb_port SCAN_NETLIST_tcb_port=$(SCAN_SHIFT_DIR)/fault/tcb_port.v \
	  SCAN_SHIFT_DIR=$(SCAN_SHIFT_DIR)/fault > $(SCAN_SHIFT_DIR)/fault/run.log 2>&1
	grep -E '^chain|scan flops on' $(SCAN_SHIFT_DIR)/fault/run.log
	grep -q '^chain  0 .* FAIL' $(SCAN_SHIFT_DIR)/fault/run.log
	grep -q '^chain  2 .* FAIL' $(SCAN_SHIFT_DIR)/fault/run.log
	grep -q '^chain  3 .* PASS' $(SCAN_SHIFT_DIR)/fault/run.log
	grep -q '^1 scan flops on no chain' $(SCAN_SHIFT_DIR)/fault/run.log
	@echo "The scan shift test fails on the faults of tests/cases, as it must"

# Reset test of the final netlists, the top's with the partition's, after a
# random pattern has filled every chain: the bench of the four-state reset
# test, with the shift ahead of rst. The fault target shows it failing on
# the netlist faults of tests/cases.
SCAN_RESET_DIR = $(SCAN_SHIFT_DIR)/reset
SCAN_RESET_MARGIN = 8

.PHONY: scan-shift-reset scan-shift-reset-fault
scan-shift-reset: $(SCAN_NETLISTS_bassoon_tcb)
	@rm -rf $(SCAN_RESET_DIR)
	@mkdir -p $(SCAN_RESET_DIR)
	$(SCAN_CHAINS) prepare --top bassoon_tcb --out $(SCAN_RESET_DIR) $(addprefix --cells ,$(CELL_MODELS)) \
	  $(addprefix --model ,$(SCAN_MODELS_bassoon_tcb)) $^
	@{ grep -v '/scan_shift_tb\.sv$$' $(SCAN_RESET_DIR)/files.f; echo $(abspath $(RESET_X_BENCH)); } \
	  > $(SCAN_RESET_DIR)/reset.f
	longest=$$($(SCAN_CHAINS) longest $(SCAN_RESET_DIR)); status=0; \
	  $(SIM_CELLS) $(call sim_list,reset_x_tb,$(SCAN_RESET_DIR)/reset.f) +shift_cycles=$$((longest + $(SCAN_RESET_MARGIN))) \
	  > $(SCAN_RESET_DIR)/simulation.log 2>&1 || status=$$?; echo "simulator exit $$status" >> $(SCAN_RESET_DIR)/simulation.log
	grep -E -A1 '^(reset_x|ERROR|simulator exit)' $(SCAN_RESET_DIR)/simulation.log
	grep -q '^simulator exit 0$$' $(SCAN_RESET_DIR)/simulation.log
	grep -q '^reset_x: PASS$$' $(SCAN_RESET_DIR)/simulation.log

scan-shift-reset-fault: $(SCAN_NETLIST_bassoon_tcb)
	@rm -rf $(SCAN_RESET_DIR)/fault
	@mkdir -p $(SCAN_RESET_DIR)/fault
	$(SCAN_CHAINS) pin-faults --faults tests/cases/scan_reset_faults.txt --out $(SCAN_RESET_DIR)/fault/bassoon_tcb.v $<
	! $(MAKE) --no-print-directory scan-shift-reset SCAN_NETLIST_bassoon_tcb=$(SCAN_RESET_DIR)/fault/bassoon_tcb.v \
	  SCAN_RESET_DIR=$(SCAN_RESET_DIR)/fault/run > $(SCAN_RESET_DIR)/fault/run.log 2>&1
	grep -m 3 -E '^reset_x.*FAIL|^ERROR' $(SCAN_RESET_DIR)/fault/run.log
	grep -q -E '^reset_x rows of BXs 2 to [0-9]+: .*: FAIL$$' $(SCAN_RESET_DIR)/fault/run.log
	@echo "The reset test after a scan shift fails on the faults of tests/cases, as it must"

# Four-state reset test of the whole block's RTL, with the kit's models of
# its clock cells: lanes on idle frames from power-up, two loaded BXs and
# every histogram after the first two readouts. The fault target shows it
# failing on each patch of tests/cases.
RESET_X_DIR = $(BUILD_REAL)/reset_x
RESET_X_MODELS = $(wildcard $(addprefix $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_,SEQ_RVT_*.v INVBUF_RVT_*.v AO_RVT_*.v)) \
  tb/models/fakeregfile_32x46.sv
RESET_X_BENCH = tests/reset_x/reset_x_tb.sv
RESET_X_CHECKS = tb/lane_rx_checks.sv

.PHONY: reset-x reset-x-fault
reset-x:
	@rm -rf $(RESET_X_DIR)
	@mkdir -p $(RESET_X_DIR)
	@printf '%s\n' $(RTL_bassoon_tcb) $(RESET_X_MODELS) $(RESET_X_CHECKS) $(RESET_X_BENCH) > $(RESET_X_DIR)/files.f
	status=0; $(SIM_CELLS) $(call sim_list,reset_x_tb,$(RESET_X_DIR)/files.f) > $(RESET_X_DIR)/simulation.log 2>&1 \
	  || status=$$?; echo "simulator exit $$status" >> $(RESET_X_DIR)/simulation.log
	grep -E -A1 '^(reset_x|ERROR|simulator exit)' $(RESET_X_DIR)/simulation.log
	grep -q '^simulator exit 0$$' $(RESET_X_DIR)/simulation.log
	grep -q '^reset_x: PASS$$' $(RESET_X_DIR)/simulation.log

# $(call reset_x_fault,NAME,RTL FILE,PATCH,LINE): the reset test with the
# file patched must fail and print the line (an extended expression)
define reset_x_fault
	@rm -rf $(RESET_X_DIR)/fault_$(1)
	@mkdir -p $(RESET_X_DIR)/fault_$(1)
	patch -s -o $(RESET_X_DIR)/fault_$(1)/$(notdir $(2)) $(2) $(3)
	! $(MAKE) --no-print-directory reset-x RESET_X_DIR=$(RESET_X_DIR)/fault_$(1)/run \
	  RTL_bassoon_tcb="$(filter-out $(2),$(RTL_bassoon_tcb)) $(RESET_X_DIR)/fault_$(1)/$(notdir $(2))" \
	  > $(RESET_X_DIR)/fault_$(1)/run.log 2>&1
	grep -m 3 -E '^reset_x.*FAIL|^ERROR' $(RESET_X_DIR)/fault_$(1)/run.log
	grep -q -E '$(strip $(4))' $(RESET_X_DIR)/fault_$(1)/run.log
	@echo "The reset test fails on $(notdir $(3)), as it must"
endef

reset-x-fault:
	$(call reset_x_fault,response,rtl/cfg_hub.sv,tests/cases/reset_x_response_valid.patch,\
	  ^reset_x cfg_rsp_valid unknown in [1-9][0-9]* of [0-9]* cycles: FAIL)
	$(call reset_x_fault,clear,rtl/hist_bank.sv,tests/cases/reset_x_clear_skipped.patch,\
	  ^reset_x rows of BXs 2 to [0-9]+: [0-9]+ as expected$(comma) 0 not valid$(comma) [1-9][0-9]* unknown)
	$(call reset_x_fault,first,rtl/bx_timing.sv,tests/cases/reset_x_first_readouts.patch,\
	  ^reset_x hist_valid high in the first two readouts or outside a readout in [1-9][0-9]* cycles: FAIL)
	$(call reset_x_fault,flag,rtl/lane_rx.sv,tests/cases/lane_rx_flag_unwritten.patch,\
	  lane_rx_checks: the frame flag of the word at the head is unknown)

# ---------------------------------------------------------------------------
# Continuous integration: .ci/run calls these and the targets above
#
# The early sign-off run reads a globally placed level as DEF, because
# only the flow's own tool reads its databases.
define gp_def_rules
.PHONY: gp-def-$(1)
gp-def-$(1): $$($(1)_DIR)/$(1)_gp.def

$$($(1)_DIR)/$(1)_gp.def: $$($(1)_RESULTS)/3_3_place_gp.odb
	$$($(1)_FLOW) run RUN_SCRIPT=$(abspath flow/common/write_def.tcl) RUN_LOG_NAME_STEM=write_def_gp \
	  CHECK_ODB=$$(abspath $$<) DEF_FILE=$$(abspath $$@) > $$($(1)_DIR)/write_def_gp.log
endef
$(foreach level,$(LEVELS),$(eval $(call gp_def_rules,$(level))))

# Equivalence of the placed partition while the top's flow runs. The -o
# options keep this make off the partition's stage stamps, which the top's
# make reads and rewrites at the same time.
.PHONY: ci-equivalence-tcb_port
ci-equivalence-tcb_port:
	$(MAKE) -o $(tcb_port_RESULTS)/3_3_place_gp.odb -o $(tcb_port_DIR)/synth/tcb_port.v equivalence-tcb_port

# ---------------------------------------------------------------------------
# Own sign-off checks of the routed levels: the specification's targets
# that the sign-off command does not measure. They build nothing. Each one
# judges the final results that exist, prints its figures with PASS or
# FAIL, and fails on a miss or on an input that it can't read. The test
# target shows each failing on its bad input from tests/cases.
OWN_DIR = $(BUILD_REAL)/own_checks
OWN_REPORTS ?= $(OWN_DIR)
PORT_RESULTS ?= $(tcb_port_RESULTS)
TOP_RESULTS ?= $(bassoon_tcb_RESULTS)
TOP_VIEWS ?= $(PARTITION_VIEWS)
PORT_NETLIST ?= $(PORT_RESULTS)/6_final.v
PORT_SPEF ?= $(PORT_RESULTS)/6_final.spef
TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef

FAST_LIBS = $(foreach vt,LVT RVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz)
TYPICAL_LIBS = $(foreach vt,LVT RVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz)

# $(call own_design,LEVEL): the routed level, flat, and its constraints
own_design = CHECK_LEVEL=$(1) CHECK_PORT_NETLIST=$(PORT_NETLIST) CHECK_PORT_SPEF=$(PORT_SPEF) \
  CHECK_TOP_NETLIST=$(TOP_NETLIST) CHECK_TOP_SPEF=$(TOP_SPEF) \
  CHECK_SDC=$(SDC_$(1)) CHECK_SHIFT_SDC=$(SHIFT_SDC_$(1)) \
  CHECK_PORT_SDC=$(SDC_tcb_port) CHECK_PORT_SHIFT_SDC=$(SHIFT_SDC_tcb_port) \
  SLOW_LIB_FILES="$(SLOW_LIBS) $(MACRO_LIBS_$(1))" FAST_LIB_FILES="$(FAST_LIBS) $(MACRO_LIBS_$(1))" \
  CHECK_FAULTS=$(CHECK_FAULTS)

# $(call own_check,NAME,TOOL,SCRIPT,ENVIRONMENT): run one check in
# build/own_checks/NAME, and print the figures that miss and the verdict
define own_check
	@rm -rf $(OWN_REPORTS)/$(1)
	@mkdir -p $(OWN_REPORTS)/$(1)
	@status=0; $(4) REPORT_DIR=$(OWN_REPORTS)/$(1) $(2) -no_init -no_splash -threads $(THREADS) -exit $(3) \
	  > $(OWN_REPORTS)/$(1)/run.log 2>&1 || status=$$?; \
	  if [ -f $(OWN_REPORTS)/$(1)/summary.txt ]; then \
	    grep -E 'FAIL' $(OWN_REPORTS)/$(1)/summary.txt | grep -v -E '^[a-z ]+: FAIL' || true; \
	    tail -n 2 $(OWN_REPORTS)/$(1)/summary.txt; fi; \
	  grep -E '^(Error|\[ERROR)' $(OWN_REPORTS)/$(1)/run.log | head -5 || true; \
	  if [ $$status -eq 0 ] && ! grep -q -E '^[a-z ]+: PASS' $(OWN_REPORTS)/$(1)/run.log; then status=1; fi; \
	  echo "$(1): $$([ $$status -eq 0 ] && echo PASS || echo FAIL) (exit $$status, report in $(OWN_REPORTS)/$(1))"; \
	  exit $$status
endef

.PHONY: flat-timing layout-figures own-checks test-own-checks

flat-timing:
	$(call own_check,flat_timing,$(STA_EXE),scripts/flat_timing.tcl,$(call own_design,bassoon_tcb) CHECK_MODES="func shift")

.PHONY: gray-report-tcb_port gray-report-bassoon_tcb clock-report-tcb_port clock-report-bassoon_tcb
gray-report-tcb_port gray-report-bassoon_tcb: gray-report-%:
	$(call own_check,gray_report_$*,$(STA_EXE),scripts/gray_report.tcl,$(call own_design,$*))

clock-report-tcb_port clock-report-bassoon_tcb: clock-report-%:
	$(call own_check,clock_report_$*,$(STA_EXE),scripts/clock_report.tcl,$(call own_design,$*))

# Layouts come in as DEF, so that openroad reads them
layout-figures:
	$(call own_check,layout_figures,openroad,scripts/layout_figures.tcl,\
	  CHECK_LEFS="$(CELL_LEFS) $(TOP_VIEWS)/tcb_port.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef" \
	  CHECK_PORT_DEF=$(PORT_RESULTS)/6_final.def CHECK_TOP_DEF=$(TOP_RESULTS)/6_final.def \
	  UTILIZATION_TARGET=$(shell sed -n 's/^export CORE_UTILIZATION = //p' $(tcb_port_CONFIG)) CHECK_FAULTS=$(CHECK_FAULTS))

# Power from the testbench's idle and workload runs on the final netlist,
# which the simulator runs with the kit's cell models. The models come in
# one threshold, so the others are copies by name. The partition alone
# runs inside the top's RTL.
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
POWER_FILES_tcb_port = $(filter-out rtl/tcb_port.sv,$(RTL_bassoon_tcb)) $(PORT_NETLIST)
POWER_FILES_bassoon_tcb = rtl/tcb_pkg.sv $(TOP_NETLIST) $(PORT_NETLIST)

$(OWN_DIR)/cell_models.v: $(CELL_MODELS)
	@mkdir -p $(@D)
	@{ cat $^; for vt in L SL; do sed -n '/^module/,/^endmodule/p' $^ | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/"; done; } > $@

# $(call activity,LEVEL,RUN): the run in the simulator, and its dump cut
# to the loaded BXs that the bench names
define activity
	@echo "$(1): $(2) run on the final netlist"
	@status=0; cd $(OWN_DIR)/power_$(1) && $(SIM_CELLS) $(call sim_list,tcb_tb,files.f) +test=$(2) $(call sim_dump,$(2)_full.vcd) \
	  > $(2).log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(OWN_DIR)/power_$(1)/$(2).log; then \
	    grep -m 5 -E 'BENCH|ERROR|rror' $(OWN_DIR)/power_$(1)/$(2).log; echo "the $(2) run fails (exit $$status)"; exit 1; fi
	@awk -v start_ns=$$(sed -n 's/^FIGURE load_start_ns //p' $(OWN_DIR)/power_$(1)/$(2).log) \
	  -v end_ns=$$(sed -n 's/^FIGURE load_end_ns //p' $(OWN_DIR)/power_$(1)/$(2).log) \
	  -f scripts/vcd_window.awk $(OWN_DIR)/power_$(1)/$(2)_full.vcd > $(OWN_DIR)/power_$(1)/$(2).vcd
	@rm $(OWN_DIR)/power_$(1)/$(2)_full.vcd
endef

.PHONY: activity-tcb_port activity-bassoon_tcb idle-power-tcb_port idle-power-bassoon_tcb
activity-tcb_port activity-bassoon_tcb: activity-%: $(OWN_DIR)/cell_models.v
	@rm -rf $(OWN_DIR)/power_$*
	@mkdir -p $(OWN_DIR)/power_$*
	@printf '%s\n' $(abspath $(POWER_FILES_$*) $(BENCH_FILES)) $< > $(OWN_DIR)/power_$*/files.f
	$(call activity,$*,idle)
	$(call activity,$*,workload)

idle-power-tcb_port idle-power-bassoon_tcb: idle-power-%:
	$(call own_check,idle_power_$*,$(STA_EXE),scripts/idle_power.tcl,CHECK_LEVEL=$* \
	  CHECK_PORT_NETLIST=$(PORT_NETLIST) CHECK_PORT_SPEF=$(PORT_SPEF) CHECK_TOP_NETLIST=$(TOP_NETLIST) \
	  CHECK_TOP_SPEF=$(TOP_SPEF) CHECK_SDC=$(SDC_$*) TYPICAL_LIB_FILES="$(TYPICAL_LIBS) $(MACRO_LIBS_$*)" \
	  IDLE_VCD=$(OWN_DIR)/power_$*/idle.vcd WORKLOAD_VCD=$(OWN_DIR)/power_$*/workload.vcd \
	  BENCH_SCOPE=tcb_tb/dut CHECK_FAULTS=$(CHECK_FAULTS))

# All of them on the routed top, with the partition's tree from its own pin
# and the partition's power inside the top's RTL
OWN_CHECKS = flat-timing gray-report-bassoon_tcb clock-report-tcb_port clock-report-bassoon_tcb \
  layout-figures activity-tcb_port idle-power-tcb_port activity-bassoon_tcb idle-power-bassoon_tcb
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "own checks: FAIL:$$failed"; exit 1; fi; echo "own checks: PASS"

# Each check must fail on its bad input, and on a missing file
TEST_OWN_DIR = $(OWN_DIR)/tests
test-own-checks:
	@mkdir -p $(TEST_OWN_DIR)
	! $(MAKE) --no-print-directory flat-timing CHECK_FAULTS=tests/cases/flat_timing_faults.tcl \
	  OWN_REPORTS=$(TEST_OWN_DIR) > $(TEST_OWN_DIR)/flat_timing.log 2>&1
	grep -E '^func +fast +hold +rx_clk_5 .* FAIL' $(TEST_OWN_DIR)/flat_timing.log
	! $(MAKE) --no-print-directory gray-report-bassoon_tcb CHECK_FAULTS=tests/cases/gray_faults.tcl \
	  OWN_REPORTS=$(TEST_OWN_DIR) > $(TEST_OWN_DIR)/gray_report.log 2>&1
	grep -E 'u_port_2/g_lane\[1\]\.u_lane_rx\.u_write_pointer_sync +5 +slow .* FAIL' $(TEST_OWN_DIR)/gray_report.log
	! $(MAKE) --no-print-directory clock-report-bassoon_tcb CHECK_FAULTS=tests/cases/clock_faults.tcl \
	  OWN_REPORTS=$(TEST_OWN_DIR) > $(TEST_OWN_DIR)/clock_report.log 2>&1
	grep -E '^core_clk skew, u_port_3 registers +slow .* FAIL' $(TEST_OWN_DIR)/clock_report.log
	! $(MAKE) --no-print-directory layout-figures CHECK_FAULTS=tests/cases/layout_faults.tcl \
	  OWN_REPORTS=$(TEST_OWN_DIR) > $(TEST_OWN_DIR)/layout_figures.log 2>&1
	grep -E '^SLVT share, tcb_port .* FAIL' $(TEST_OWN_DIR)/layout_figures.log
	grep -E '^channel u_port_0 to u_port_1 .* FAIL' $(TEST_OWN_DIR)/layout_figures.log
	! $(MAKE) --no-print-directory idle-power-tcb_port CHECK_FAULTS=tests/cases/power_faults.tcl \
	  OWN_REPORTS=$(TEST_OWN_DIR) > $(TEST_OWN_DIR)/idle_power.log 2>&1
	grep -E 'idle is 100\.0% of full load' $(TEST_OWN_DIR)/idle_power.log
	grep -E '^share registers .* FAIL' $(TEST_OWN_DIR)/idle_power.log
	! $(MAKE) --no-print-directory gray-report-tcb_port PORT_SPEF=tests/cases/no_such.spef \
	  OWN_REPORTS=$(TEST_OWN_DIR) > $(TEST_OWN_DIR)/missing.log 2>&1
	grep -E "CHECK_PORT_SPEF: tests/cases/no_such.spef can't be read" $(TEST_OWN_DIR)/missing.log
	@echo "Every own check fails on its bad input, as it must"

# Sign-off: both levels from the committed files to GDS, the sign-off
# command on each level, the partition first, then the project's own
# scripts. Every step runs whatever failed before it, and the target
# fails unless both levels give SIGNOFF PASS and every script passes.
# RECORD=1 renews runs/signoff.csv from the runs.
SIGNOFF_DIR = $(BUILD_DIR)/signoff
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory gds-tcb_port views-tcb_port gds-bassoon_tcb
	@mkdir -p $(SIGNOFF_DIR)
	@failed=""; \
	for level in tcb_port bassoon_tcb; do \
	  signoff run signoff/$$level.toml -j $(THREADS) $(if $(filter 1,$(RECORD)),--record) \
	    > $(SIGNOFF_DIR)/$$level.log 2>&1 || true; \
	  tail -1 $(SIGNOFF_DIR)/$$level.log; \
	  tail -1 $(SIGNOFF_DIR)/$$level.log | grep -q '^SIGNOFF PASS ' || failed="$$failed $$level"; \
	done; \
	for check in scan-shift-tcb_port scan-shift-bassoon_tcb scan-shift-reset reset-x test-lane-rx own-checks; do \
	  $(MAKE) --no-print-directory $$check > $(SIGNOFF_DIR)/$$check.log 2>&1 \
	    && echo "$$check: PASS" || { echo "$$check: FAIL"; failed="$$failed $$check"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL:$$failed"; exit 1; fi; \
	echo "make signoff: PASS"

# ---------------------------------------------------------------------------
# Hand-off to chip integration: the views of both routed levels, their
# constraints and reports, and a manifest, in build/handoff. Logs and the
# checks' own files stay in build/handoff_work. Every view comes from the
# final results that PORT_RESULTS and TOP_RESULTS name, so with the defaults
# the stage rules above first rebuild a level whose inputs changed. Each
# product has a stamp of its inputs' sums, as the stages have.
HANDOFF_DIR = $(BUILD_REAL)/handoff
HANDOFF_WORK = $(BUILD_REAL)/handoff_work
HANDOFF_COMMIT := $(shell git describe --always --dirty --abbrev=7 2>/dev/null)
LAYOUT_COMMIT ?= $(HANDOFF_COMMIT)
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
PORT_ODB ?= $(PORT_RESULTS)/6_final.odb
TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
PORT_DEF ?= $(PORT_RESULTS)/6_final.def
TOP_DEF ?= $(TOP_RESULTS)/6_final.def
PORT_GDS ?= $(PORT_RESULTS)/6_final.gds
TOP_GDS ?= $(TOP_RESULTS)/6_final.gds
RAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
RC_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
PYTHON_EXE ?= python3

VIEW_SDCS = $(foreach level,$(LEVELS),$(foreach mode,$(VIEW_MODES),$(HANDOFF_WORK)/sdc/$(level).$(mode).sdc))
PORT_LIBS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/lib/tcb_port_$(mode)_$(corner).lib))
TOP_LIBS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/lib/bassoon_tcb_$(mode)_$(corner).lib))
HANDOFF_REPORTS = gray_report_bassoon_tcb clock_report_bassoon_tcb idle_power_tcb_port idle_power_bassoon_tcb
HANDOFF_CHECKS = $(foreach level,$(LEVELS),$(HANDOFF_DIR)/checks/view_timing_$(level).txt \
  $(HANDOFF_DIR)/checks/lef_pins_$(level).txt) $(HANDOFF_DIR)/checks/gds_merge.txt
HANDOFF_FILES = $(PORT_LIBS) $(TOP_LIBS) $(HANDOFF_DIR)/lef/tcb_port.lef $(HANDOFF_DIR)/lef/bassoon_tcb.lef \
  $(HANDOFF_DIR)/gds/tcb_port.gds $(HANDOFF_DIR)/gds/bassoon_tcb.gds \
  $(HANDOFF_DIR)/netlist/tcb_port.v $(HANDOFF_DIR)/netlist/bassoon_tcb.v \
  $(HANDOFF_DIR)/spef/tcb_port.spef $(HANDOFF_DIR)/spef/bassoon_tcb.spef \
  $(foreach level,$(LEVELS),$(foreach mode,$(VIEW_MODES),$(HANDOFF_DIR)/sdc/$(level).$(mode).sdc)) \
  $(HANDOFF_CHECKS) $(foreach report,$(HANDOFF_REPORTS),$(HANDOFF_DIR)/reports/$(report)/summary.txt)

# $(call made,FILES): note the commit that made each file, for the manifest
define made
	@mkdir -p $(HANDOFF_WORK)/made
	@for file in $(1); do echo $(HANDOFF_COMMIT) > $(HANDOFF_WORK)/made/$$(echo $${file#$(HANDOFF_DIR)/} | tr / %); done
endef

# The folder is made whole even where a check of the views fails, so that
# the manifest and the checks' reports show the miss. The target then
# fails. A report that misses its own target does not stop it.
.PHONY: handoff
handoff: $(HANDOFF_DIR)/MANIFEST.txt
	@for summary in $(HANDOFF_CHECKS); do tail -n 1 $$summary; done
	@for report in $(HANDOFF_REPORTS); do echo "$$report: $$(tail -n 1 $(HANDOFF_DIR)/reports/$$report/summary.txt)"; done
	@echo "handoff: $$(grep -c '^  for ' $<) files in $(HANDOFF_DIR), listed in MANIFEST.txt"
	@failed=$$({ grep -l -E '^[a-z][a-z_ ]*: FAIL' $(HANDOFF_CHECKS) || true; } | xargs -r -n 1 basename); \
	  if [ -n "$$failed" ]; then echo "handoff: FAIL, checks of the views:" $$failed; exit 1; fi; \
	  echo "handoff: PASS, every check of the views passes"

# $(call verdict,SUMMARIES): each summary must end in its check's verdict
define verdict
	@for summary in $(1); do \
	  tail -n 1 $$summary 2>/dev/null | grep -q -E '^[a-z][a-z_ ]*: (PASS|FAIL)' \
	    || { echo "$$summary: the check reached no verdict"; exit 1; }; done
endef

$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_FILES) scripts/handoff_manifest.tcl
	HANDOFF_DIR=$(HANDOFF_DIR) MADE_DIR=$(HANDOFF_WORK)/made LAYOUT_COMMIT=$(LAYOUT_COMMIT) \
	  DATABASES="$(PORT_ODB) $(TOP_ODB)" tclsh scripts/handoff_manifest.tcl

# Views are written without drivers, since the timing-model writer counts
# an input's driving cell into every arc from that input
$(HANDOFF_WORK)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

# The partition's functional views are those that the top was built with.
# Its shift views come from the same script with the shift constraints.
$(HANDOFF_DIR)/lib/tcb_port_func_%.lib: $(TOP_VIEWS)/tcb_port.lef
	@mkdir -p $(@D)
	cp $(TOP_VIEWS)/tcb_port_$*.lib $@
	$(call made,$@)

$(HANDOFF_DIR)/lef/tcb_port.lef: $(TOP_VIEWS)/tcb_port.lef
	@mkdir -p $(@D)
	cp $< $@
	$(call made,$@)

$(HANDOFF_WORK)/hash/port_shift_views: $(PORT_ODB) $(HANDOFF_WORK)/sdc/tcb_port.shift.sdc FORCE
	$(call stamp,$(PORT_ODB) $(PORT_SPEF) $(HANDOFF_WORK)/sdc/tcb_port.shift.sdc flow/tcb_port/views.tcl)

$(HANDOFF_WORK)/port_shift/tcb_port_slow.lib: $(HANDOFF_WORK)/hash/port_shift_views
	@mkdir -p $(@D) $(tcb_port_DIR)
	$(call timed,handoff/tcb_port_shift_views,for corner in $(VIEW_CORNERS); do \
	  TCB_NO_DRIVERS=1 $(tcb_port_FLOW) run RUN_SCRIPT=$(abspath flow/tcb_port/views.tcl) \
	    RUN_LOG_NAME_STEM=handoff_views_shift_$$corner CORNERS=$$corner 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES)' \
	    VIEW_ODB=$(abspath $(PORT_ODB)) VIEW_SPEF=$(abspath $(PORT_SPEF)) \
	    VIEW_SDC=$(HANDOFF_WORK)/sdc/tcb_port.shift.sdc VIEW_DIR=$(@D) > $(@D)/$$corner.log 2>&1 \
	    || { tail -5 $(@D)/$$corner.log; exit 1; }; done)

$(HANDOFF_DIR)/lib/tcb_port_shift_%.lib: $(HANDOFF_WORK)/port_shift/tcb_port_slow.lib
	@mkdir -p $(@D)
	cp $(<D)/tcb_port_$*.lib $@
	$(call made,$@)

# The top's views, one session for each mode and corner, from the flat
# netlists and parasitics of both levels, and its abstract from the routed
# database
TOP_VIEW_INPUTS = $(TOP_ODB) $(PORT_NETLIST) $(PORT_SPEF) $(TOP_NETLIST) $(TOP_SPEF) \
  $(HANDOFF_WORK)/sdc/bassoon_tcb.func.sdc $(HANDOFF_WORK)/sdc/bassoon_tcb.shift.sdc $(SDC_tcb_port) $(SHIFT_SDC_tcb_port) \
  flow/bassoon_tcb/views.tcl flow/bassoon_tcb/abstract.tcl scripts/flat_design.tcl scripts/lib_supplies.py
$(HANDOFF_WORK)/hash/top_views: $(PORT_ODB) $(TOP_ODB) $(HANDOFF_WORK)/sdc/bassoon_tcb.func.sdc \
  $(HANDOFF_WORK)/sdc/bassoon_tcb.shift.sdc FORCE
	$(call stamp,$(TOP_VIEW_INPUTS))

$(HANDOFF_DIR)/lef/bassoon_tcb.lef: $(HANDOFF_WORK)/hash/top_views
	@mkdir -p $(@D) $(HANDOFF_DIR)/lib $(HANDOFF_WORK)/top_views
	$(call timed,handoff/bassoon_tcb_views,for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  $(call view_flat_design,bassoon_tcb) CHECK_MODES=$$mode CHECK_CORNERS=$$corner \
	    TYPICAL_LIB_FILES="$(TYPICAL_LIBS) $(MACRO_LIBS_bassoon_tcb)" VIEW_LIB=$(HANDOFF_DIR)/lib/bassoon_tcb_$${mode}_$$corner.lib \
	    $(STA_EXE) -no_init -no_splash -threads $(THREADS) -exit flow/bassoon_tcb/views.tcl \
	    > $(HANDOFF_WORK)/top_views/$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/top_views/$${mode}_$$corner.log; exit 1; }; \
	  python3 scripts/lib_supplies.py $(HANDOFF_DIR)/lib/bassoon_tcb_$${mode}_$$corner.lib || exit 1; done; done)
	VIEW_ODB=$(TOP_ODB) VIEW_LEF=$@ $(PNR_EXE) -no_init -no_splash -exit flow/bassoon_tcb/abstract.tcl \
	  > $(HANDOFF_WORK)/top_views/abstract.log 2>&1 || { tail -5 $(HANDOFF_WORK)/top_views/abstract.log; exit 1; }
	$(call made,$@ $(TOP_LIBS))

$(TOP_LIBS): $(HANDOFF_DIR)/lef/bassoon_tcb.lef

# The top's GDS takes in the partition's own, which must be the one that
# the flow's GDS step already placed there
$(HANDOFF_WORK)/hash/gds_merge: $(TOP_GDS) $(PORT_GDS) FORCE
	$(call stamp,$(TOP_GDS) $(PORT_GDS) scripts/merge_gds.py)

GDS_MERGE = $(PYTHON_EXE) scripts/merge_gds.py --top $(TOP_GDS) --partition $(PORT_GDS)
$(HANDOFF_DIR)/checks/gds_merge.txt: $(HANDOFF_WORK)/hash/gds_merge
	@mkdir -p $(@D) $(HANDOFF_DIR)/gds
	$(call timed,handoff/gds_merge,$(GDS_MERGE) --out $(HANDOFF_DIR)/gds/bassoon_tcb.gds --summary $@.new \
	  > $(HANDOFF_WORK)/gds_merge.log 2>&1 || tail -n 3 $(HANDOFF_WORK)/gds_merge.log)
	$(call verdict,$@.new)
	mv $@.new $@
	$(call made,$@ $(HANDOFF_DIR)/gds/bassoon_tcb.gds)

$(HANDOFF_DIR)/gds/bassoon_tcb.gds: $(HANDOFF_DIR)/checks/gds_merge.txt

# Netlists, parasitics, the partition's GDS and the signed-off constraints
# as they are. The extraction rules must hold one corner, since one SPEF
# serves every timing corner.
$(HANDOFF_DIR)/gds/tcb_port.gds: $(PORT_GDS)
	@mkdir -p $(@D)
	cp $< $@
	$(call made,$@)

$(HANDOFF_DIR)/netlist/tcb_port.v: $(PORT_ODB)
	@mkdir -p $(@D)
	grep -q '^module tcb_port ' $(PORT_NETLIST)
	cp $(PORT_NETLIST) $@
	$(call made,$@)

$(HANDOFF_DIR)/netlist/bassoon_tcb.v: $(TOP_ODB)
	@mkdir -p $(@D)
	test $$(grep -c '^ *tcb_port u_port_[0-7] ' $(TOP_NETLIST)) -eq 8
	cp $(TOP_NETLIST) $@
	$(call made,$@)

$(HANDOFF_DIR)/spef/tcb_port.spef: $(PORT_ODB) $(RC_RULES)
	@mkdir -p $(@D)
	test $$(grep -c '^DensityModel ' $(RC_RULES)) -eq 1
	cp $(PORT_SPEF) $@
	$(call made,$@)

$(HANDOFF_DIR)/spef/bassoon_tcb.spef: $(TOP_ODB) $(RC_RULES)
	@mkdir -p $(@D)
	test $$(grep -c '^DensityModel ' $(RC_RULES)) -eq 1
	cp $(TOP_SPEF) $@
	$(call made,$@)

$(HANDOFF_DIR)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@
	$(call made,$@)

# Checks of the views against what they abstract. Each fails on a file
# that can't be read or a figure that is missing, and test-handoff-checks
# shows them failing on their bad inputs from tests/cases.
#
# $(call view_timing,LEVEL,FOLDER): flat timing of the level in both modes,
# then each mode's views in a session of their own, compared port by port
view_flat_design = $(call own_design,$(1)) CHECK_SDC=$(HANDOFF_WORK)/sdc/$(1).func.sdc \
  CHECK_SHIFT_SDC=$(HANDOFF_WORK)/sdc/$(1).shift.sdc CHECK_MODES="$(VIEW_MODES)" CHECK_FAULTS=
view_ports_tcb_port = $(PORT_NETLIST)
view_ports_bassoon_tcb = $(TOP_NETLIST)
define view_timing
	@rm -rf $(2)
	@mkdir -p $(2)/flat
	@$(call view_flat_design,$(1)) VIEW_SIDE=flat REPORT_DIR=$(2)/flat \
	  $(STA_EXE) -no_init -no_splash -threads $(THREADS) -exit scripts/view_timing.tcl > $(2)/flat/run.log 2>&1 \
	  || { grep -E '^(Error|\[ERROR)' $(2)/flat/run.log | head -5; echo "view timing $(1): flat timing failed"; exit 1; }
	@status=0; for mode in $(VIEW_MODES); do \
	  CHECK_LEVEL=$(1) VIEW_SIDE=view VIEW_MODE=$$mode FLAT_FIGURES=$(2)/flat/flat_figures.txt \
	    CHECK_VIEW_PORTS=$(view_ports_$(1)) CHECK_VIEW_SLOW=$(or $(CHECK_VIEW_SLOW),$(HANDOFF_DIR)/lib/$(1)_$${mode}_slow.lib) \
	    CHECK_VIEW_FAST=$(HANDOFF_DIR)/lib/$(1)_$${mode}_fast.lib CHECK_SDC=$(HANDOFF_WORK)/sdc/$(1).$$mode.sdc \
	    SLOW_LIB_FILES="$(SLOW_LIBS) $(MACRO_LIBS_bassoon_tcb)" FAST_LIB_FILES="$(FAST_LIBS) $(MACRO_LIBS_bassoon_tcb)" \
	    CHECK_FAULTS=$(CHECK_FAULTS) REPORT_DIR=$(2)/$$mode \
	    $(STA_EXE) -no_init -no_splash -threads $(THREADS) -exit scripts/view_timing.tcl > $(2)/$$mode.log 2>&1 \
	    || status=1; \
	  grep -E '^(Error|\[ERROR)' $(2)/$$mode.log | head -5 || true; \
	  if [ -f $(2)/$$mode/summary.txt ]; then grep -E 'FAIL' $(2)/$$mode/summary.txt | head -20 || true; \
	    tail -n 2 $(2)/$$mode/summary.txt; else echo "view timing $(1) $$mode: no summary"; status=1; fi; \
	done; exit $$status
endef

# $(call lef_pins,LEVEL,FOLDER)
lef_pins_macros_tcb_port =
lef_pins_macros_bassoon_tcb = $(HANDOFF_DIR)/lef/tcb_port.lef $(RAM_LEF)
lef_pins_def_tcb_port = $(PORT_DEF)
lef_pins_def_bassoon_tcb = $(TOP_DEF)
define lef_pins
	@rm -rf $(2)
	@mkdir -p $(2)
	@status=0; CHECK_LEVEL=$(1) CHECK_LEFS="$(CELL_LEFS) $(lef_pins_macros_$(1))" CHECK_DEF=$(lef_pins_def_$(1)) \
	  CHECK_ABSTRACT=$(HANDOFF_DIR)/lef/$(1).lef CHECK_FAULTS=$(CHECK_FAULTS) REPORT_DIR=$(2) \
	  $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit scripts/lef_pins.tcl > $(2)/run.log 2>&1 || status=$$?; \
	  grep -E '^(Error|\[ERROR)' $(2)/run.log | head -5 || true; \
	  if [ -f $(2)/summary.txt ]; then grep -E 'FAIL' $(2)/summary.txt | head -20 || true; tail -n 1 $(2)/summary.txt; \
	  else echo "lef pins $(1): no summary"; status=1; fi; exit $$status
endef

HANDOFF_CHECK_DIR ?= $(HANDOFF_WORK)/checks
.PHONY: view-timing-tcb_port view-timing-bassoon_tcb lef-pins-tcb_port lef-pins-bassoon_tcb
view-timing-tcb_port: $(PORT_LIBS) $(VIEW_SDCS)
	$(call view_timing,tcb_port,$(HANDOFF_CHECK_DIR)/view_timing_tcb_port)

view-timing-bassoon_tcb: $(TOP_LIBS) $(VIEW_SDCS)
	$(call view_timing,bassoon_tcb,$(HANDOFF_CHECK_DIR)/view_timing_bassoon_tcb)

lef-pins-tcb_port: $(HANDOFF_DIR)/lef/tcb_port.lef
	$(call lef_pins,tcb_port,$(HANDOFF_CHECK_DIR)/lef_pins_tcb_port)

lef-pins-bassoon_tcb: $(HANDOFF_DIR)/lef/bassoon_tcb.lef $(HANDOFF_DIR)/lef/tcb_port.lef
	$(call lef_pins,bassoon_tcb,$(HANDOFF_CHECK_DIR)/lef_pins_bassoon_tcb)

# The checks' results, redone when a sum of their inputs changes
VIEW_TIMING_INPUTS = $(VIEW_SDCS) scripts/view_timing.tcl scripts/flat_design.tcl
$(HANDOFF_WORK)/hash/view_timing_tcb_port: $(PORT_LIBS) $(VIEW_SDCS) FORCE
	$(call stamp,$(PORT_LIBS) $(PORT_NETLIST) $(PORT_SPEF) $(VIEW_TIMING_INPUTS))

$(HANDOFF_WORK)/hash/view_timing_bassoon_tcb: $(TOP_LIBS) $(VIEW_SDCS) FORCE
	$(call stamp,$(TOP_LIBS) $(PORT_NETLIST) $(PORT_SPEF) $(TOP_NETLIST) $(TOP_SPEF) $(VIEW_TIMING_INPUTS))

$(HANDOFF_WORK)/hash/lef_pins_%: $(HANDOFF_DIR)/lef/%.lef $(HANDOFF_DIR)/lef/tcb_port.lef FORCE
	$(call stamp,$(HANDOFF_DIR)/lef/$*.lef $(lef_pins_macros_$*) $(lef_pins_def_$*) scripts/lef_pins.tcl)

$(HANDOFF_DIR)/checks/view_timing_%.txt: $(HANDOFF_WORK)/hash/view_timing_%
	@mkdir -p $(@D)
	$(call timed,handoff/view_timing_$*,$(MAKE) --no-print-directory view-timing-$* \
	  HANDOFF_CHECK_DIR=$(HANDOFF_WORK)/checks CHECK_FAULTS= || true)
	$(call verdict,$(foreach mode,$(VIEW_MODES),$(HANDOFF_WORK)/checks/view_timing_$*/$(mode)/summary.txt))
	for mode in $(VIEW_MODES); do cat $(HANDOFF_WORK)/checks/view_timing_$*/$$mode/summary.txt; \
	  echo; echo "Largest errors in $$mode, the view's slack less flat timing's"; \
	  head -n 11 $(HANDOFF_WORK)/checks/view_timing_$*/$$mode/largest_differences.txt; echo; done > $@.new
	if grep -q -E '^view timing: FAIL' $@.new; then echo "view timing $*: FAIL" >> $@.new; \
	  else echo "view timing $*: PASS" >> $@.new; fi
	mv $@.new $@
	$(call made,$@)

$(HANDOFF_DIR)/checks/lef_pins_%.txt: $(HANDOFF_WORK)/hash/lef_pins_%
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory lef-pins-$* HANDOFF_CHECK_DIR=$(HANDOFF_WORK)/checks CHECK_FAULTS= || true
	$(call verdict,$(HANDOFF_WORK)/checks/lef_pins_$*/summary.txt)
	cat $(HANDOFF_WORK)/checks/lef_pins_$*/pin_edges.txt $(HANDOFF_WORK)/checks/lef_pins_$*/summary.txt > $@
	$(call made,$@)

# Each check of the views must fail on its bad input from tests/cases, and
# the timing check also on a view that can't be read
HANDOFF_TEST_DIR = $(HANDOFF_WORK)/tests
.PHONY: test-handoff-checks
test-handoff-checks: $(PORT_LIBS) $(VIEW_SDCS) $(HANDOFF_DIR)/lef/tcb_port.lef
	@rm -rf $(HANDOFF_TEST_DIR)
	@mkdir -p $(HANDOFF_TEST_DIR)
	! $(MAKE) --no-print-directory view-timing-tcb_port HANDOFF_CHECK_DIR=$(HANDOFF_TEST_DIR) \
	  CHECK_FAULTS=tests/cases/view_timing_faults.tcl > $(HANDOFF_TEST_DIR)/view_timing.log 2>&1
	grep -E '^lanes +[0-9]+ +slow +latest input .* FAIL' $(HANDOFF_TEST_DIR)/view_timing.log
	grep -E '^missing figure, cell_valid\[1\] .* not in the view: FAIL' $(HANDOFF_TEST_DIR)/view_timing.log
	! $(MAKE) --no-print-directory view-timing-tcb_port HANDOFF_CHECK_DIR=$(HANDOFF_TEST_DIR)/missing \
	  CHECK_VIEW_SLOW=tests/cases/no_such.lib > $(HANDOFF_TEST_DIR)/missing.log 2>&1
	grep -E "CHECK_VIEW_SLOW: tests/cases/no_such.lib can't be read" $(HANDOFF_TEST_DIR)/missing.log
	! $(MAKE) --no-print-directory lef-pins-tcb_port HANDOFF_CHECK_DIR=$(HANDOFF_TEST_DIR) \
	  CHECK_FAULTS=tests/cases/lef_pins_faults.tcl > $(HANDOFF_TEST_DIR)/lef_pins.log 2>&1
	grep -E '^width \(um\) .* FAIL' $(HANDOFF_TEST_DIR)/lef_pins.log
	grep -E '^pins in one view only +2 .* FAIL' $(HANDOFF_TEST_DIR)/lef_pins.log
	grep -E '^pins of another direction +1 .* FAIL' $(HANDOFF_TEST_DIR)/lef_pins.log
	grep -E '^pins on other edges +1 .* FAIL' $(HANDOFF_TEST_DIR)/lef_pins.log
	! $(GDS_MERGE) --out $(HANDOFF_TEST_DIR)/merged.gds --summary $(HANDOFF_TEST_DIR)/gds_merge.txt \
	  --faults tests/cases/gds_merge_faults.py > $(HANDOFF_TEST_DIR)/gds_merge.log 2>&1
	grep -E "^partition in the top's GDS before the merge +different .* FAIL" $(HANDOFF_TEST_DIR)/gds_merge.log
	@rm -f $(HANDOFF_TEST_DIR)/merged.gds
	@echo "Every check of the views fails on its bad input, as it must"

# Reports of the own checks on the same results, taken as their scripts
# write them. A report that misses its target still goes into the
# hand-off, and one that never reached its verdict stops it.
HANDOFF_REPORT_INPUTS = $(PORT_NETLIST) $(PORT_SPEF) $(TOP_NETLIST) $(TOP_SPEF) $(SDC_tcb_port) $(SHIFT_SDC_tcb_port) \
  $(SDC_bassoon_tcb) $(SHIFT_SDC_bassoon_tcb) scripts/flat_design.tcl
report_target_gray_report_bassoon_tcb = gray-report-bassoon_tcb
report_target_clock_report_bassoon_tcb = clock-report-bassoon_tcb
report_target_idle_power_tcb_port = idle-power-tcb_port
report_target_idle_power_bassoon_tcb = idle-power-bassoon_tcb
report_script_gray_report_bassoon_tcb = scripts/gray_report.tcl
report_script_clock_report_bassoon_tcb = scripts/clock_report.tcl
report_script_idle_power_tcb_port = scripts/idle_power.tcl scripts/idle_budget.tcl
report_script_idle_power_bassoon_tcb = scripts/idle_power.tcl scripts/idle_budget.tcl

$(HANDOFF_WORK)/hash/report_%: $(PORT_ODB) $(TOP_ODB) FORCE
	$(call stamp,$(HANDOFF_REPORT_INPUTS) $(report_script_$*))

$(HANDOFF_DIR)/reports/%/summary.txt: $(HANDOFF_WORK)/hash/report_%
	@rm -rf $(@D) $(HANDOFF_WORK)/reports/$*
	@mkdir -p $(@D)
	$(call timed,handoff/report_$*,$(MAKE) --no-print-directory $(report_target_$*) \
	  OWN_REPORTS=$(HANDOFF_WORK)/reports CHECK_FAULTS= || true)
	tail -n 1 $(HANDOFF_WORK)/reports/$*/summary.txt | grep -q -E '^[a-z ]+: (PASS|FAIL)'
	find $(HANDOFF_WORK)/reports/$* -maxdepth 1 -type f ! -name run.log -exec cp {} $(@D) \;
	$(call made,$$(find $(@D) -type f))

# Stamps made by pattern rules are kept, as the stages' are
.SECONDARY: $(foreach level,$(LEVELS),$(HANDOFF_WORK)/hash/lef_pins_$(level) $(HANDOFF_WORK)/hash/activity_$(level)) \
  $(foreach report,$(HANDOFF_REPORTS),$(HANDOFF_WORK)/hash/report_$(report))

# The power reports need the testbench's runs on the same netlists
$(HANDOFF_WORK)/hash/activity_%: $(PORT_ODB) $(TOP_ODB) FORCE
	$(call stamp,$(POWER_FILES_$*) $(BENCH_FILES))

$(HANDOFF_WORK)/activity_%.done: $(HANDOFF_WORK)/hash/activity_%
	$(call timed,handoff/activity_$*,$(MAKE) --no-print-directory activity-$*)
	touch $@

$(HANDOFF_DIR)/reports/idle_power_tcb_port/summary.txt: $(HANDOFF_WORK)/activity_tcb_port.done
$(HANDOFF_DIR)/reports/idle_power_bassoon_tcb/summary.txt: $(HANDOFF_WORK)/activity_bassoon_tcb.done

include make/eco_sources.mk
include make/eco_skew.mk
include make/eco_checks.mk
include make/eco_tcb_port.mk
include make/eco_bassoon_tcb.mk
include make/eco_release.mk
include make/eco_crossbar.mk
include make/eco_defects.mk
