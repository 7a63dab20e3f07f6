# ============================================================================
# spare.mk
# Layout, sign-off and own checks of the base with spares
# ============================================================================

.PHONY: spare spare-place spare-synth spare-early spare-bench-check spare-equiv-place spare-floorplan-check \
        spare-checks spare-signoff

SPARE_DIR         := build/ifu_spare
SPARE_SIGNOFF     := signoff/ifu_spare.toml
SPARE_SIGNOFF_DIR := build/signoff/ifu_spare
SPARE_CHECK_DIR   := build/checks-spare

# Each target runs the stages in a make of its own with BASE set, so that the
# base's build folder, RTL list and settings hold throughout.
SPARE_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BASE=spare

# ============================================================================
# Layout
# ============================================================================

spare-synth:
	$(SPARE_MAKE) synth

spare-place:
	$(SPARE_MAKE) place

spare:
	$(SPARE_MAKE) views

# ============================================================================
# Early checks
# ============================================================================

spare-bench-check:
	signoff run $(SPARE_SIGNOFF) --only lock,design,bench --out build/signoff/bench_spare

# The base is placed only by make signoff, so its constraints are held on the
# synthesized netlist, where no taps are judged.
spare-early: spare-synth
	signoff run $(SPARE_SIGNOFF) -j $(THREADS) --early $(SPARE_DIR)/synth/ifu.v --out build/signoff/early_spare

spare-equiv-place: spare-place
	$(SPARE_MAKE) equiv-place

spare-floorplan-check: spare-place
	$(SPARE_MAKE) $(SPARE_DIR)/3_place.def
	python3 scripts/check_floorplan.py --build $(SPARE_DIR) --released-core-side $(GRADE_CORE_SIDE) --spares

# ============================================================================
# Sign-off
# ============================================================================

# The own checks of the block on the base's layout, with the ECO's RTL and
# run list, utilization held to the released core, and the spares held to
# their places at placement.
spare-checks:
	$(SPARE_MAKE) checks CHECK_DIR=$(SPARE_CHECK_DIR) SIGNOFF_SPEF=$(SPARE_SIGNOFF_DIR)/parasitics/SS.spef \
	    BENCH_RTL_LIST=$(ECO_RTL_LIST) BENCH_DESIGN=eco/design.json XCHECK_RTL_LIST=$(ECO_RTL_LIST) \
	    UTILIZATION_CORE_SIDE=$(GRADE_CORE_SIDE)
	$(SPARE_MAKE) check-cells CHECK_DIR=$(SPARE_CHECK_DIR)
	$(SPARE_MAKE) check-spares CHECK_DIR=$(SPARE_CHECK_DIR)

# The frozen check compares the base with release 1.1's routed DEF, which
# eco-start-check rebuilds and holds to its checksum.
spare-signoff: grade-pins-check
	$(SPARE_MAKE) views
	rm -f $(SPARE_SIGNOFF_DIR).failed
	$(SIGNOFF_RUN) $(SPARE_SIGNOFF) -D build=$(SPARE_DIR) -D start=$(GRADE_START_DIR) --out $(SPARE_SIGNOFF_DIR) \
	    $(SIGNOFF_ARGS) || touch $(SPARE_SIGNOFF_DIR).failed
	$(MAKE) spare-checks
	test ! -e $(SPARE_SIGNOFF_DIR).failed
