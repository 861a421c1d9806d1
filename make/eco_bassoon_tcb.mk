# Release 1.3 top: a scripted change on the release's routed top, with the
# partition's new views and GDS

ECO_DIR = $(BUILD_REAL)/eco
ECO_VIEWS = $(ECO_DIR)/bassoon_tcb/views
ECO_VIEW_FILES = $(ECO_VIEWS)/tcb_port.lef $(foreach corner,slow fast typical,$(ECO_VIEWS)/tcb_port_$(corner).lib)
ECO_PORT_RESULTS ?= $(ECO_DIR)/tcb_port/orfs/results/asap7/tcb_port/base
ECO_TOP_DIR = $(ECO_DIR)/bassoon_tcb
ECO_TOP_RESULTS = $(ECO_TOP_DIR)/orfs/results/asap7/bassoon_tcb/base
ECO_SRC ?= $(ECO_DIR)/src

# The stock flow on the change's own folder. Its config.mk finds the views
# beside that folder, and the GDS takes in the changed partition's.
ECO_FLOW = flock $(ECO_TOP_DIR)/.lock $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(bassoon_tcb_CONFIG)) WORK_HOME=$(ECO_TOP_DIR)/orfs FLOW_VARIANT=base \
  NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE) \
  SDC_FILE=$(abspath $(SDC_bassoon_tcb)) FUNC_SDC_FILE=$(abspath $(SDC_bassoon_tcb)) \
  SHIFT_SDC_FILE=$(abspath $(SHIFT_SDC_bassoon_tcb)) \
  SYNTH_NETLIST_FILES=$(abspath $(bassoon_tcb_DIR)/synth/bassoon_tcb.v) \
  DONT_USE_CELLS="$(DONT_USE)" ADDITIONAL_GDS=$(ECO_PORT_RESULTS)/6_final.gds

# Longest clock chain for the rst capture registers, and the delay cell
# that the ECO puts on each end short of hold
RST_CLOCK_CELLS = 16
ECO_HOLD_CELL = HB1xp67_ASAP7_75t_R

# Synthesis of the patched sources with the release's script and settings,
# then the patch of the two netlists, applied to the release's routed top as
# the partition's is
ECO_TOP_NETLIST = $(ECO_TOP_DIR)/synth/bassoon_tcb.v
ECO_TOP_PATCH = $(ECO_TOP_DIR)/patch
ECO_TOP_PATCH_OPTIONS ?= --reuse-loads 12

# Registers at the ends that still miss by the placement estimates, with
# time to spare on their own outputs, take a clock later by one buffer
ECO_CLOCK_DELAY = ECO_CLOCK_DELAY_CELL=BUFx2_ASAP7_75t_R ECO_CLOCK_DELAY_MARGIN=10 ECO_CLOCK_DELAY_ROOM=20

# Hold margin of the ECO's swaps and hold cells. With 5 ps the sign-off's
# fast corner read a partition's stream into a queue 5.6 ps worse than the
# flow's session, and missed by 0.5 ps.
ECO_TOP_HOLD_MARGIN = 10

.PHONY: eco-synth-bassoon_tcb eco-func-bassoon_tcb
eco-synth-bassoon_tcb: $(ECO_TOP_NETLIST)
eco-func-bassoon_tcb: $(ECO_TOP_RESULTS)/6_1_func.odb

$(ECO_TOP_NETLIST): $(ECO_DESIGNS) FORCE
	$(MAKE) --no-print-directory synth-bassoon_tcb BUILD_DIR=$(ECO_DIR) \
	  RTL_bassoon_tcb="$(call eco_design_files,$(ECO_SRC)/design.json,files)"

$(ECO_TOP_DIR)/hash/func: $(ECO_TOP_NETLIST) $(bassoon_tcb_RESULTS)/6_final.odb $(ECO_VIEW_FILES) FORCE
	$(call stamp,$(ECO_TOP_NETLIST) $(bassoon_tcb_DIR)/synth/bassoon_tcb.v $(bassoon_tcb_RESULTS)/6_final.odb \
	  $(bassoon_tcb_RESULTS)/6_final.v $(ECO_VIEW_FILES) $(bassoon_tcb_CONFIG) $(SDC_bassoon_tcb) \
	  $(SHIFT_SDC_bassoon_tcb) scripts/eco_patch.py flow/common/functional_eco.tcl flow/common/thresholds.tcl flow/common/modes.tcl \
	  make/eco_bassoon_tcb.mk,$(ECO_TOP_PATCH_OPTIONS) $(ECO_CLOCK_DELAY) $(ECO_TOP_HOLD_MARGIN))

$(ECO_TOP_RESULTS)/6_1_func.odb: $(ECO_TOP_DIR)/hash/func
	@mkdir -p $(ECO_TOP_PATCH) $(@D)
	rm -f $@
	python3 scripts/eco_patch.py --release $(bassoon_tcb_DIR)/synth/bassoon_tcb.v --patched $(ECO_TOP_NETLIST) \
	  --routed $(bassoon_tcb_RESULTS)/6_final.v --liberty $(SLOW_LIBS) \
	  --macro-lef $(ECO_VIEWS)/tcb_port.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(ECO_TOP_PATCH_OPTIONS) \
	  --solver-script $(ECO_TOP_PATCH)/cones.smt2 --out $(ECO_TOP_PATCH)/patch.tcl --report $(ECO_TOP_PATCH)/report.txt
	$(call timed,eco/bassoon_tcb/func,$(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/common/functional_eco.tcl) \
	  RUN_LOG_NAME_STEM=functional_eco ECO_RESULT=6_1_func ECO_ROUTE=all ECO_PLACE=global $(ECO_CLOCK_DELAY) ECO_HOLD_MARGIN=$(ECO_TOP_HOLD_MARGIN) ECO_START=$(abspath $(bassoon_tcb_RESULTS)/6_final.odb) \
	  ECO_PATCH=$(ECO_TOP_PATCH)/patch.tcl > $(ECO_TOP_PATCH)/eco.log 2>&1 || { tail -20 $(ECO_TOP_PATCH)/eco.log; exit 1; })
	grep '^ECO:' $(ECO_TOP_PATCH)/eco.log
	test -f $@

ECO_SCRIPTS = flow/bassoon_tcb/release_eco.tcl flow/common/thresholds.tcl flow/common/modes.tcl
ECO_INPUTS = $(ECO_TOP_RESULTS)/6_1_func.odb $(ECO_VIEW_FILES) $(ECO_VIEWS)/tcb_port_shift_latency.txt \
  $(bassoon_tcb_CONFIG) $(SDC_bassoon_tcb) $(SHIFT_SDC_bassoon_tcb) $(ECO_SCRIPTS)

.PHONY: eco-final-bassoon_tcb eco-gds-bassoon_tcb
eco-final-bassoon_tcb: $(ECO_TOP_RESULTS)/6_final.odb
eco-gds-bassoon_tcb: $(ECO_TOP_RESULTS)/6_final.gds

# The views come from eco-views-tcb_port, named here by its files
$(ECO_TOP_DIR)/hash/final: $(ECO_TOP_RESULTS)/6_1_func.odb $(ECO_VIEW_FILES) FORCE
	$(call stamp,$(ECO_INPUTS),$(RST_CLOCK_CELLS) $(ECO_HOLD_CELL) $(ECO_TOP_HOLD_MARGIN))

$(ECO_TOP_RESULTS)/6_final.odb: $(ECO_TOP_DIR)/hash/final
	@mkdir -p $(@D)
	$(call timed,eco/bassoon_tcb/final,$(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/bassoon_tcb/release_eco.tcl) \
	  RUN_LOG_NAME_STEM=release_eco ECO_START_ODB=$(abspath $(ECO_TOP_RESULTS))/6_1_func.odb \
	  RST_CLOCK_CELLS=$(RST_CLOCK_CELLS) ECO_HOLD_CELL=$(ECO_HOLD_CELL) ECO_HOLD_MARGIN=$(ECO_TOP_HOLD_MARGIN) \
	  > $(ECO_TOP_DIR)/release_eco.log 2>&1 || { grep -E '^ECO|ERROR' $(ECO_TOP_DIR)/release_eco.log | tail -20; exit 1; })
	@grep -E '^ECO' $(ECO_TOP_DIR)/release_eco.log

$(ECO_TOP_RESULTS)/6_final.def $(ECO_TOP_RESULTS)/6_final.v $(ECO_TOP_RESULTS)/6_final.spef: $(ECO_TOP_RESULTS)/6_final.odb

$(ECO_TOP_RESULTS)/6_final.gds: $(ECO_TOP_RESULTS)/6_final.odb $(ECO_PORT_RESULTS)/6_final.gds
	$(call timed,eco/bassoon_tcb/gds,$(ECO_FLOW) do-gds)

# Timing, clocks and area of the ECO's top on its SPEF, as report-final
.PHONY: eco-report-final-bassoon_tcb
eco-report-final-bassoon_tcb: $(ECO_TOP_RESULTS)/6_final.odb
	$(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/common/report_place.tcl) RUN_LOG_NAME_STEM=report_final \
	  CHECK_ODB=$< CHECK_SDC=$(abspath $(SDC_bassoon_tcb)) CHECK_SHIFT_SDC=$(abspath $(SHIFT_SDC_bassoon_tcb)) \
	  CHECK_PARASITICS=$(ECO_TOP_RESULTS)/6_final.spef REPORT_DIR=$(ECO_TOP_DIR)/reports/final

# Own checks on the changed layouts, the RTL tests on the patched sources,
# each in a folder of its own under build/eco
ECO_OWN_DIR = $(ECO_DIR)/own_checks
eco_design_files = $(shell python3 -c 'import json, os, sys; \
  root = os.path.dirname(sys.argv[1]); \
  names = json.load(open(sys.argv[1]))[sys.argv[2]]; \
  names = names["files"] if isinstance(names, dict) else names; \
  print(" ".join(os.path.join(root, n) if os.path.exists(os.path.join(root, n)) else n for n in names))' $(1) $(2))
ECO_RESULTS_VARIABLES = PORT_RESULTS=$(ECO_PORT_RESULTS) TOP_RESULTS=$(ECO_TOP_RESULTS) TOP_VIEWS=$(ECO_VIEWS) \
  OWN_DIR=$(ECO_OWN_DIR) OWN_REPORTS=$(ECO_OWN_DIR)
ECO_SCAN_VARIABLES = SCAN_SHIFT_DIR=$(ECO_DIR)/scan_shift \
  SCAN_NETLIST_tcb_port=$(ECO_PORT_RESULTS)/6_final.v SCAN_NETLIST_bassoon_tcb=$(ECO_TOP_RESULTS)/6_final.v
ECO_SOURCE_VARIABLES = RTL_bassoon_tcb="$(call eco_design_files,$(ECO_SRC)/design.json,files)" \
  BENCH_FILES="$(call eco_design_files,$(ECO_SRC)/design.json,bench)" \
  RESET_X_CHECKS=$(ECO_SRC)/tb/lane_rx_checks.sv \
  RESET_X_MODELS="$(filter-out tb/%,$(RESET_X_MODELS)) $(ECO_SRC)/tb/models/fakeregfile_32x46.sv"

ECO_LAYOUT_CHECKS = flat-timing gray-report-bassoon_tcb clock-report-tcb_port clock-report-bassoon_tcb layout-figures
ECO_SCAN_CHECKS = scan-shift-tcb_port scan-shift-bassoon_tcb scan-shift-reset
ECO_POWER_CHECKS = activity-tcb_port idle-power-tcb_port activity-bassoon_tcb idle-power-bassoon_tcb

.PHONY: eco-own-checks eco-layout-checks eco-scan-checks eco-reset-x eco-power-checks
eco-layout-checks: $(ECO_TOP_RESULTS)/6_final.odb
	@failed=""; for check in $(ECO_LAYOUT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(ECO_RESULTS_VARIABLES) || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "ECO layout checks: FAIL:$$failed"; exit 1; fi; echo "ECO layout checks: PASS"

eco-scan-checks: $(ECO_TOP_RESULTS)/6_final.odb
	@failed=""; for check in $(ECO_SCAN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(ECO_SCAN_VARIABLES) || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "ECO scan checks: FAIL:$$failed"; exit 1; fi; echo "ECO scan checks: PASS"

# The reset test has no prerequisites, so the patched sources reach no stage
eco-reset-x: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory reset-x RESET_X_DIR=$(ECO_DIR)/reset_x $(ECO_SOURCE_VARIABLES)

ECO_POWER_VARIABLES = BENCH_FILES="$(call eco_design_files,$(ECO_SRC)/design.json,bench)" \
  POWER_FILES_tcb_port="$(filter-out %/tcb_port.sv,$(call eco_design_files,$(ECO_SRC)/design.json,files)) $(ECO_PORT_RESULTS)/6_final.v" \
  POWER_FILES_bassoon_tcb="$(ECO_SRC)/rtl/tcb_pkg.sv $(ECO_TOP_RESULTS)/6_final.v $(ECO_PORT_RESULTS)/6_final.v"

eco-power-checks: $(ECO_TOP_RESULTS)/6_final.odb $(ECO_SRC)/design.json
	@failed=""; for check in $(ECO_POWER_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(ECO_RESULTS_VARIABLES) $(ECO_POWER_VARIABLES) \
	    || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "ECO power checks: FAIL:$$failed"; exit 1; fi; echo "ECO power checks: PASS"

eco-own-checks:
	@failed=""; for group in eco-layout-checks eco-scan-checks eco-reset-x eco-power-checks; do \
	  $(MAKE) --no-print-directory $$group || failed="$$failed $$group"; done; \
	  if [ -n "$$failed" ]; then echo "ECO own checks: FAIL:$$failed"; exit 1; fi; echo "ECO own checks: PASS"

# Clock offsets and slack of rst at the u_cfg_hub registers that capture
# it, flat, for the release (make rst-window) or the change (eco-rst-window)
RST_WINDOW_DIR ?= $(BUILD_REAL)/own_checks/rst_window
.PHONY: rst-window eco-rst-window
rst-window:
	@rm -rf $(RST_WINDOW_DIR)
	@mkdir -p $(RST_WINDOW_DIR)
	$(call own_design,bassoon_tcb) REPORT_DIR=$(RST_WINDOW_DIR) \
	  $(STA_EXE) -no_init -no_splash -threads $(THREADS) -exit scripts/rst_window.tcl > $(RST_WINDOW_DIR)/run.log 2>&1 \
	  || { grep -E '^(Error|\[ERROR)' $(RST_WINDOW_DIR)/run.log | head -5; exit 1; }
	@cat $(RST_WINDOW_DIR)/summary.txt

eco-rst-window: $(ECO_TOP_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory rst-window $(ECO_RESULTS_VARIABLES) RST_WINDOW_DIR=$(ECO_OWN_DIR)/rst_window

# The ECO must stop on a partition abstract that no longer fits the routed
# top: one of another size, and one with a pin moved
ECO_TEST_DIR = $(ECO_DIR)/test
eco_views_fault = rm -rf $(ECO_TEST_DIR)/$(1) && mkdir -p $(ECO_TEST_DIR)/$(1)/views && \
  cp $(ECO_VIEW_FILES) $(ECO_VIEWS)/tcb_port_shift_latency.txt $(ECO_TEST_DIR)/$(1)/views/ && \
  sed -i '$(2)' $(ECO_TEST_DIR)/$(1)/views/tcb_port.lef && \
  ! $(ECO_FLOW) WORK_HOME=$(ECO_TEST_DIR)/$(1)/orfs run RUN_SCRIPT=$(abspath flow/bassoon_tcb/release_eco.tcl) \
    RUN_LOG_NAME_STEM=release_eco ECO_START_ODB=$(abspath $(bassoon_tcb_RESULTS))/6_final.odb \
    RST_CLOCK_CELLS=$(RST_CLOCK_CELLS) ECO_HOLD_CELL=$(ECO_HOLD_CELL) > $(ECO_TEST_DIR)/$(1)/run.log 2>&1

.PHONY: test-eco-bassoon_tcb
test-eco-bassoon_tcb: $(bassoon_tcb_RESULTS)/6_final.odb $(ECO_VIEW_FILES)
	$(call eco_views_fault,size,s/^  SIZE \([0-9.]*\) BY/  SIZE 1\1 BY/)
	grep -E '^Error.*ECO: the new tcb_port abstract is [0-9]+ [0-9]+, the routed top.s [0-9]+ [0-9]+' $(ECO_TEST_DIR)/size/run.log
	$(call eco_views_fault,pin,/^  PIN core_clk$$/$(comma)/^  END core_clk$$/ s/RECT  *\([0-9.]*\)/RECT 1\1/)
	grep -E '^Error.*ECO: [1-9][0-9]* of [0-9]+ shapes of the new tcb_port abstract are not the routed top.s' $(ECO_TEST_DIR)/pin/run.log
	@echo "The ECO stops on both faulty abstracts, as it must"
