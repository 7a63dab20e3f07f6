# ============================================================================
# grade.mk
# Layout, sign-off and own checks of the 950 MHz grade
# ============================================================================

.PHONY: grade grade-place grade-synth grade-early grade-bench-check grade-pins grade-pins-check \
        grade-floorplan-check grade-checks grade-signoff

GRADE_NAME        := 950
GRADE_PERIOD_NS   := 1.052
GRADE_DIR         := build/ifu_$(GRADE_NAME)
GRADE_SIGNOFF     := signoff/ifu_$(GRADE_NAME).toml
GRADE_SIGNOFF_DIR := build/signoff/ifu_$(GRADE_NAME)
GRADE_CHECK_DIR   := build/checks-$(GRADE_NAME)
GRADE_DESIGN      := eco/design_$(GRADE_NAME).json
GRADE_START_DIR   := build/ifu
GRADE_PINS        := flow/released_pins.txt
GRADE_CORE_SIDE   := $(firstword $(shell sed -n 's/^ *set released_core_side *\([0-9.][0-9.]*\) *$$/\1/p' flow/settings.tcl))

# Each grade target runs the stages in a make of its own with GRADE set, so
# that the grade's build folder, RTL list and settings hold throughout.
GRADE_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) GRADE=$(GRADE_NAME)

# ============================================================================
# Layout
# ============================================================================

grade-synth:
	$(GRADE_MAKE) synth

grade-place:
	$(GRADE_MAKE) place

grade:
	$(GRADE_MAKE) views

# The pin file is written from release 1.1's routed DEF, and compared with
# the rebuilt DEF before the grade is signed off.
grade-pins: eco-start-check
	python3 scripts/released_pins.py --def $(GRADE_START_DIR)/6_final.def --pins $(GRADE_PINS)

grade-pins-check: eco-start-check
	python3 scripts/released_pins.py --def $(GRADE_START_DIR)/6_final.def --pins $(GRADE_PINS) --check

# ============================================================================
# Early checks
# ============================================================================

grade-bench-check:
	signoff run $(GRADE_SIGNOFF) --only lock,design,bench --out build/signoff/bench_$(GRADE_NAME)

# The grade is placed only by make signoff, so its constraints are held on
# the synthesized netlist, where no taps are judged.
grade-early: grade-synth
	signoff run $(GRADE_SIGNOFF) -j $(THREADS) --early $(GRADE_DIR)/synth/ifu.v --out build/signoff/early_$(GRADE_NAME)

grade-floorplan-check: grade-place
	$(GRADE_MAKE) $(GRADE_DIR)/3_place.def
	python3 scripts/check_floorplan.py --build $(GRADE_DIR) --released-core-side $(GRADE_CORE_SIDE)

# ============================================================================
# Sign-off
# ============================================================================

# The own checks of the block on the grade's layout, with the grade's RTL,
# run list and workload period; utilization is held to the released core.
grade-checks:
	$(GRADE_MAKE) checks CHECK_DIR=$(GRADE_CHECK_DIR) SIGNOFF_SPEF=$(GRADE_SIGNOFF_DIR)/parasitics/SS.spef \
	    BENCH_RTL_LIST=$(ECO_RTL_LIST) BENCH_DESIGN=$(GRADE_DESIGN) XCHECK_RTL_LIST=$(ECO_RTL_LIST) \
	    WORKLOAD_PERIOD=$(GRADE_PERIOD_NS) UTILIZATION_CORE_SIDE=$(GRADE_CORE_SIDE)
	$(GRADE_MAKE) check-cells CHECK_DIR=$(GRADE_CHECK_DIR)

# The frozen check compares the grade with release 1.1's routed DEF, which
# eco-start-check rebuilds and holds to its checksum.
grade-signoff: grade-pins-check
	$(GRADE_MAKE) views
	rm -f $(GRADE_SIGNOFF_DIR).failed
	$(SIGNOFF_RUN) $(GRADE_SIGNOFF) -D build=$(GRADE_DIR) -D start=$(GRADE_START_DIR) --out $(GRADE_SIGNOFF_DIR) \
	    $(SIGNOFF_ARGS) || touch $(GRADE_SIGNOFF_DIR).failed
	$(MAKE) grade-checks
	test ! -e $(GRADE_SIGNOFF_DIR).failed
