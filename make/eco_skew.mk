# Skew run of the release 1.3 sources at every accepted buffer depth. The
# partition's depth has no port up to the bench, so each depth builds from a
# copy of tcb_port.sv with its default changed, and the bench takes the same
# depth as its own parameter.
ECO_SRC = $(BUILD_REAL)/eco/src
ECO_SKEW_DIR = $(BUILD_REAL)/eco_skew
ECO_SKEW_DEPTHS = 12 14 16 18 20 22 24
ECO_SKEW_CELLS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
ECO_SKEW_VERILATOR = verilator --binary --timing --assert -Wno-fatal -j $(THREADS) --top-module tcb_tb

# Bench files of design.json with the RTL first, and the core period
ECO_SKEW_FILES = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print("\n".join(d["files"] + d["bench"]["files"]))'
ECO_SKEW_PERIOD = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])'

.PHONY: eco-skew-depths
eco-skew-depths: eco-sources
	@rm -rf $(ECO_SKEW_DIR)
	@mkdir -p $(ECO_SKEW_DIR)
	@period=$$($(ECO_SKEW_PERIOD) $(ECO_SRC)/design.json); \
	for depth in $(ECO_SKEW_DEPTHS); do \
	  dir=$(ECO_SKEW_DIR)/depth_$$depth; \
	  mkdir -p $$dir; \
	  sed 's/^\(  parameter int EB_DEPTH = \)[0-9]*$$/\1'$$depth'/' $(ECO_SRC)/rtl/tcb_port.sv > $$dir/tcb_port.sv; \
	  grep -qx "  parameter int EB_DEPTH = $$depth" $$dir/tcb_port.sv \
	    || { echo "eco-skew-depths: tcb_port.sv has no EB_DEPTH default to set"; exit 1; }; \
	  $(ECO_SKEW_FILES) $(ECO_SRC)/design.json | sed 's|^rtl/tcb_port.sv$$|'$$dir/tcb_port.sv'|; t; s|^|$(ECO_SRC)/|' \
	    > $$dir/files.f; \
	  echo $(ECO_SRC)/tb/icg_cell.sv $(ECO_SKEW_CELLS) | tr ' ' '\n' >> $$dir/files.f; \
	  $(ECO_SKEW_VERILATOR) -GEB_DEPTH=$$depth -Mdir $$dir/obj -o tcb_tb -f $$dir/files.f > $$dir/build.log 2>&1 \
	    || { tail -20 $$dir/build.log; exit 1; }; \
	  status=0; \
	  (cd $(ECO_SRC) && $$dir/obj/tcb_tb +test=skew +period_ns=$$period) > $$dir/skew.log 2>&1 || status=$$?; \
	  echo "exit $$status" >> $$dir/skew.log; \
	done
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
