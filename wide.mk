# ============================================================================
# wide.mk
# Layout, sign-off and own checks of the derivative
# ============================================================================

.PHONY: wide wide-place wide-files-check wide-files-faults wide-lef-check wide-lef-faults wide-bench-check wide-directed-check wide-early wide-equiv-place \
        wide-floorplan-check wide-checks wide-signoff

WIDE_DIR         := build/ifu_wide_data
WIDE_RTL_LIST    := fix/wide/files.f
WIDE_DESIGN      := fix/wide/design.json
WIDE_SIGNOFF     := signoff/ifu_wide_data.toml
WIDE_SIGNOFF_DIR := build/signoff/ifu_wide_data
WIDE_CHECK_DIR   := build/checks-wide

# The derivative has 16 macros, 10 of them on the NLP loop.
WIDE_FLOORPLAN_OPTIONS := --released-core-side $(GRADE_CORE_SIDE) --spares --base wide --macros 16 --loop-macros 10

# Each target runs the stages in a make of its own with BASE set, so that the
# derivative's build folder, RTL list and settings hold throughout.
WIDE_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BASE=wide

# ============================================================================
# Layout
# ============================================================================

wide-place:
	$(WIDE_MAKE) place

wide:
	$(WIDE_MAKE) views

# ============================================================================
# RTL and early checks
# ============================================================================

# The list must be the block's, entry for entry, with only the data array's
# wrapper and the cache unit replaced.
WIDE_BLOCK_LIST     := fix/files.f
WIDE_FILES_REPLACED := --replace rtl/sram_256x128.sv wide/sram_256x256.sv --replace fix/icache.sv fix/wide/icache.sv

wide-files-check:
	python3 scripts/wide_files.py --list $(WIDE_RTL_LIST) --release-list $(WIDE_BLOCK_LIST) $(WIDE_FILES_REPLACED)

# Bad inputs of the list check. The checksum runs take release 1.7's list,
# whose shared files are held to release 1.5's checksums.
WIDE_FILES_CASES     := tests/cases/wide_files
WIDE_FILES_FAULT_DIR := build/wide_files_faults
WIDE_FILES_SUMS      := wide/release_1.5.sha256
WIDE_RELEASE_LIST    := wide/files.f

# Each run on a bad input must fail with its result line and the fault line
# named beside it. The copied tree must pass before one of its files is
# changed, so that only the change can fail it.
wide-files-faults:
	rm -rf $(WIDE_FILES_FAULT_DIR)
	mkdir -p $(WIDE_FILES_FAULT_DIR)
	@status=0; \
	dir=$(WIDE_FILES_FAULT_DIR); \
	summary=$$dir/summary.txt; \
	: > $$summary; \
	run_check() { \
	    python3 scripts/wide_files.py --release-list metal/files.f "$$@"; \
	}; \
	expect_failure() { \
	    name=$$1; fault=$$2; shift 2; \
	    if run_check "$$@" > $$dir/$$name.log 2>&1; then \
	        echo "$$name: passed a bad input" >> $$summary; status=1; \
	    elif ! grep -q '^CHECK wide_files FAIL [1-9][0-9]* 0$$' $$dir/$$name.log; then \
	        echo "$$name: stopped without a result, see $$dir/$$name.log" >> $$summary; status=1; \
	    elif ! grep -qF -- "$$fault" $$dir/$$name.log; then \
	        echo "$$name: failed without the line $$fault, see $$dir/$$name.log" >> $$summary; status=1; \
	    else \
	        echo "$$name: $$(grep -F -- "$$fault" $$dir/$$name.log | head -1)" >> $$summary; \
	        echo "$$name: $$(tail -1 $$dir/$$name.log)" >> $$summary; \
	    fi; \
	}; \
	not_made() { \
	    echo "$$1: bad input not made" >> $$summary; status=1; \
	}; \
	expect_failure changed_entry "files_changed_queue.f line 24: rtl/fetch_target_queue.sv in place of eco/fetch_target_queue.sv" \
	    --list $(WIDE_FILES_CASES)/files_changed_queue.f --sums $(WIDE_FILES_SUMS); \
	mkdir -p $$dir/root; \
	for file in $$(sed -e 's|//.*||' $(WIDE_RELEASE_LIST)); do \
	    mkdir -p $$dir/root/$$(dirname $$file); \
	    cp $$file $$dir/root/$$file; \
	done; \
	if run_check --list $(WIDE_RELEASE_LIST) --sums $(WIDE_FILES_SUMS) --root $$dir/root > $$dir/copied_tree.log 2>&1; then \
	    echo "copied_tree: $$(tail -1 $$dir/copied_tree.log)" >> $$summary; \
	else \
	    echo "copied_tree: fails before any change, see $$dir/copied_tree.log" >> $$summary; status=1; \
	fi; \
	cp -r $$dir/root $$dir/root_missing; \
	rm $$dir/root_missing/rtl/btb.sv; \
	expect_failure missing_file "rtl/btb.sv: cannot be read" \
	    --list $(WIDE_RELEASE_LIST) --sums $(WIDE_FILES_SUMS) --root $$dir/root_missing; \
	sed -f $(WIDE_FILES_CASES)/return_stack_one_character.sed rtl/return_stack.sv > $$dir/root/rtl/return_stack.sv; \
	if test "$$(cmp -l rtl/return_stack.sv $$dir/root/rtl/return_stack.sv | wc -l)" = 1; then \
	    expect_failure one_character "rtl/return_stack.sv: sha256" \
	        --list $(WIDE_RELEASE_LIST) --sums $(WIDE_FILES_SUMS) --root $$dir/root; \
	else \
	    not_made one_character; \
	fi; \
	grep -v '  rtl/btb.sv$$' $(WIDE_FILES_SUMS) > $$dir/missing_entry.sha256; \
	if test $$(wc -l < $$dir/missing_entry.sha256) = $$(($$(wc -l < $(WIDE_FILES_SUMS)) - 1)); then \
	    expect_failure missing_entry "rtl/btb.sv: no entry in" --list $(WIDE_RELEASE_LIST) --sums $$dir/missing_entry.sha256; \
	else \
	    not_made missing_entry; \
	fi; \
	expect_failure no_sums "not run: $$dir/absent.sha256 cannot be read" \
	    --list $(WIDE_RELEASE_LIST) --sums $$dir/absent.sha256; \
	sed 's|^fix/next_select.sv$$|metal/next_select.sv|' $(WIDE_RTL_LIST) > $$dir/files_release_unit.f; \
	if cmp -s $$dir/files_release_unit.f $(WIDE_RTL_LIST); then \
	    not_made release_unit; \
	else \
	    expect_failure release_unit "files_release_unit.f line 16: metal/next_select.sv in place of fix/next_select.sv" \
	        --list $$dir/files_release_unit.f --release-list $(WIDE_BLOCK_LIST) $(WIDE_FILES_REPLACED); \
	fi; \
	cat $$summary; \
	exit $$status

wide-bench-check:
	signoff run $(WIDE_SIGNOFF) --only lock,design,bench --out build/signoff/bench_wide
	$(MAKE) check-bench-depths BENCH_RTL_LIST=$(WIDE_RTL_LIST) BENCH_DESIGN=$(WIDE_DESIGN) \
	    CHECK_DIR=build/checks-wide-bench

wide-directed-check:
	$(MAKE) directed-check DIRECTED_RTL_LIST=$(WIDE_RTL_LIST) DIRECTED_DIR=build/directed_wide

wide-early: wide-place
	$(WIDE_MAKE) $(WIDE_DIR)/3_place.def
	signoff run $(WIDE_SIGNOFF) -j $(THREADS) --early $(WIDE_DIR)/3_place.def --out build/signoff/early_wide

wide-equiv-place: wide-place
	$(WIDE_MAKE) equiv-place

wide-floorplan-check: wide-place
	$(WIDE_MAKE) $(WIDE_DIR)/3_place.def
	python3 scripts/check_floorplan.py --build $(WIDE_DIR) $(WIDE_FLOORPLAN_OPTIONS)

# ============================================================================
# Sign-off
# ============================================================================

# The own checks of the block on the derivative's layout, with its RTL and
# run list, utilization held to the released core, the spares held to their
# places at placement, the directed tests and the counter read check on its
# routed netlist, and its abstract against release 1.5's block and release
# 1.7's derivative.
wide-checks:
	$(WIDE_MAKE) checks CHECK_DIR=$(WIDE_CHECK_DIR) SIGNOFF_SPEF=$(WIDE_SIGNOFF_DIR)/parasitics/SS.spef \
	    BENCH_RTL_LIST=$(WIDE_RTL_LIST) BENCH_DESIGN=$(WIDE_DESIGN) XCHECK_RTL_LIST=$(WIDE_RTL_LIST) \
	    UTILIZATION_CORE_SIDE=$(GRADE_CORE_SIDE)
	$(WIDE_MAKE) check-cells CHECK_DIR=$(WIDE_CHECK_DIR)
	$(WIDE_MAKE) check-spares CHECK_DIR=$(WIDE_CHECK_DIR)
	$(MAKE) directed-netlist-check DIRECTED_NETLIST=$(WIDE_DIR)/6_final.v CHECK_DIR=$(WIDE_CHECK_DIR) \
	    DIRECTED_DIR=build/directed_wide
	$(MAKE) check-counter-reset-netlist COUNTER_RESET_NETLIST=$(WIDE_DIR)/6_final.v CHECK_DIR=$(WIDE_CHECK_DIR) \
	    DIRECTED_DIR=build/directed_wide
	$(MAKE) wide-lef-check
	$(MAKE) released-lef-check RELEASED_LEFS=ifu_wide_data:$(WIDE_DIR)/views/ifu.lef

# The frozen check compares the derivative with the base's routed DEF, which
# metal-start-check rebuilds and holds to its checksum.
wide-signoff: metal-start-check
	$(WIDE_MAKE) views
	rm -f $(WIDE_SIGNOFF_DIR).failed
	$(SIGNOFF_RUN) $(WIDE_SIGNOFF) -D build=$(WIDE_DIR) -D start=$(SPARE_DIR) --out $(WIDE_SIGNOFF_DIR) \
	    $(SIGNOFF_ARGS) || touch $(WIDE_SIGNOFF_DIR).failed
	$(MAKE) wide-checks
	test ! -e $(WIDE_SIGNOFF_DIR).failed

# ============================================================================
# Abstract against release 1.5's block
# ============================================================================

# The derivative's LEF differs from release 1.5's in the supply pins' shapes
# below M8, the block's own grid, which follows the macros. Everything else
# that the core reads must be equal.
WIDE_LEF_RELEASED := $(METAL_DIR)/views/ifu.lef
WIDE_LEF_OPTIONS  := --supply-layers M8 M9 via8
WIDE_LEF_FAULT_DIR := build/wide_lef_faults

wide-lef-check:
	python3 scripts/lef_compare.py --released $(WIDE_LEF_RELEASED) --lef $(WIDE_DIR)/views/ifu.lef $(WIDE_LEF_OPTIONS)

# Each copy of the released LEF below is made bad in one way and must fail.
wide-lef-faults:
	rm -rf $(WIDE_LEF_FAULT_DIR)
	mkdir -p $(WIDE_LEF_FAULT_DIR)
	@status=0; \
	dir=$(WIDE_LEF_FAULT_DIR); \
	sed '0,/RECT  134.496 207.006 134.52 207.09/s//RECT  134.592 207.006 134.616 207.09/' $(WIDE_LEF_RELEASED) > $$dir/pin_moved.lef; \
	sed 's/SIZE 207.09 BY 207.09/SIZE 207.09 BY 207.18/' $(WIDE_LEF_RELEASED) > $$dir/size.lef; \
	awk '/^  PIN VSS/ {inside = 1} inside && /LAYER M9/ {layer = 1} layer && /RECT/ && !done {sub(/RECT  /, "RECT  1"); done = 1} {print}' \
	    $(WIDE_LEF_RELEASED) > $$dir/supply_m9.lef; \
	for name in pin_moved size supply_m9 missing; do \
	    if cmp -s $$dir/$$name.lef $(WIDE_LEF_RELEASED); then echo "$$name: the copy was not changed"; status=1; continue; fi; \
	    if python3 scripts/lef_compare.py --released $(WIDE_LEF_RELEASED) --lef $$dir/$$name.lef $(WIDE_LEF_OPTIONS) \
	        > $$dir/$$name.log 2>&1; then \
	        echo "$$name: passed a bad input"; status=1; \
	    else \
	        echo "$$name: $$(grep -m1 '^FAIL\|^not run' $$dir/$$name.log)"; \
	    fi; \
	done; \
	exit $$status
