# Checks of the release 1.3 sources, on the copy that eco-sources patches together

ECO_SRC = $(BUILD_REAL)/eco/src
ECO_CHECKS = $(BUILD_REAL)/eco/checks
ECO_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
ECO_CELL_MODELS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
ECO_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --top-module tcb_tb

# $(call eco_bench,FOLDER,PATCH): the testbench of design.json, built as the
# sign-off builds it from a copy of the patched sources in FOLDER/src, with
# PATCH applied to the copy when one is given
define eco_bench
	@rm -rf $(1)
	@mkdir -p $(1)
	cp -r $(ECO_SRC) $(1)/src
	$(if $(2),patch -p1 -s -d $(1)/src < $(2))
	cd $(1)/src && python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  > ../files.f
	printf '%s\n' tb/icg_cell.sv $(ECO_CELL_MODELS) >> $(1)/files.f
	cd $(1)/src && $(ECO_VERILATOR) -f ../files.f -Mdir ../obj -o bench > ../build.log 2>&1 || { tail -20 ../build.log; exit 1; }
endef

# $(call eco_run,FOLDER,RUN): one run of the bench built in FOLDER, logged in FOLDER/RUN.log
eco_run = (cd $(1)/src && ../obj/bench +test=$(2) +period_ns=$(ECO_PERIOD_NS) > ../$(2).log 2>&1)

# The deskew's header check must stop the lanes run on a flagged word that
# the deskew reads as payload
.PHONY: eco-header-fault
eco-header-fault: eco-sources
	$(call eco_bench,$(ECO_CHECKS)/header_fault,tests/cases/deskew_flag_in_frame.patch)
	! $(call eco_run,$(ECO_CHECKS)/header_fault,lanes)
	grep -m 1 -E 'Assertion failed in .*\.u_deskew\.g_header_check\[[0-3]\]\.flag_taken_at_release' \
	  $(ECO_CHECKS)/header_fault/lanes.log
	@echo "The header check fails on deskew_flag_in_frame.patch, as it must"
