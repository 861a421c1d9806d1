# Full-queue run of the crossbar on release 1.3 without the queue repair

ECO_CROSSBAR_DIR = $(ECO_DIR)/crossbar
ECO_CROSSBAR_FIX = eco/queue_same_cycle_slot.patch
ECO_CROSSBAR_SRC = $(ECO_CROSSBAR_DIR)/fault/src

# The series less the repair, so the design frees a popped slot a cycle late
# and the crossbar model follows it. The run must then find the drops of
# both of its tables. The bench ends with exit 0 either way, so its last
# words decide.
.PHONY: eco-crossbar-fault
eco-crossbar-fault: $(ECO_DESIGNS)
	@rm -rf $(ECO_CROSSBAR_DIR)/fault
	mkdir -p $(ECO_CROSSBAR_SRC)/tests
	cp -r rtl tb constraints $(ECO_CROSSBAR_SRC)/
	cp -r tests/lane_rx $(ECO_CROSSBAR_SRC)/tests/
	grep -qx '$(notdir $(ECO_CROSSBAR_FIX))' $(ECO_SERIES) \
	  || { echo "eco-crossbar-fault: $(ECO_CROSSBAR_FIX) is not in $(ECO_SERIES)"; exit 1; }
	for patch_file in $(filter-out $(ECO_CROSSBAR_FIX),$(ECO_PATCHES)); do \
	  patch -s -p1 -d $(ECO_CROSSBAR_SRC) --fuzz=0 < $$patch_file || exit 1; \
	done
	python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  > $(ECO_CROSSBAR_DIR)/fault/files.f
	printf '%s\n' tb/icg_cell.sv $(ECO_CELL_MODELS) >> $(ECO_CROSSBAR_DIR)/fault/files.f
	cd $(ECO_CROSSBAR_SRC) && $(ECO_VERILATOR) --assert -f ../files.f -Mdir ../obj -o bench > ../build.log 2>&1 \
	  || { tail -20 ../build.log; exit 1; }
	cd $(ECO_CROSSBAR_SRC) && ../obj/bench +test=full_queue +period_ns=$(ECO_PERIOD_NS) > ../full_queue.log 2>&1 || true
	grep -q '^BENCH FAIL' $(ECO_CROSSBAR_DIR)/fault/full_queue.log && ! grep -q '^BENCH PASS' $(ECO_CROSSBAR_DIR)/fault/full_queue.log
	grep -m 1 'BENCH ERROR full_queue: the throughput table on 14 lanes drops [1-9][0-9]* cells' $(ECO_CROSSBAR_DIR)/fault/full_queue.log
	grep -m 1 'BENCH ERROR full_queue: bank 2 loses its only cell in [1-9][0-9]* of 55 BXs' $(ECO_CROSSBAR_DIR)/fault/full_queue.log
	@echo "the full_queue run fails on release 1.3 without $(notdir $(ECO_CROSSBAR_FIX)), as it must"

# The queue's arrival checks must stop the run where a popped slot is free
# only from the next cycle
.PHONY: eco-crossbar-check-fault
eco-crossbar-check-fault: $(ECO_DESIGNS)
	$(call eco_bench,$(ECO_CROSSBAR_DIR)/check_fault,eco/faults/xbar_queue_late_slot.patch,--assert)
	! $(call eco_run,$(ECO_CROSSBAR_DIR)/check_fault,full_queue)
	grep -m 1 -E 'Assertion failed in .*\.u_queue\.(g_arrival_check\[[0-7]\]\.arrival_stored|full_refilled)' \
	  $(ECO_CROSSBAR_DIR)/check_fault/full_queue.log
	@echo "the queue's arrival checks fail on xbar_queue_late_slot.patch, as they must"
