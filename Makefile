# ============================================================================
# Makefile
# Build and checks of the Hairstreak fetch unit
# ============================================================================

THREADS   := 8
SEED      := 1

# A sign-off run takes up to 15 GB, and three side by side ran this machine
# (47 GB) out of memory, so runs of make signoff hold one of two slots.
SIGNOFF_SLOTS := 2
SIGNOFF_RUN   := scripts/in_slot.sh $(SIGNOFF_SLOTS) build/.signoff_slots signoff run
SDC       := constraints/ifu_func.sdc
SIGNOFF_ARGS :=

# Speed grade: 850 is the block of releases 1.0 to 1.2; 950 is the faster
# grade (Specification, section 11), laid out anew from the ECO's RTL in a
# build folder of its own with the same stage scripts. The SDC and the stage
# settings read the grade from IFU_GRADE.
GRADE := 850
ifeq ($(GRADE),850)
BUILD_DIR := build/ifu
RTL_LIST  := rtl/files.f
SIGNOFF   := signoff/ifu.toml
RELEASED_PINS :=
else
BUILD_DIR := build/ifu_$(GRADE)
RTL_LIST  := eco/files.f
SIGNOFF   := signoff/ifu_$(GRADE).toml
RELEASED_PINS := flow/released_pins.txt
endif
IFU_GRADE := $(GRADE)

# Base layout: released is the layout of releases 1.0 to 1.3; spare is the new
# 850 MHz base of release 1.4 (Specification, section 12), laid out anew from
# the ECO's RTL with spare cells, in a build folder of its own with the same
# stage scripts. The stage settings read the base from IFU_BASE.
# wide is the derivative of release 1.7 (Specification, section 15), with its
# data array in four 256x256 macros, and tall the derivative of release 1.8
# (Specification, section 16) on an outline one and a half times as tall as it
# is wide. Both are laid out from release 1.9's RTL (Specification, section
# 17), the first with the wrapper and cache unit of fix/wide/files.f.
BASE := released
ifeq ($(BASE),spare)
ifneq ($(GRADE),850)
$(error the spare base is laid out at 850 MHz only)
endif
BUILD_DIR := build/ifu_spare
RTL_LIST  := eco/files.f
SIGNOFF   := signoff/ifu_spare.toml
RELEASED_PINS := flow/released_pins.txt
else ifeq ($(BASE),wide)
ifneq ($(GRADE),850)
$(error the derivative with 256x256 data macros is laid out at 850 MHz only)
endif
BUILD_DIR := build/ifu_wide_data
RTL_LIST  := fix/wide/files.f
SIGNOFF   := signoff/ifu_wide_data.toml
RELEASED_PINS := flow/released_pins.txt
else ifeq ($(BASE),tall)
ifneq ($(GRADE),850)
$(error the derivative on a tall outline is laid out at 850 MHz only)
endif
BUILD_DIR := build/ifu_tall
RTL_LIST  := fix/files.f
SIGNOFF   := signoff/ifu_tall.toml
RELEASED_PINS := flow/released_pins.txt
else ifneq ($(BASE),released)
$(error no base $(BASE))
endif
IFU_BASE := $(BASE)

SEED_DIR  := $(BUILD_DIR)/seed
SYNTH_DIR := $(BUILD_DIR)/synth
NETLIST   := $(SYNTH_DIR)/ifu.v
STAMP_DIR := $(BUILD_DIR)/stamps
LOG_DIR   := $(BUILD_DIR)/logs

export BUILD_DIR NETLIST SDC THREADS IFU_GRADE IFU_BASE

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

# One stage at a time, so that no more than THREADS threads run.
.NOTPARALLEL:

include tools/tools.mk

.PHONY: all seed synth floorplan pdn place equiv equiv-place early bench-check eco-bench-check floorplan-check ci ci-placements \
        ci-placed-checks ci-floorplan-checks \
        signoff signoff-start release overlay clean FORCE

all: place

# ============================================================================
# Stage inputs
# ============================================================================

RTL_FILES   = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(RTL_LIST) 2>/dev/null | grep -v '^[[:space:]]*[-+]' || true)
CONSTRAINTS = $(wildcard constraints/*)
# Scripts that the stages through placement source; the later stages' own
# scripts stay out, so that an edit of them reruns nothing before the tree.
FLOW_COMMON = flow/settings.tcl flow/scan.tcl $(LAYOUT_HOOKS) $(RELEASED_PINS)

seed_inputs      = $(RTL_LIST) $(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) $(FLOW_COMMON) flow/1_floorplan.tcl
synth_inputs     = $(RTL_LIST) $(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) scripts/synth_timing.tcl $(SEED_DIR)/1_floorplan.def
floorplan_inputs = $(NETLIST) $(CONSTRAINTS) $(FLOW_COMMON) flow/1_floorplan.tcl
pdn_inputs       = $(BUILD_DIR)/1_floorplan.odb $(FLOW_COMMON) flow/2_pdn.tcl
place_inputs     = $(BUILD_DIR)/2_pdn.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/spares.tcl flow/3_place.tcl

# ============================================================================
# Content stamps
# ============================================================================

$(shell mkdir -p $(STAMP_DIR) $(LOG_DIR))

# $(call stage,NAME,INPUTS,OUTPUTS,COMMAND)
# A stage runs when the hash of its command and of its inputs' content differs
# from its stamp, or when an output is missing. Dates play no part, so a
# rebuilt but identical input reruns nothing downstream.
define stage
$(file >$(STAMP_DIR)/$(1).command,$(strip $(4)))
@hash=$$( cat $(STAMP_DIR)/$(1).command $(2) | sha256sum | cut -d' ' -f1 ); \
if [ "$$hash" = "$$(cat $(STAMP_DIR)/$(1) 2>/dev/null)" ] && ls $(3) > /dev/null 2>&1; then \
    echo "$(1): inputs unchanged"; \
else \
    rm -f $(STAMP_DIR)/$(1); \
    echo "$(1): running, log in $(LOG_DIR)/$(1).log"; \
    ( $(4) ) > $(LOG_DIR)/$(1).log 2>&1 || { tail -30 $(LOG_DIR)/$(1).log; exit 1; }; \
    echo "$$hash" > $(STAMP_DIR)/$(1); \
fi
endef

# ============================================================================
# Stages
# ============================================================================

# Synthesis runs twice: the first netlist is floorplanned, and the second pass
# builds its long paths for the wires of that floorplan.
seed: FORCE
	$(call stage,seed,$(seed_inputs),$(SEED_DIR)/1_floorplan.def,$(SEED_COMMAND))

synth: seed
	$(call stage,synth,$(synth_inputs),$(NETLIST),$(SYNTH_COMMAND))

floorplan: synth
	$(call stage,floorplan,$(floorplan_inputs),$(BUILD_DIR)/1_floorplan.odb,$(call layout_stage,1_floorplan))

pdn: floorplan
	$(call stage,pdn,$(pdn_inputs),$(BUILD_DIR)/2_pdn.odb,$(call layout_stage,2_pdn))

place: pdn
	$(call stage,place,$(place_inputs),$(BUILD_DIR)/3_place.odb,$(call layout_stage,3_place))

# ============================================================================
# Checks
# ============================================================================

equiv: synth
	$(call stage,equiv,$(NETLIST) $(SYNTH_DIR)/reference.v $(EQUIVALENCE_JOB),$(STAMP_DIR)/equiv,$(call equivalence,$(NETLIST),$(BUILD_DIR)/equiv,plain))

equiv-place: place $(BUILD_DIR)/3_place.v
	$(call stage,equiv-place,$(BUILD_DIR)/3_place.v $(SYNTH_DIR)/reference_scan.v $(EQUIVALENCE_JOB),$(STAMP_DIR)/equiv-place,$(call equivalence,$(BUILD_DIR)/3_place.v,$(BUILD_DIR)/equiv-place,stitched))

early: place $(BUILD_DIR)/3_place.def
	signoff run $(SIGNOFF) -j $(THREADS) --early $(BUILD_DIR)/3_place.def --out build/signoff/early

bench-check:
	signoff run $(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/bench

# The ECO's changed RTL and its run list, which the grade and the base hold.
# Mutants, coverage and depths run on release 1.9's RTL alone
# (metal-fix-bench-check).
eco-bench-check:
	signoff run signoff/ifu_eco.toml --only lock,design,bench --out build/signoff/eco_bench

floorplan-check: place $(BUILD_DIR)/3_place.def
	python3 scripts/check_floorplan.py --build $(BUILD_DIR)

# ============================================================================
# Test command
# ============================================================================

# Its layout jobs run two at a time with half of the cores each, so that
# their threads never outnumber the machine's cores.
CI_CORES   := $(shell nproc)
CI_JOBS    := $(if $(filter 1,$(CI_CORES)),1,2)
CI_THREADS := $(shell expr $(CI_CORES) / $(CI_JOBS))

# The layouts under development are placed. The base with spares and the
# grade, which make signoff rebuilds byte for byte as the starts of the
# release's two changes, are only synthesized.
CI_LAYOUTS  := wide tall
CI_NETLISTS := spare grade

# $(call side_by_side,TARGETS): each target in a make of its own with
# CI_THREADS threads, CI_JOBS at a time, then the logs in order
define side_by_side
status=0; \
printf '%s\n' $(1) | xargs -P $(CI_JOBS) -I TARGET \
    sh -c '$(MAKE) --no-print-directory THREADS=$(CI_THREADS) TARGET > build/ci_TARGET.log 2>&1' || status=1; \
for target in $(1); do echo "== $$target"; cat build/ci_$$target.log; done; \
exit $$status
endef

# The RTL checks of every layout, then the placements and syntheses, then
# the early sign-off runs and placed equivalence proofs, then the floorplan
# checks. Release 1.1's layout, the base and the grade are placed and checked
# by make signoff. The grade's bench runs on release 1.9's RTL, which its ECO
# carries.
ci: bench-check check-bench-depths eco-bench-check metal-fix-bench-check directed-check directed-release-check \
    directed-1.8-check check-counter-reset check-counter-reset-1.8 check-counter-reset-top check-counter-reset-top-1.8 \
    spare-bench-check grade-fix-bench-check wide-files-check wide-files-faults wide-bench-check wide-directed-check \
    ci-placements ci-placed-checks ci-floorplan-checks

ci-placements:
	$(call side_by_side,$(addsuffix -place,$(CI_LAYOUTS)) $(addsuffix -synth,$(CI_NETLISTS)))

ci-placed-checks:
	$(call side_by_side,$(addsuffix -equiv-place,$(CI_LAYOUTS)) $(addsuffix -early,$(CI_LAYOUTS) $(CI_NETLISTS)))

ci-floorplan-checks:
	$(call side_by_side,$(addsuffix -floorplan-check,$(CI_LAYOUTS)))

# Release 1.9: the rebuilds of release 1.1's layout and of the base with
# spares side by side, each checked by the checksum of its routed DEF, then
# side by side the rebuild of release 1.5's metal change (metal.mk) with the
# metal change of release 1.9 on it (metal_fix.mk), the rebuild of the 950
# MHz grade and its release 1.6 ECO (grade_eco.mk) with the ECO of release 1.9
# on it (grade_fix.mk), and the two derivatives laid out from release 1.9's
# RTL (wide.mk, tall.mk), each to GDS and the hand-off views, and each layout
# of the release signed off with its own checks. Each start is checked by the
# checksum of its routed DEF. The four sign-off runs share the two slots, and
# a failure of one does not stop the others. Release 1.1's layout, release
# 1.2's ECO, the base, the unpatched grade, release 1.5's metal change and
# release 1.6's ECO are superseded: they are rebuilt byte for byte and not
# signed off again. A release run passes SIGNOFF_ARGS=--release, so that each
# layout of the release is signed off once, with the release bars.
signoff:
	status=0; \
	$(MAKE) --no-print-directory eco-start-check & start=$$!; \
	$(MAKE) --no-print-directory metal-start-check & base=$$!; \
	wait $$start || status=1; wait $$base || status=1; \
	test $$status = 0 || exit 1; \
	$(MAKE) --no-print-directory START_READY=1 metal && \
	    $(MAKE) --no-print-directory START_READY=1 metal-fix-signoff & metal=$$!; \
	$(MAKE) --no-print-directory grade-pins-check START_READY=1 && \
	    $(MAKE) --no-print-directory grade-eco && \
	    $(MAKE) --no-print-directory START_READY=1 grade-fix-signoff & grade=$$!; \
	$(MAKE) --no-print-directory START_READY=1 wide-signoff & wide=$$!; \
	$(MAKE) --no-print-directory START_READY=1 tall-signoff & tall=$$!; \
	wait $$metal || status=1; wait $$grade || status=1; wait $$wide || status=1; wait $$tall || status=1; \
	exit $$status

# A release run: every rebuild of make signoff, each layout of the release
# signed off once with the release bars, then the hand-off. The hand-off runs
# after a failed sign-off too, so that each failure is seen.
release:
	status=0; \
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS=--release || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

# The sign-off of release 1.1, the ECO's start, with its own checks. A failure
# here is the next piece of work, and does not stop the own checks.
signoff-start: finish views
	rm -f build/signoff/ifu.failed
	$(SIGNOFF_RUN) $(SIGNOFF) -D build=$(BUILD_DIR) --out build/signoff/ifu $(SIGNOFF_ARGS) || touch build/signoff/ifu.failed
	$(MAKE) checks
	test ! -e build/signoff/ifu.failed

# ============================================================================
# Generated files
# ============================================================================

# The overlay is committed; run this after a change of the kit or the macros.
overlay:
	tclsh scripts/make_grade_overlay.tcl $(RTL_LIST) constraints

# ============================================================================
# Cleaning
# ============================================================================

clean:
	rm -rf $(BUILD_DIR)

# ============================================================================
# Clock tree, routing and views
# ============================================================================

include layout.mk

# ============================================================================
# Functional ECO on the released layout
# ============================================================================

include eco.mk

# ============================================================================
# The 950 MHz grade
# ============================================================================

include grade.mk

# ============================================================================
# The base with spares
# ============================================================================

include spare.mk

# ============================================================================
# Metal-only change on the base with spares
# ============================================================================

include metal.mk

# ============================================================================
# The derivative with 256x256 data macros
# ============================================================================

include wide.mk

# ============================================================================
# The derivative on a tall outline
# ============================================================================

include tall.mk

# ============================================================================
# Functional ECO on the 950 MHz grade
# ============================================================================

include grade_eco.mk

# ============================================================================
# Metal-only change of release 1.9 on the metal change
# ============================================================================

include metal_fix.mk

# ============================================================================
# Functional ECO of release 1.9 on the grade's ECO
# ============================================================================

include grade_fix.mk

# ============================================================================
# Hand-off to core integration
# ============================================================================

include handoff.mk

# ============================================================================
# Own checks
# ============================================================================

include checks.mk

# ============================================================================
# Directed tests of release 1.5
# ============================================================================

include directed.mk
