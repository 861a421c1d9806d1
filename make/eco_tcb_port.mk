# Functional ECO of the routed port partition for release 1.3

ECO_RTL_tcb_port = $(addprefix $(ECO_SRC)/,$(call design_files,designs/tcb_port.json))
ECO_PORT_DIR = $(ECO_DIR)/tcb_port
ECO_NETLIST = $(ECO_PORT_DIR)/synth/tcb_port.v

# Synthesis of the patched sources of eco-sources with the release's script
# and settings. The sub-make keeps its own stamp, so a run starts only when
# a source changes.
.PHONY: eco-synth-tcb_port
eco-synth-tcb_port: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_DESIGNS) FORCE
	$(MAKE) --no-print-directory synth-tcb_port BUILD_DIR=$(ECO_DIR) RTL_tcb_port="$(ECO_RTL_tcb_port)"

# The release's flow command, pointed at the ECO's folder
ECO_PORT_FLOW = $(subst $(BUILD_DIR)/tcb_port/,$(BUILD_DIR)/eco/tcb_port/,$(tcb_port_FLOW))
ECO_RESULTS = $(BUILD_DIR)/eco/tcb_port/orfs/results/asap7/tcb_port/base
ECO_HASH = $(ECO_PORT_DIR)/hash
ECO_PATCH = $(ECO_PORT_DIR)/patch

# Patch and ECO on the release's routed database. The copied cones take no
# net of the release that already drives more than 24 loads: the read
# decode of each lane drove 28, and with 13 more the worst setup path fell
# from +19.9 ps to -5.9 ps on the flow's own extraction. The new cells are
# placed by the global placer among the locked release cells, since placing
# each at the mean of its pins took 126 repair buffers and left the
# partition at 60.1% of its core, over the 58% +- 2 of the specification.
ECO_PATCH_OPTIONS ?= --reuse-loads 24
ECO_PORT_PLACE = global
ECO_PORT_REPAIR_MARGIN = 10

# Margins of the threshold swaps on the routed wires, as the release's
# repairs took them
ECO_PORT_SETUP_MARGIN = 10
ECO_PORT_HOLD_MARGIN = 5
$(ECO_HASH)/eco: $(ECO_NETLIST) $(tcb_port_RESULTS)/6_final.odb FORCE
	$(call stamp,$(ECO_NETLIST) $(tcb_port_DIR)/synth/tcb_port.v $(tcb_port_RESULTS)/6_final.odb \
	  $(tcb_port_RESULTS)/6_final.v $(tcb_port_CONFIG) $(SDC_tcb_port) $(SHIFT_SDC_tcb_port) scripts/eco_patch.py \
	  flow/common/functional_eco.tcl flow/common/thresholds.tcl flow/common/modes.tcl flow/common/wire_rc.tcl make/eco_tcb_port.mk,$(ECO_PATCH_OPTIONS) $(ECO_PORT_SETUP_MARGIN) $(ECO_PORT_HOLD_MARGIN) $(ECO_PORT_PLACE) $(ECO_PORT_REPAIR_MARGIN))

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_HASH)/eco
	@mkdir -p $(ECO_PATCH) $(@D)
	rm -f $@
	python3 scripts/eco_patch.py --release $(tcb_port_DIR)/synth/tcb_port.v --patched $(ECO_NETLIST) \
	  --routed $(tcb_port_RESULTS)/6_final.v --liberty $(SLOW_LIBS) $(ECO_PATCH_OPTIONS) \
	  --solver-script $(ECO_PATCH)/cones.smt2 --out $(ECO_PATCH)/patch.tcl --report $(ECO_PATCH)/report.txt
	$(call timed,eco/tcb_port/eco,$(ECO_PORT_FLOW) run RUN_SCRIPT=$(abspath flow/common/functional_eco.tcl) \
	  RUN_LOG_NAME_STEM=functional_eco ECO_RESULT=6_1_fill ECO_ROUTE=touched ECO_PLACE=$(ECO_PORT_PLACE) SETUP_SLACK_MARGIN=$(ECO_PORT_REPAIR_MARGIN) \
	  ECO_SETUP_MARGIN=$(ECO_PORT_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_PORT_HOLD_MARGIN) ECO_START=$(abspath $(tcb_port_RESULTS)/6_final.odb) \
	  ECO_PATCH=$(ECO_PATCH)/patch.tcl > $(ECO_PATCH)/eco.log 2>&1 || { tail -20 $(ECO_PATCH)/eco.log; exit 1; })
	grep '^ECO:' $(ECO_PATCH)/eco.log
	test -f $@
	cp $(@D)/6_1_fill.sdc $(@D)/6_final.sdc

# Final report, extraction and GDS as the release's final stages make them
$(ECO_HASH)/6_final: $(ECO_RESULTS)/6_1_fill.odb FORCE
	$(call stamp,$(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc $(tcb_port_CONFIG))

$(ECO_RESULTS)/6_final.odb: $(ECO_HASH)/6_final
	$(call timed,eco/tcb_port/6_final,$(ECO_PORT_FLOW) $(DO_6_final))

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(call timed,eco/tcb_port/gds,$(ECO_PORT_FLOW) do-gds)

.PHONY: eco-final-tcb_port
eco-final-tcb_port: $(ECO_RESULTS)/6_final.gds

# Views of the partition after the ECO, one corner a session, as the
# release's views
ECO_VIEWS = $(ECO_DIR)/bassoon_tcb/views

.PHONY: eco-views-tcb_port
eco-views-tcb_port: $(ECO_VIEWS)/tcb_port.lef

$(ECO_DIR)/bassoon_tcb/hash/views: $(ECO_RESULTS)/6_final.odb FORCE
	$(call stamp,$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef $(SDC_tcb_port) $(SHIFT_SDC_tcb_port) \
	  flow/tcb_port/views.tcl)

$(ECO_VIEWS)/tcb_port.lef: $(ECO_DIR)/bassoon_tcb/hash/views
	@mkdir -p $(@D)
	$(call timed,eco/tcb_port/views,for corner in slow fast typical; do \
	  TCB_NO_DRIVERS=1 $(ECO_PORT_FLOW) run RUN_SCRIPT=$(abspath flow/tcb_port/views.tcl) \
	    RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES)' \
	    VIEW_ODB=$(abspath $(ECO_RESULTS)/6_final.odb) VIEW_SPEF=$(abspath $(ECO_RESULTS)/6_final.spef) \
	    VIEW_SDC=$(abspath $(SDC_tcb_port)) VIEW_DIR=$(abspath $(@D)) > $(@D)/$$corner.log 2>&1 \
	    || { tail -5 $(@D)/$$corner.log; exit 1; }; done)

# The patch must find nothing between a netlist and itself, and must find
# the endpoints behind one gate of another function
ECO_TEST = $(ECO_PORT_DIR)/test_patch
ECO_PATCH_RUN = python3 scripts/eco_patch.py --routed $(tcb_port_RESULTS)/6_final.v --liberty $(SLOW_LIBS)

.PHONY: test-eco-patch
test-eco-patch: $(tcb_port_DIR)/synth/tcb_port.v
	@rm -rf $(ECO_TEST)
	@mkdir -p $(ECO_TEST)
	$(ECO_PATCH_RUN) --release $< --patched $< --solver-script $(ECO_TEST)/same.smt2 \
	  --out $(ECO_TEST)/same.tcl --report $(ECO_TEST)/same.txt > $(ECO_TEST)/same.log
	grep -q '^changed register inputs 0$$' $(ECO_TEST)/same.txt
	grep -q '^changed clock gate enables 0$$' $(ECO_TEST)/same.txt
	grep -q '^gates copied 0$$' $(ECO_TEST)/same.txt
	awk '!done && /^  AND5x1_ASAP7_75t_R _/ { sub(/AND5x1/, "OR5x1"); done = 1 } { print }' $< > $(ECO_TEST)/fault.v
	$(ECO_PATCH_RUN) --release $< --patched $(ECO_TEST)/fault.v --solver-script $(ECO_TEST)/fault.smt2 \
	  --out $(ECO_TEST)/fault.tcl --report $(ECO_TEST)/fault.txt > $(ECO_TEST)/fault.log
	grep -E '^changed (register inputs|clock gate enables) ' $(ECO_TEST)/fault.txt
	grep -q -E '^changed (register inputs|clock gate enables) [1-9]' $(ECO_TEST)/fault.txt
	@echo "The patch finds no change in a netlist against itself and the ends behind a changed gate"
