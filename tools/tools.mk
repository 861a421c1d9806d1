# Tool commands of the flow, included by the Makefile

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck

# Synthesis of one level
SYNTH_CMD = $(GATESYN) tools/synth.tcl

# Reference for the equivalence check, without the scan outputs that the
# stitched netlist drives and the RTL ties low
REF_CMD = $(GATESYN) ref --threads $(THREADS) --remove-port scan_out

# Place and route: the stock flow takes this in place of openroad
PNR_EXE = $(LAYPNR)

# The tree builder spends skew on setup unless a bound is given. 60 ps
# leaves room for routing under the partition's limit of 80 ps.
PNR_CTS_OPTIONS_tcb_port = -max_skew 60
# The top's own registers take 50 ps, which leaves room for
# routing under their limit of 80 ps too.
PNR_CTS_OPTIONS_bassoon_tcb = -max_skew 50

EQUIV_CMD = $(EQCHECK) --config

# $(call equivalence_check,LEVEL,FOLDER,SOURCES,BOXES,LIBRARIES,CLOCKS)
# FOLDER is a real path, not through a link, and holds the reference
# in/ref.v, the netlist in/net.v and the stages of synthesis in/stages.
define equivalence_check
	$(GATESYN) ref --threads $(THREADS) --top $(1) $(foreach lib,$(5),--lib $(lib)) \
	  $(foreach box,$(4),--blackbox $(box)) --remove-port scan_out \
	  -o $(2)/in/ref.v $(3) > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(5)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(eval) ,$(comma) ,$(strip $(6)))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(2)/job.yaml
	cd $(2) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -20 run.log; \
	  echo "equivalence check of $(1): exit $$status"; exit $$status
endef

comma := ,
EQUIV_BUDGET_S ?= 900

# Four-state simulation of a unit testbench, compiled and run in one step:
# $(SIM_UNIT) $(call sim_options,TOP,PARAMETER=VALUE ..) FILES
POPPY ?= poppy
SIM_UNIT = $(POPPY) sim --timescale 1ps/1fs --seed 1 --threads 1
sim_options = --top $(1) $(addprefix -G,$(2))

# Four-state simulation with the kit's cell models, whose timing paths and
# checks stay off: $(SIM_CELLS) $(call sim_list,TOP,FILE LIST)
SIM_CELLS = $(POPPY) sim --timescale 1ps/1fs --seed 1 --threads 1 -nospecify
sim_list = --top $(1) -f $(2)

# The project's own checks of the routed levels run their OpenSTA scripts
# in the place-and-route tool, which times the flat top in three minutes
# where sta took half an hour
STA_EXE = $(LAYPNR)

# Dump of every signal of a simulation, for the power script: $(call sim_dump,FILE)
sim_dump = -vcd $(1)
