# Release 1.3 sign-off and hand-off, from the release's routed databases

# Both ECO configurations through the sign-off command, then the project's
# own scripts on the patched sources and the ECO's layouts. The release
# itself is signed off by make signoff, which this target leaves alone.
ECO_SIGNOFF_LOGS = $(SIGNOFF_DIR)/eco
ECO_SIGNOFF_SCRIPTS = eco-test-lane-rx eco-skew-depths eco-reset-counts-fault eco-stale-tags-fault \
  eco-crossbar-fault eco-pause-jump-fault eco-clear-fault eco-clear-reset-fault eco-own-checks eco-rst-window

# The cells that each ECO removed, and the registers that it moved onto a
# clock buffer of their own, stand in its configuration's [frozen]
# except list: eco-frozen-except writes them there from the build, and
# eco-frozen-check fails where a configuration lists others
ECO_REMOVED_tcb_port = $(ECO_DIR)/tcb_port/orfs/reports/asap7/tcb_port/base/eco_removed.txt
ECO_REMOVED_bassoon_tcb = $(addprefix $(ECO_TOP_DIR)/orfs/reports/asap7/bassoon_tcb/base/,eco_removed.txt eco_clock_delay.txt)

.PHONY: eco-frozen-except eco-frozen-check
eco-frozen-except: $(ECO_TOP_RESULTS)/6_final.odb
	python3 scripts/frozen_except.py signoff/tcb_port_eco.toml $(ECO_REMOVED_tcb_port)
	python3 scripts/frozen_except.py signoff/bassoon_tcb_eco.toml $(ECO_REMOVED_bassoon_tcb)

eco-frozen-check: $(ECO_TOP_RESULTS)/6_final.odb
	python3 scripts/frozen_except.py --check signoff/tcb_port_eco.toml $(ECO_REMOVED_tcb_port)
	python3 scripts/frozen_except.py --check signoff/bassoon_tcb_eco.toml $(ECO_REMOVED_bassoon_tcb)

.PHONY: signoff-eco
signoff-eco:
	$(MAKE) --no-print-directory eco-sources eco-final-tcb_port eco-views-tcb_port eco-gds-bassoon_tcb eco-frozen-check
	@mkdir -p $(ECO_SIGNOFF_LOGS)
	@failed=""; \
	for level in tcb_port bassoon_tcb; do \
	  signoff run signoff/$${level}_eco.toml -j $(THREADS) $(if $(filter 1,$(RECORD)),--record) \
	    > $(ECO_SIGNOFF_LOGS)/$$level.log 2>&1 || true; \
	  tail -1 $(ECO_SIGNOFF_LOGS)/$$level.log; \
	  tail -1 $(ECO_SIGNOFF_LOGS)/$$level.log | grep -q '^SIGNOFF PASS ' || failed="$$failed $$level"; \
	done; \
	for check in $(ECO_SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$check > $(ECO_SIGNOFF_LOGS)/$$check.log 2>&1 \
	    && echo "$$check: PASS" || { echo "$$check: FAIL"; failed="$$failed $$check"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff-eco: FAIL:$$failed"; exit 1; fi; \
	echo "make signoff-eco: PASS"

# The hand-off views of release 1.3, written as make handoff writes the
# release's, from the ECO's databases and the partition's new views
.PHONY: eco-handoff
eco-handoff: $(ECO_TOP_RESULTS)/6_final.gds $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory handoff $(ECO_RESULTS_VARIABLES) $(ECO_POWER_VARIABLES) \
	  HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_WORK=$(ECO_DIR)/handoff_work
