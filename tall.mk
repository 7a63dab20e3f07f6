# ============================================================================
# tall.mk
# Layout, sign-off and own checks of the tall derivative
# ============================================================================

.PHONY: tall tall-place tall-early tall-equiv-place tall-floorplan-check tall-floorplan-faults \
        tall-checks tall-signoff

TALL_DIR         := build/ifu_tall
TALL_RTL_LIST    := fix/files.f
TALL_DESIGN      := fix/design.json
TALL_SIGNOFF     := signoff/ifu_tall.toml
TALL_SIGNOFF_DIR := build/signoff/ifu_tall
TALL_CHECK_DIR   := build/checks-tall

# The outline's own targets: height over width, the die area of the
# specification, and each port on its released edge in the released order
TALL_FLOORPLAN_OPTIONS := --spares --base tall --aspect 1.5 --die-area-max 43700 --pin-order flow/released_pins.txt

# Each target runs the stages in a make of its own with BASE set, so that the
# derivative's build folder, RTL list and settings hold throughout.
TALL_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BASE=tall

# ============================================================================
# Layout
# ============================================================================

tall-place:
	$(TALL_MAKE) place

tall:
	$(TALL_MAKE) views

# ============================================================================
# Checks at placement
# ============================================================================

tall-early: tall-place
	$(TALL_MAKE) $(TALL_DIR)/3_place.def
	signoff run $(TALL_SIGNOFF) -j $(THREADS) --early $(TALL_DIR)/3_place.def --out build/signoff/early_tall

tall-equiv-place: tall-place
	$(TALL_MAKE) equiv-place

tall-floorplan-check: tall-place
	$(TALL_MAKE) $(TALL_DIR)/3_place.def
	python3 scripts/check_floorplan.py --build $(TALL_DIR) $(TALL_FLOORPLAN_OPTIONS)

# Bad copies of the placed layout: two west ports swapped, a west and an
# east port swapped, a square die, and no released pin file. Each must fail
# with its own line, and the good layout must pass first.
TALL_FLOORPLAN_FAULT_DIR := build/tall_floorplan_faults

tall-floorplan-faults: tall-place
	$(TALL_MAKE) $(TALL_DIR)/3_place.def
	rm -rf $(TALL_FLOORPLAN_FAULT_DIR)
	mkdir -p $(TALL_FLOORPLAN_FAULT_DIR)
	@status=0; \
	dir=$(TALL_FLOORPLAN_FAULT_DIR); \
	placed=$(TALL_DIR)/3_place.def; \
	swap() { sed -e "s/^    - $$1 + NET $$1 /    - SWAP + NET SWAP /" -e "s/^    - $$2 + NET $$2 /    - $$1 + NET $$1 /" \
	    -e "s/^    - SWAP + NET SWAP /    - $$2 + NET $$2 /" $$placed; }; \
	swap dec_valid dec_ready > $$dir/swapped.def; \
	swap dec_valid rfl_beat_valid > $$dir/other_edge.def; \
	awk '/^DIEAREA/ {$$8 = $$7} {print}' $(TALL_DIR)/1_floorplan.def > $$dir/square.def; \
	run() { python3 scripts/check_floorplan.py --build $(TALL_DIR) $(TALL_FLOORPLAN_OPTIONS) "$$@"; }; \
	if run > $$dir/good.log 2>&1; then echo "good: $$(tail -1 $$dir/good.log)"; \
	else echo "good: fails before any change, see $$dir/good.log"; status=1; fi; \
	for case in swapped:--placed:pin.order other_edge:--placed:pin.order square:--floorplan:outline; do \
	    name=$${case%%:*}; rest=$${case#*:}; option=$${rest%%:*}; line=$${rest#*:}; \
	    if cmp -s $$dir/$$name.def $$placed; then echo "$$name: the copy was not changed"; status=1; continue; fi; \
	    if run $$option $$dir/$$name.def > $$dir/$$name.log 2>&1; then echo "$$name: passed a bad input"; status=1; \
	    elif ! grep -q "^FAIL $$line" $$dir/$$name.log; then echo "$$name: failed without FAIL $$line, see $$dir/$$name.log"; status=1; \
	    else echo "$$name: $$(grep -A1 "^FAIL $$line" $$dir/$$name.log | tail -1 | sed 's/^ *//')"; fi; \
	done; \
	if python3 scripts/check_floorplan.py --build $(TALL_DIR) --spares --base tall --pin-order $$dir/absent.txt \
	    > $$dir/missing.log 2>&1; then echo "missing: passed without the released pins"; status=1; \
	else echo "missing: $$(grep -A1 '^FAIL run' $$dir/missing.log | tail -1 | sed 's/^ *//')"; fi; \
	exit $$status

# ============================================================================
# Sign-off
# ============================================================================

# The own checks of the block on the derivative's layout, with release 1.9's
# RTL and run list, the floorplan check, the spares held to their places at
# placement, the directed tests and the counter read check on its routed
# netlist and its abstract, against release 1.5's block and release 1.8's
# derivative. Each runs after a failure of another, so that every result is
# seen.
tall-checks:
	status=0; \
	$(TALL_MAKE) checks CHECK_DIR=$(TALL_CHECK_DIR) SIGNOFF_SPEF=$(TALL_SIGNOFF_DIR)/parasitics/SS.spef \
	    BENCH_RTL_LIST=$(TALL_RTL_LIST) BENCH_DESIGN=$(TALL_DESIGN) XCHECK_RTL_LIST=$(TALL_RTL_LIST) || status=1; \
	$(TALL_MAKE) check-cells CHECK_DIR=$(TALL_CHECK_DIR) || status=1; \
	$(TALL_MAKE) check-spares CHECK_DIR=$(TALL_CHECK_DIR) || status=1; \
	$(MAKE) --no-print-directory tall-floorplan-check || status=1; \
	$(MAKE) directed-netlist-check DIRECTED_NETLIST=$(TALL_DIR)/6_final.v CHECK_DIR=$(TALL_CHECK_DIR) \
	    DIRECTED_DIR=build/directed_tall || status=1; \
	$(MAKE) check-counter-reset-netlist COUNTER_RESET_NETLIST=$(TALL_DIR)/6_final.v CHECK_DIR=$(TALL_CHECK_DIR) \
	    DIRECTED_DIR=build/directed_tall || status=1; \
	$(MAKE) --no-print-directory tall-lef-check || status=1; \
	$(MAKE) --no-print-directory released-lef-check RELEASED_LEFS=ifu_tall:$(TALL_DIR)/views/ifu.lef || status=1; \
	exit $$status

# The frozen check compares the derivative's ports and their order with the
# base's routed DEF, which metal-start-check rebuilds and holds to its
# checksum.
tall-signoff: metal-start-check
	$(TALL_MAKE) views
	rm -f $(TALL_SIGNOFF_DIR).failed
	$(SIGNOFF_RUN) $(TALL_SIGNOFF) -D build=$(TALL_DIR) -D start=$(SPARE_DIR) --out $(TALL_SIGNOFF_DIR) \
	    $(SIGNOFF_ARGS) || touch $(TALL_SIGNOFF_DIR).failed
	$(MAKE) tall-checks
	test ! -e $(TALL_SIGNOFF_DIR).failed
