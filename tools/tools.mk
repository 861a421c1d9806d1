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

EQUIV_CMD = $(EQCHECK) --config
