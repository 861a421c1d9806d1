# The runs that test release 1.3's repairs, on the series without each repair

ECO_DEFECTS = $(ECO_DIR)/defects

# $(call eco_without,NAME,PATCHES,OPTIONS): the trees of eco/series patched
# without PATCHES in ECO_DEFECTS/NAME/src, and the testbench of design.json
# built from them as eco_bench builds it, with OPTIONS added to the build. A
# patch that does not apply stops the target.
define eco_without
	@rm -rf $(ECO_DEFECTS)/$(1)
	@mkdir -p $(ECO_DEFECTS)/$(1)/src/tests
	cp -r rtl tb constraints $(ECO_DEFECTS)/$(1)/src/
	cp -r tests/lane_rx $(ECO_DEFECTS)/$(1)/src/tests/
	for patch_file in $(filter-out $(addprefix eco/,$(2)),$(ECO_PATCHES)); do \
	  patch -p1 -s -d $(ECO_DEFECTS)/$(1)/src --batch --forward --fuzz=0 < $$patch_file \
	    || { echo "eco_without: $$patch_file does not apply without $(2)"; exit 1; }; \
	done
	python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  > $(ECO_DEFECTS)/$(1)/files.f
	printf '%s\n' tb/icg_cell.sv $(ECO_CELL_MODELS) >> $(ECO_DEFECTS)/$(1)/files.f
	cd $(ECO_DEFECTS)/$(1)/src && $(ECO_VERILATOR) $(3) -f ../files.f -Mdir ../obj -o bench > ../build.log 2>&1 \
	  || { tail -20 ../build.log; exit 1; }
endef

# $(call eco_defect_run,NAME,RUN,LINES): RUN on the bench of NAME must fail and
# print LINES (an extended expression). A failed run still ends with $$finish,
# so the verdict is read from the log.
define eco_defect_run
	$(call eco_run,$(ECO_DEFECTS)/$(1),$(2)) || true
	grep -q '^BENCH FAIL' $(ECO_DEFECTS)/$(1)/$(2).log && ! grep -q '^BENCH PASS' $(ECO_DEFECTS)/$(1)/$(2).log
	grep -m 4 -E '$(strip $(3))' $(ECO_DEFECTS)/$(1)/$(2).log
endef

# A lane reset that meets a release or a word slot must count nothing
.PHONY: eco-reset-counts-fault
eco-reset-counts-fault: eco-sources
	$(call eco_without,reset_counts,lane_reset_counts.patch)
	$(call eco_defect_run,reset_counts,resets,^BENCH ERROR lane [0-9]+: +(MISSING|LATE|MISTAG) moves from)
	@echo "resets fails without lane_reset_counts.patch, as it must"

# The headers of held BXs must go at their release cycles, which needs both the
# tag's move at a held release and the deskew's rule for it. The clearing of
# the buffers after a pause builds on the second, so both runs leave it out,
# and the patches that build on the clearing with it.
ECO_CLEARING_PATCHES = pause_flush.patch pause_jump_run.patch reset_clearing.patch clear_reset_run.patch

.PHONY: eco-stale-tags-fault
eco-stale-tags-fault: eco-sources
	$(call eco_without,held_release_tag,held_release_tag.patch $(ECO_CLEARING_PATCHES))
	$(call eco_defect_run,held_release_tag,stale_tags,\
	  ^BENCH ERROR (histogram of BX [01] .* differs from the model|MODULE_SUM of lane [0-9]+ reads 1[567],))
	$(call eco_without,align_stale_headers,align_stale_headers.patch $(ECO_CLEARING_PATCHES))
	$(call eco_defect_run,align_stale_headers,stale_tags,\
	  ^BENCH ERROR (histogram of BX [01] .* differs from the model|MODULE_SUM of lane [0-9]+ reads 1[567],))
	@echo "stale_tags fails without held_release_tag.patch and without align_stale_headers.patch, as it must"

# After a pause, a lane in Align must not take a frame sent in it: at the start
# of a short orbit (case C) and across a jump of the front ends' numbering
# (case D). The run fails on the series without the clearing of the buffers.
.PHONY: eco-pause-jump-fault
eco-pause-jump-fault: eco-sources
	$(call eco_without,pause_flush,pause_flush.patch reset_clearing.patch)
	$(call eco_defect_run,pause_flush,stale_tags,\
	  ^BENCH ERROR MODULE_SUM of lane [0-9]+ reads (1[4-6]|3[5-9]), the sum of a frame sent in the pause)
	@echo "stale_tags fails without pause_flush.patch, as it must"

# The clearing's assertions must stop stale_tags on a deskew that takes a
# frame at a clearing release, and on a lane_rx that stays armed past its mark
.PHONY: eco-clear-fault
eco-clear-fault: eco-sources
	$(call eco_bench,$(ECO_DEFECTS)/clear_taken,eco/faults/deskew_clear_taken.patch,--assert)
	! $(call eco_run,$(ECO_DEFECTS)/clear_taken,stale_tags)
	grep -m 1 -E 'Assertion failed in .*\.u_deskew\.g_header_check\[[0-3]\]\.flush_not_taken' \
	  $(ECO_DEFECTS)/clear_taken/stale_tags.log
	$(call eco_bench,$(ECO_DEFECTS)/clear_armed,eco/faults/lane_rx_clear_armed.patch,--assert)
	! $(call eco_run,$(ECO_DEFECTS)/clear_armed,stale_tags)
	grep -m 1 -E 'Assertion failed in .*\.u_lane_rx\.clearing_valid' $(ECO_DEFECTS)/clear_armed/stale_tags.log
	$(call eco_bench,$(ECO_DEFECTS)/reset_armed,eco/faults/lane_rx_reset_armed.patch,--assert)
	! $(call eco_run,$(ECO_DEFECTS)/reset_armed,stale_tags)
	grep -m 1 -E 'Assertion failed in .*\.u_lane_rx\.clearing_reset' $(ECO_DEFECTS)/reset_armed/stale_tags.log
	@echo "the clearing's assertions fail on deskew_clear_taken.patch, lane_rx_clear_armed.patch and lane_rx_reset_armed.patch, as they must"

# A lane reset that reaches a lane while it clears must stop no assertion:
# stale_tags, in its case E, fails on the series without reset_clearing.patch,
# whose clearing_valid then fails in the first cycle of the reset
.PHONY: eco-clear-reset-fault
eco-clear-reset-fault: eco-sources
	$(call eco_without,reset_clearing,reset_clearing.patch,--assert)
	! $(call eco_run,$(ECO_DEFECTS)/reset_clearing,stale_tags)
	grep -m 1 -E 'Assertion failed in .*\.u_lane_rx\.clearing_valid' $(ECO_DEFECTS)/reset_clearing/stale_tags.log
	@echo "stale_tags fails without reset_clearing.patch, as it must"
