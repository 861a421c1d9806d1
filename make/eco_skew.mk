# Skew run of the release 1.3 sources at every accepted buffer depth

ECO_SKEW_DIR = $(ECO_DIR)/skew
ECO_SKEW_DEPTHS = 12 14 16 18 20 22 24
ECO_SKEW_CELLS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
ECO_SKEW_VERILATOR = verilator --binary --timing --assert -Wno-fatal -j $(THREADS) --top-module tcb_tb

# RTL and bench files of the patched design description, and its core period
ECO_SKEW_FILES = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print("\n".join(d["files"] + d["bench"]["files"]))'
ECO_SKEW_PERIOD = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])'

# $(call eco_skew_build,FOLDER,DEPTH,LANE_RX): the bench at DEPTH in FOLDER,
# with LANE_RX in place of the patched lane_rx.sv where it is given. The top
# has no parameter that reaches the partition's depth, so a copy of
# tcb_port.sv takes DEPTH as its default, and the bench takes it as EB_DEPTH.
define eco_skew_build
	mkdir -p $(1)
	sed 's/^\(  parameter int EB_DEPTH = \)[0-9]*$$/\1$(2)/' $(ECO_SRC)/rtl/tcb_port.sv > $(1)/tcb_port.sv
	grep -qx '  parameter int EB_DEPTH = $(2)' $(1)/tcb_port.sv \
	  || { echo "eco-skew: tcb_port.sv has no EB_DEPTH default to set"; exit 1; }
	$(ECO_SKEW_FILES) $(ECO_SRC)/design.json \
	  | sed 's|^$(ECO_SRC_PATH)/rtl/tcb_port.sv$$|$(1)/tcb_port.sv|$(if $(3),;s|^$(ECO_SRC_PATH)/rtl/lane_rx.sv$$|$(3)|)' \
	  > $(1)/files.f
	echo $(ECO_SRC_PATH)/tb/icg_cell.sv $(ECO_SKEW_CELLS) | tr ' ' '\n' >> $(1)/files.f
	$(ECO_SKEW_VERILATOR) -GEB_DEPTH=$(2) -Mdir $(1)/obj -o tcb_tb -f $(1)/files.f > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
endef

.PHONY: eco-skew-depths
eco-skew-depths: $(foreach depth,$(ECO_SKEW_DEPTHS),$(ECO_SKEW_DIR)/depth_$(depth)/skew.log)
	@passed=0; failed=0; \
	for depth in $(ECO_SKEW_DEPTHS); do \
	  log=$(ECO_SKEW_DIR)/depth_$$depth/skew.log; \
	  figure=$$(sed -n 's/^FIGURE skew_words //p' $$log); \
	  if grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL\|BENCH ERROR' $$log \
	      && grep -qx 'exit 0' $$log && [ "$$figure" = "$$((depth - 4))" ]; then \
	    passed=$$((passed + 1)); echo "depth $$depth: skew_words $$figure, BENCH PASS"; \
	  else \
	    failed=$$((failed + 1)); echo "depth $$depth: FAILED (skew_words '$$figure'), see $$log"; \
	    grep -m 5 'BENCH ERROR' $$log || true; \
	  fi; \
	done; \
	echo "eco-skew-depths: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $(words $(ECO_SKEW_DEPTHS)) ]

$(ECO_SKEW_DIR)/depth_%/skew.log: $(ECO_DESIGNS) FORCE
	@rm -rf $(@D)
	$(call eco_skew_build,$(@D),$*,)
	status=0; $(@D)/obj/tcb_tb +test=skew +period_ns=$$($(ECO_SKEW_PERIOD) $(ECO_SRC)/design.json) \
	  > $@.run 2>&1 || status=$$?; echo "exit $$status" >> $@.run; mv $@.run $@

# The skew run at 24 must fail on release 1.2's lane_rx, which holds a word
# less, and on the lap-bit lane_rx without the stop after a drop, whose later
# words slide into the dropped word's slot. The bench ends with exit 0 either
# way, so its last words decide.
ECO_SKEW_LAP_ONLY = $(ECO_SKEW_DIR)/fault_lap_only/src

.PHONY: eco-skew-fault
eco-skew-fault: $(ECO_DESIGNS)
	@rm -rf $(ECO_SKEW_DIR)/fault_release $(ECO_SKEW_DIR)/fault_lap_only
	$(call eco_skew_build,$(ECO_SKEW_DIR)/fault_release,24,rtl/lane_rx.sv)
	$(ECO_SKEW_DIR)/fault_release/obj/tcb_tb +test=skew +period_ns=$$($(ECO_SKEW_PERIOD) $(ECO_SRC)/design.json) \
	  > $(ECO_SKEW_DIR)/fault_release/skew.log 2>&1 || true
	grep -q '^BENCH FAIL' $(ECO_SKEW_DIR)/fault_release/skew.log && ! grep -q '^BENCH PASS' $(ECO_SKEW_DIR)/fault_release/skew.log
	grep -m 2 'BENCH ERROR histogram of BX .* differs from the model' $(ECO_SKEW_DIR)/fault_release/skew.log
	mkdir -p $(ECO_SKEW_LAP_ONLY)/tests
	cp -r rtl tb $(ECO_SKEW_LAP_ONLY)/
	cp -r tests/lane_rx $(ECO_SKEW_LAP_ONLY)/tests/
	patch -s -p1 -d $(ECO_SKEW_LAP_ONLY) --fuzz=0 < eco/lane_lap_bit.patch
	$(call eco_skew_build,$(ECO_SKEW_DIR)/fault_lap_only,24,$(ECO_SKEW_LAP_ONLY)/rtl/lane_rx.sv)
	$(ECO_SKEW_DIR)/fault_lap_only/obj/tcb_tb +test=skew +period_ns=$$($(ECO_SKEW_PERIOD) $(ECO_SRC)/design.json) \
	  > $(ECO_SKEW_DIR)/fault_lap_only/skew.log 2>&1 || true
	grep -q '^BENCH FAIL' $(ECO_SKEW_DIR)/fault_lap_only/skew.log && ! grep -q '^BENCH PASS' $(ECO_SKEW_DIR)/fault_lap_only/skew.log
	grep -m 2 'BENCH ERROR' $(ECO_SKEW_DIR)/fault_lap_only/skew.log
	@echo "the skew run fails on both, as it must"
