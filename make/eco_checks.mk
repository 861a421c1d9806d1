# Checks of the release 1.3 sources, on copies of the tree that eco-sources patches

ECO_CHECKS = $(ECO_DIR)/checks
ECO_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
ECO_CELL_MODELS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
ECO_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --top-module tcb_tb

# $(call eco_bench,FOLDER,PATCH,OPTIONS): the testbench of design.json, built
# as the sign-off builds it from a copy of the patched sources in FOLDER/src,
# with PATCH applied to the copy when one is given and OPTIONS added to the
# build. The file list is the release's, whose paths hold in the copy.
define eco_bench
	@rm -rf $(1)
	@mkdir -p $(1)
	cp -r $(ECO_SRC) $(1)/src
	$(if $(2),patch -p1 -s --fuzz=0 -d $(1)/src < $(2))
	python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  > $(1)/files.f
	printf '%s\n' tb/icg_cell.sv $(ECO_CELL_MODELS) >> $(1)/files.f
	cd $(1)/src && $(ECO_VERILATOR) $(3) -f ../files.f -Mdir ../obj -o bench > ../build.log 2>&1 || { tail -20 ../build.log; exit 1; }
endef

# $(call eco_run,FOLDER,RUN): one run of the bench built in FOLDER, logged in FOLDER/RUN.log
eco_run = (cd $(1)/src && ../obj/bench +test=$(2) +period_ns=$(ECO_PERIOD_NS) > ../$(2).log 2>&1)

# $(call eco_header_fault,NAME,ASSERTION): with tests/cases/deskew_NAME.patch
# the lanes run must stop on the header check's ASSERTION
define eco_header_fault
	$(call eco_bench,$(ECO_CHECKS)/header_$(1),tests/cases/deskew_$(1).patch)
	! $(call eco_run,$(ECO_CHECKS)/header_$(1),lanes)
	grep -m 1 -E 'Assertion failed in .*\.u_deskew\.g_header_check\[[0-3]\]\.$(2)' $(ECO_CHECKS)/header_$(1)/lanes.log
	@echo "The header check fails on deskew_$(1).patch, as it must"
endef

# A flagged word that the deskew reads as payload, and a mistag that it
# does not count
.PHONY: eco-header-fault
eco-header-fault: eco-sources
	$(call eco_header_fault,flag_in_frame,flag_taken_at_release)
	$(call eco_header_fault,mistag_uncounted,mistag_counted)

# $(call eco_mutant,NAME,ASSERTION): with tests/cases/mutant_NAME.patch the
# idle run must stop on ASSERTION, an extended expression
define eco_mutant
	$(call eco_bench,$(ECO_CHECKS)/mutant_$(1),tests/cases/mutant_$(1).patch)
	! $(call eco_run,$(ECO_CHECKS)/mutant_$(1),idle)
	grep -m 1 '^mutant in ' $(ECO_CHECKS)/mutant_$(1)/idle.log
	grep -m 1 -E 'Assertion failed in $(strip $(2))' $(ECO_CHECKS)/mutant_$(1)/idle.log
	@echo "mutant_$(1).patch: caught"
endef

# The four survivors of release 1.2's mutant draw, each applied by hand, and
# the pipe's root gate enable as tb/README.rst used to name that survivor. The
# idle run must pass without them first, so that a failure is the mutant's.
.PHONY: eco-mutant-kills
eco-mutant-kills: eco-sources
	$(call eco_bench,$(ECO_CHECKS)/no_mutant,)
	$(call eco_run,$(ECO_CHECKS)/no_mutant,idle)
	grep -q '^BENCH PASS$$' $(ECO_CHECKS)/no_mutant/idle.log
	! grep -E 'Assertion failed|BENCH FAIL' $(ECO_CHECKS)/no_mutant/idle.log
	$(call eco_mutant,bank1_ram0_read,tcb_tb\.dut\.g_bank\[1\]\.u_hist_bank\.g_read_check\[0\]\.ram_read_needed)
	$(call eco_mutant,port6_reply_step,tcb_tb\.dut\.u_port_6\.u_regs\.reply_step_held)
	$(call eco_mutant,pipe1_root_enable,tcb_tb\.dut\.u_port_[0-7]\.g_pipe\[1\]\.u_convert\.pipe_root_closed)
	$(call eco_mutant,pipe0_control_enable,\
	  tcb_tb\.dut\.u_port_[0-7]\.g_pipe\[0\]\.u_convert\.(pipe_control_closed|pipe_root_open))
	$(call eco_mutant,lane1_data_frame,tcb_tb\.dut\.u_port_[0-7]\.g_lane\[1\]\.u_lane_rx\.idle_input_unclocked)
	@echo "All five mutants are caught"

# $(call eco_group_full,LANE,GROUP): skew must fail on the histograms with the
# gate of entry group GROUP of LANE open in a full buffer. A failed run still
# ends with $$finish, so the verdict is read from the log.
define eco_group_full
	(cd $(ECO_CHECKS)/group_full/src && ../obj/bench +test=skew +mutant_lane=$(1) +mutant_group=$(2) \
	  +period_ns=$(ECO_PERIOD_NS) > ../skew_$(1).log 2>&1) || true
	grep -m 1 '^mutant in ' $(ECO_CHECKS)/group_full/skew_$(1).log
	grep -q '^BENCH FAIL' $(ECO_CHECKS)/group_full/skew_$(1).log
	grep -m 1 -E '^BENCH ERROR histogram of BX [0-9]+ .* differs from the model' $(ECO_CHECKS)/group_full/skew_$(1).log
endef

# The gate of one entry group open while the lane's buffer is full, as the
# top's draw gives it for group 1 of lane 19, and for three more lanes in the
# group that skew fills in each (the two lanes with the latest headers and the
# one furthest ahead). Its only trace at the ports is in the histograms, so
# the bench is built without the design's assertions, as the sign-off's mutant
# check simulates the RTL, and skew must pass without it.
.PHONY: eco-mutant-bench-kills
eco-mutant-bench-kills: eco-sources
	$(call eco_bench,$(ECO_CHECKS)/group_none,,--no-assert)
	$(call eco_run,$(ECO_CHECKS)/group_none,skew)
	grep -q '^BENCH PASS$$' $(ECO_CHECKS)/group_none/skew.log
	$(call eco_bench,$(ECO_CHECKS)/group_full,tests/cases/mutant_lane_group_full.patch,--no-assert)
	$(call eco_group_full,19,1)
	$(call eco_group_full,0,2)
	$(call eco_group_full,21,3)
	$(call eco_group_full,5,0)
	@echo "skew catches the group gates open in a full buffer"
