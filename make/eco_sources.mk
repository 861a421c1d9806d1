# Sources of the next release, patched from the locked ones

# The patches of eco/ in the order of eco/series, which may hold comments and
# blank lines. They apply with patch -p1 to a copy of the trees below.
ECO_SERIES = eco/series
ECO_RUNS = eco/bench_runs
ECO_PATCHES := $(addprefix eco/,$(shell awk '!/^\#/ && NF {print $$1}' $(ECO_SERIES)))
ECO_TREES = rtl tb tests/lane_rx constraints
ECO_DIR = $(BUILD_REAL)/eco
ECO_SRC = $(ECO_DIR)/src

# The descriptions name the patched files by the path that sign-off reads
# from the project's root, through BUILD_DIR
ECO_SRC_PATH = $(BUILD_DIR)/eco/src
ECO_DESIGNS = $(ECO_SRC)/designs/tcb_port.json $(ECO_SRC)/design.json

.PHONY: eco-sources
eco-sources: $(ECO_DESIGNS)

$(ECO_DIR)/hash: FORCE
	$(call stamp,$(sort $(shell find $(ECO_TREES) -type f)) designs/tcb_port.json design.json \
	  $(ECO_SERIES) $(ECO_RUNS) $(ECO_PATCHES) scripts/eco_design.py make/eco_sources.mk,$(ECO_SRC_PATH))

# A patch that leaves a hunk out or needs fuzz stops the build, and the
# copy is removed so that no half-patched tree is taken for a good one
$(ECO_DESIGNS) &: $(ECO_DIR)/hash
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tests $(ECO_SRC)/designs
	@cp -r rtl tb constraints $(ECO_SRC)/
	@cp -r tests/lane_rx $(ECO_SRC)/tests/
	@for patch_file in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch \
	    < $$patch_file > $(ECO_DIR)/patch.log 2>&1 \
	    || { cat $(ECO_DIR)/patch.log; rm -rf $(ECO_SRC); echo "eco-sources: $$patch_file does not apply"; exit 1; }; \
	  echo "$$patch_file applied"; \
	done
	python3 scripts/eco_design.py designs/tcb_port.json $(ECO_SRC_PATH) $(ECO_SRC)/designs/tcb_port.json $(ECO_RUNS)
	python3 scripts/eco_design.py design.json $(ECO_SRC_PATH) $(ECO_SRC)/design.json $(ECO_RUNS)

# Unit test of the patched lane_rx at every accepted depth, as test-lane-rx
ECO_LANE_RX_DIR = $(ECO_DIR)/lane_rx
ECO_LANE_RX_RTL = $(addprefix $(ECO_SRC)/,rtl/tcb_pkg.sv rtl/bit_sync.sv rtl/clock_gate.sv tests/lane_rx/icg_test_model.sv)
ECO_LANE_RX_BENCH = $(addprefix $(ECO_SRC)/,tests/lane_rx/lane_rx_tb.sv tb/lane_rx_checks.sv)

.PHONY: eco-test-lane-rx
eco-test-lane-rx: $(ECO_DESIGNS)
	@rm -rf $(ECO_LANE_RX_DIR)
	@mkdir -p $(ECO_LANE_RX_DIR)
	@for depth in $(LANE_RX_DEPTHS); do \
	  $(LANE_RX_VERILATOR) -GEB_DEPTH=$$depth -Mdir $(ECO_LANE_RX_DIR)/obj_$$depth -o lane_rx_tb \
	    $(ECO_LANE_RX_RTL) $(ECO_SRC)/rtl/lane_rx.sv $(ECO_LANE_RX_BENCH) > $(ECO_LANE_RX_DIR)/build_$$depth.log 2>&1 \
	    || { tail -20 $(ECO_LANE_RX_DIR)/build_$$depth.log; exit 1; }; \
	  status=0; \
	  $(ECO_LANE_RX_DIR)/obj_$$depth/lane_rx_tb > $(ECO_LANE_RX_DIR)/verilator_$$depth.log 2>&1 || status=$$?; \
	  echo "exit $$status" >> $(ECO_LANE_RX_DIR)/verilator_$$depth.log; \
	  status=0; \
	  $(SIM_UNIT) $(call sim_options,lane_rx_tb,EB_DEPTH=$$depth) $(ECO_LANE_RX_RTL) $(ECO_SRC)/rtl/lane_rx.sv \
	    $(ECO_LANE_RX_BENCH) > $(ECO_LANE_RX_DIR)/simulator_$$depth.log 2>&1 || status=$$?; \
	  echo "exit $$status" >> $(ECO_LANE_RX_DIR)/simulator_$$depth.log; \
	done
	@cd $(ECO_LANE_RX_DIR) && grep -E '^(skew at the limit|full buffer):' verilator_*.log
	@awk -f $(ECO_SRC)/tests/lane_rx/summary.awk $(ECO_LANE_RX_DIR)/verilator_*.log $(ECO_LANE_RX_DIR)/simulator_*.log

# $(call eco_lane_rx_fault,NAME,PATCH,VERILATOR LINE,SIMULATOR LINE): the
# patched bench at 24 entries must fail in both tools on the patched lane_rx
# with PATCH applied, or on the release's lane_rx where PATCH is empty, and
# print the lines (extended expressions)
# The release's lane_rx has no head_full or clearing output and no clear
# input, which the patched unit test connects, so its copy drives the outputs
# low
define eco_lane_rx_fault
	@rm -rf $(ECO_LANE_RX_DIR)/fault_$(1)
	@mkdir -p $(ECO_LANE_RX_DIR)/fault_$(1)
	$(if $(strip $(2)),patch -s -o $(ECO_LANE_RX_DIR)/fault_$(1)/lane_rx.sv $(ECO_SRC)/rtl/lane_rx.sv $(2),\
	  sed -e 's/^  output logic \[32:0\] head_word$$/&,\n  output logic        head_full,\n  input  logic        clear,\n  output logic        clearing/' \
	    -e 's/^endmodule/  assign head_full = 1'"'"'b0;\n  assign clearing = 1'"'"'b0;\n&/' rtl/lane_rx.sv > $(ECO_LANE_RX_DIR)/fault_$(1)/lane_rx.sv)
	$(LANE_RX_VERILATOR) -GEB_DEPTH=24 -Mdir $(ECO_LANE_RX_DIR)/fault_$(1)/obj -o lane_rx_tb $(ECO_LANE_RX_RTL) \
	  $(ECO_LANE_RX_DIR)/fault_$(1)/lane_rx.sv $(ECO_LANE_RX_BENCH) > $(ECO_LANE_RX_DIR)/fault_$(1)/build.log 2>&1
	! $(ECO_LANE_RX_DIR)/fault_$(1)/obj/lane_rx_tb +verilator+error+limit+100000 > $(ECO_LANE_RX_DIR)/fault_$(1)/verilator.log 2>&1
	grep -m 2 -E '$(strip $(3))' $(ECO_LANE_RX_DIR)/fault_$(1)/verilator.log
	! $(SIM_UNIT) $(call sim_options,lane_rx_tb,EB_DEPTH=24) $(ECO_LANE_RX_RTL) \
	  $(ECO_LANE_RX_DIR)/fault_$(1)/lane_rx.sv $(ECO_LANE_RX_BENCH) > $(ECO_LANE_RX_DIR)/fault_$(1)/simulator.log 2>&1
	grep -m 2 -E '$(strip $(4))' $(ECO_LANE_RX_DIR)/fault_$(1)/simulator.log
	@echo "the patched lane_rx_tb fails on $(if $(strip $(2)),$(notdir $(2)),the release's lane_rx), as it must"
endef

.PHONY: eco-test-lane-rx-fault
eco-test-lane-rx-fault: $(ECO_DESIGNS)
	$(call eco_lane_rx_fault,gray_jump,tests/cases/lane_rx_gray_jump.patch,\
	  ^FAIL pointer steps at .* moved 2 bits,^FAIL pointer steps at .* moved 2 bits)
	$(call eco_lane_rx_fault,idle_flag,tests/cases/lane_rx_idle_flag.patch,\
	  ^FAIL idle relock at a new entry phase at .* frame flag 1 on a payload word,\
	  ^FAIL lock on idle frames after four frames at .* frame flag [1x] on a payload word)
	$(call eco_lane_rx_fault,idle_data,tests/cases/lane_rx_idle_data.patch,\
	  ^FAIL bound checks of idle clocking and frame flags: [1-9][0-9]* errors,\
	  ^FAIL bound checks of idle clocking and frame flags: [1-9][0-9]* errors)
	$(call eco_lane_rx_fault,full_gate,eco/faults/lane_rx_full_gate.patch,\
	  ^FAIL full buffer at .* which was never due,\
	  ^FAIL full buffer: [1-9][0-9]* errors)
	$(call eco_lane_rx_fault,full_compare,eco/faults/lane_rx_full_compare.patch,\
	  ^FAIL stream across the wrap at .* words dropped ahead of,\
	  ^FAIL full buffer: [1-9][0-9]* errors)
	$(call eco_lane_rx_fault,drop_any,eco/faults/lane_rx_drop_any.patch,\
	  ^FAIL full buffer at .* only a header may follow a drop,\
	  ^FAIL full buffer: [1-9][0-9]* errors)
	$(call eco_lane_rx_fault,release,,\
	  ^FAIL skew at the limit at .* words dropped ahead of,\
	  ^FAIL full buffer at .* 23 words before the gap)

# eco-sources must stop at a patch that does not apply: here the first
# patch of the series, given twice
.PHONY: eco-sources-fault
eco-sources-fault:
	@rm -rf $(ECO_DIR)/fault
	! $(MAKE) --no-print-directory eco-sources ECO_SERIES=eco/faults/series_twice ECO_DIR=$(ECO_DIR)/fault \
	  > $(ECO_DIR)/fault.log 2>&1
	grep -E '^eco-sources: eco/lane_lap_bit.patch does not apply' $(ECO_DIR)/fault.log
	test ! -e $(ECO_DIR)/fault/src
	@echo "eco-sources fails on a patch that does not apply, as it must"
