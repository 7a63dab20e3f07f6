# ============================================================================
# metal_fix.mk
# Metal-only change of release 1.9 on the metal change
# ============================================================================

.PHONY: metal-fix metal-fix-start-check metal-fix-start-files metal-fix-synth metal-fix-cones metal-fix-patch \
        metal-fix-equiv metal-fix-route metal-fix-finish metal-fix-views metal-fix-checks metal-fix-bench-check \
        metal-fix-signoff

METAL_FIX_DIR         := build/ifu_metal_fix
METAL_FIX_START_DIR   := $(METAL_DIR)
METAL_FIX_BASE_DIR    := $(METAL_START_DIR)
METAL_FIX_PATCH       := flow/metal_fix_patch.tcl
METAL_FIX_RTL_LIST    := fix/files.f
METAL_FIX_RTL_FILES    = $(shell sed -e 's|//.*||' $(METAL_FIX_RTL_LIST) | grep -v '^[[:space:]]*[-+]' || true)
METAL_FIX_DESIGN      := fix/design.json
METAL_FIX_SYNTH_DIR   := $(METAL_FIX_DIR)/synth
METAL_FIX_PATCH_DIR   := $(METAL_FIX_DIR)/patch
METAL_FIX_VIEW_DIR    := $(METAL_FIX_DIR)/views
METAL_FIX_SIGNOFF_DIR := build/signoff/ifu_metal
METAL_FIX_CHECK_DIR   := build/checks-metal-fix

# Release 1.5's routed DEF of the metal change
METAL_DEF_SHA256 := 4a7cd2285bc2b8c10f4d1f737c56a1df8ca38a9d977148aa633e2d46b9181088

METAL_FIX_STAMP_DIR := $(METAL_FIX_DIR)/stamps
METAL_FIX_LOG_DIR   := $(METAL_FIX_DIR)/logs
metal_fix_folders    = $(shell mkdir -p $(METAL_FIX_STAMP_DIR) $(METAL_FIX_LOG_DIR) $(METAL_FIX_PATCH_DIR))

METAL_FIX_STAGES := metal-fix-synth metal-fix-cones metal-fix-patch metal-fix-equiv metal-fix-route metal-fix-finish \
                    metal-fix-views
$(METAL_FIX_STAGES): private STAMP_DIR = $(METAL_FIX_STAMP_DIR)
$(METAL_FIX_STAGES): private LOG_DIR = $(METAL_FIX_LOG_DIR)

# $(call metal_fix_session,COMMAND): a layout session on the change's folder
metal_fix_session = BUILD_DIR=$(METAL_FIX_DIR) $(1)

# ============================================================================
# Start
# ============================================================================

# The change is made on release 1.5's metal change alone, which its routed
# DEF identifies. With START_READY=1 that change is taken as built.
metal-fix-start-check:
	$(if $(filter 1,$(START_READY)),,$(MAKE) --no-print-directory metal)
	@test -f $(METAL_FIX_START_DIR)/6_final.def \
	    || { echo "metal-fix-start-check: $(METAL_FIX_START_DIR)/6_final.def is missing"; exit 1; }
	@sum=$$(sha256sum $(METAL_FIX_START_DIR)/6_final.def | cut -d' ' -f1); \
	if [ "$$sum" != "$(METAL_DEF_SHA256)" ]; then \
	    echo "metal-fix-start-check: $(METAL_FIX_START_DIR)/6_final.def is not release 1.5's routed DEF (sha256 $$sum)"; \
	    exit 1; \
	fi; \
	echo "metal-fix-start-check: $(METAL_FIX_START_DIR)/6_final.def is release 1.5's routed DEF"

metal-fix-start-files:
	@mkdir -p $(METAL_FIX_DIR)/reports
	@for file in $(METAL_START_FILES); do \
	    cmp -s $(METAL_FIX_START_DIR)/$$file $(METAL_FIX_DIR)/$$file \
	    || cp -p $(METAL_FIX_START_DIR)/$$file $(METAL_FIX_DIR)/$$file; \
	done

# ============================================================================
# Stages
# ============================================================================

# The mended RTL is synthesized on the base's first-pass floorplan, as the
# base and release 1.5's change were. Its netlist is the reference of the
# equivalence proof.
metal_fix_synth_inputs  = $(METAL_FIX_RTL_LIST) $(METAL_FIX_RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) \
                          scripts/synth_timing.tcl $(METAL_FIX_BASE_DIR)/seed/1_floorplan.def
metal_fix_synth_command = $(call eco_synth_command,$(METAL_FIX_RTL_LIST),$(METAL_FIX_SYNTH_DIR),$(METAL_FIX_BASE_DIR)/seed)

metal-fix-synth: metal-fix-start-check
	$(metal_fix_folders)$(call stage,metal-fix-synth,$(metal_fix_synth_inputs),$(METAL_FIX_SYNTH_DIR)/ifu.v,$(metal_fix_synth_command))

# The registers whose next state the mended RTL changes, and those that only
# it has, found by simulating release 1.5's routed netlist and the mended
# synthesis with shared random words. The patch must name exactly these.
# Three seeds' words are simulated, since those of seed 1 alone missed
# count[2] and decode_valid of the instruction queue, whose change shows only
# when the F4 mark, a live block and a free queue meet.
metal_fix_cones_inputs  = $(METAL_FIX_SYNTH_DIR)/ifu.v $(METAL_FIX_START_DIR)/6_final.odb flow/settings.tcl \
                          scripts/eco_netlist.tcl scripts/eco_patch.py scripts/metal_cones.py $(METAL_FIX_PATCH)
metal_fix_cones_command = NETLIST_INPUT=$(METAL_FIX_START_DIR)/6_final.odb NETLIST_OUTPUT=$(METAL_FIX_PATCH_DIR)/start.txt \
                              $(call metal_fix_session,$(LAYOUT_COMMAND) scripts/eco_netlist.tcl) \
                          && NETLIST_INPUT=$(METAL_FIX_SYNTH_DIR)/ifu.v NETLIST_OUTPUT=$(METAL_FIX_PATCH_DIR)/changed.txt \
                              $(call metal_fix_session,$(LAYOUT_COMMAND) scripts/eco_netlist.tcl) \
                          && python3 scripts/metal_cones.py --start $(METAL_FIX_PATCH_DIR)/start.txt \
                              --changed $(METAL_FIX_PATCH_DIR)/changed.txt --liberty $(ECO_LIBERTY) \
                              --patch $(METAL_FIX_PATCH) --seed 1 2 3 --report $(METAL_FIX_PATCH_DIR)/cones.rpt

metal-fix-cones: metal-fix-synth
	$(metal_fix_folders)$(call stage,metal-fix-cones,$(metal_fix_cones_inputs),$(METAL_FIX_PATCH_DIR)/cones.rpt,$(metal_fix_cones_command))

# The patch joins spares, their flops' clock pins to leaves of the tree, and
# rewires pins on the routed change of release 1.5.
metal_fix_patch_inputs = $(METAL_FIX_START_DIR)/6_final.odb $(METAL_FIX_PATCH) flow/settings.tcl flow/9_metal_patch.tcl
metal_fix_patched_files = $(addprefix $(METAL_FIX_DIR)/7_patch.,odb def v) \
                          $(addprefix $(METAL_FIX_PATCH_DIR)/,changed_nets.txt branch_nets.txt flags.txt)

metal-fix-patch: metal-fix-cones
	$(metal_fix_folders)$(call stage,metal-fix-patch,$(metal_fix_patch_inputs),$(metal_fix_patched_files),METAL_START_DIR=$(METAL_FIX_START_DIR) METAL_PATCH=$(METAL_FIX_PATCH) $(call metal_fix_session,$(call layout_stage,9_metal_patch)))

# The patched netlist must be proved equal to the mended RTL's synthesis
# before any wire is drawn.
metal-fix-equiv: metal-fix-patch
	$(metal_fix_folders)$(call stage,metal-fix-equiv,$(METAL_FIX_DIR)/7_patch.v $(METAL_FIX_SYNTH_DIR)/reference_scan.v $(EQUIVALENCE_JOB),$(METAL_FIX_STAMP_DIR)/metal-fix-equiv,$(call synth_dir_equivalence,$(METAL_FIX_SYNTH_DIR),$(METAL_FIX_DIR)/7_patch.v,$(METAL_FIX_DIR)/equiv))

# Only the changed nets are routed, with every other wire held. A clock leaf
# that gains a spare flop keeps its wires and gets a branch to the new pin,
# which the splice adds to them.
metal_fix_route_inputs  = $(METAL_FIX_DIR)/7_patch.def $(METAL_FIX_PATCH_DIR)/changed_nets.txt \
                          $(METAL_FIX_PATCH_DIR)/branch_nets.txt $(METAL_FIX_PATCH_DIR)/flags.txt \
                          $(METAL_FIX_START_DIR)/6_final.def \
                          flow/settings.tcl flow/9_metal_route.tcl flow/9_metal_database.tcl scripts/def_splice.py
metal_fix_route_command = $(call metal_fix_session,$(call layout_stage,9_metal_route)) \
                          && python3 scripts/def_splice.py --patched $(METAL_FIX_DIR)/7_patch.def \
                              --routed $(METAL_FIX_DIR)/7_route_scratch.def --start $(METAL_FIX_START_DIR)/6_final.def \
                              --nets $(METAL_FIX_PATCH_DIR)/changed_nets.txt \
                              --branches $(METAL_FIX_PATCH_DIR)/branch_nets.txt --output $(METAL_FIX_DIR)/7_metal.def \
                              --report $(METAL_FIX_PATCH_DIR)/wiring.rpt --layers M1-M4 \
                          && $(call metal_fix_session,$(call layout_stage,9_metal_database))

metal-fix-route: metal-fix-equiv
	$(metal_fix_folders)$(call stage,metal-fix-route,$(metal_fix_route_inputs),$(METAL_FIX_DIR)/7_eco.odb,$(metal_fix_route_command))

metal_fix_finish_inputs = $(METAL_FIX_DIR)/7_eco.odb $(CONSTRAINTS) flow/settings.tcl $(LAYOUT_HOOKS) flow/6_finish.tcl \
                          flow/gds_merge.py
metal_fix_views_inputs  = $(METAL_FIX_DIR)/6_final.odb $(METAL_FIX_DIR)/6_final.spef $(CONSTRAINTS) flow/settings.tcl \
                          $(LAYOUT_HOOKS) flow/6_views.tcl
metal_fix_final_files   = $(addprefix $(METAL_FIX_DIR)/6_final.,odb def v gds spef)
metal_fix_view_files    = $(METAL_FIX_VIEW_DIR)/ifu.lef $(METAL_FIX_VIEW_DIR)/ifu_func.sdc \
                          $(METAL_FIX_VIEW_DIR)/ifu_shift.sdc $(VIEW_CORNERS:%=$(METAL_FIX_VIEW_DIR)/ifu_%.lib)

metal-fix-finish: metal-fix-route metal-fix-start-files
	$(metal_fix_folders)$(call stage,metal-fix-finish,$(metal_fix_finish_inputs),$(metal_fix_final_files),$(call metal_fix_session,$(call layout_stage,6_finish)))

metal-fix-views: metal-fix-finish
	$(metal_fix_folders)$(call stage,metal-fix-views,$(metal_fix_views_inputs),$(metal_fix_view_files),$(foreach corner,$(VIEW_CORNERS),$(call metal_fix_session,$(call view_session,$(corner),func)) &&) SDC=$(SHIFT_SDC) $(call metal_fix_session,$(call view_session,SS,shift)))

metal-fix: metal-fix-views

# ============================================================================
# Checks and sign-off
# ============================================================================

# The own checks of the block on the changed layout, with the mended RTL and
# run list and utilization held to the released core; the cells with the
# base as start; the spares against the base's routed DEF; every directed
# test and the counter read check on the routed netlist; dont_touch and placement status against
# release 1.5's change. Each check runs on after a failure of another, and
# the target fails at the end.
metal-fix-checks:
	@status=0; \
	$(MAKE) checks BUILD_DIR=$(METAL_FIX_DIR) CHECK_DIR=$(METAL_FIX_CHECK_DIR) \
	    SIGNOFF_SPEF=$(METAL_FIX_SIGNOFF_DIR)/parasitics/SS.spef \
	    BENCH_RTL_LIST=$(METAL_FIX_RTL_LIST) BENCH_DESIGN=$(METAL_FIX_DESIGN) XCHECK_RTL_LIST=$(METAL_FIX_RTL_LIST) \
	    UTILIZATION_CORE_SIDE=$(GRADE_CORE_SIDE) || status=1; \
	$(MAKE) check-cells BUILD_DIR=$(METAL_FIX_DIR) CHECK_DIR=$(METAL_FIX_CHECK_DIR) \
	    CELL_DATABASE=$(METAL_FIX_DIR)/6_final.odb CELL_NETLIST=$(METAL_FIX_BASE_DIR)/synth/ifu.v \
	    "STAGE_DATABASES=$(addprefix $(METAL_FIX_BASE_DIR)/,3_place.odb 4_cts.odb 5_route.odb 7_eco.odb)" \
	    CELL_START_DATABASE=$(METAL_FIX_BASE_DIR)/6_final.odb || status=1; \
	$(MAKE) check-spares BUILD_DIR=$(METAL_FIX_DIR) CHECK_DIR=$(METAL_FIX_CHECK_DIR) \
	    SPARE_PLACED_DEF=$(METAL_FIX_BASE_DIR)/6_final.def SPARE_CHECK_OPTIONS=--hold-free || status=1; \
	$(MAKE) directed-netlist-check DIRECTED_NETLIST=$(METAL_FIX_DIR)/6_final.v CHECK_DIR=$(METAL_FIX_CHECK_DIR) \
	    DIRECTED_DIR=$(METAL_FIX_CHECK_DIR)/directed || status=1; \
	$(MAKE) check-counter-reset-netlist COUNTER_RESET_NETLIST=$(METAL_FIX_DIR)/6_final.v CHECK_DIR=$(METAL_FIX_CHECK_DIR) \
	    DIRECTED_DIR=$(METAL_FIX_CHECK_DIR)/directed || status=1; \
	$(MAKE) check-held-flags HELD_START_DATABASE=$(METAL_FIX_START_DIR)/6_final.odb \
	    HELD_CHANGE_DATABASE=$(METAL_FIX_DIR)/6_final.odb HELD_CHECK_DIR=$(METAL_FIX_CHECK_DIR)/held_flags \
	    || status=1; \
	exit $$status

# The bench, faults, mutants and coverage with the directed tests as extra
# benches, and the bench at the FTQ depths, all on release 1.9's RTL
metal-fix-bench-check:
	signoff run $(METAL_SIGNOFF) --only lock,design,bench,faults,mutants,coverage --out build/signoff/bench_metal
	$(MAKE) check-bench-depths BENCH_RTL_LIST=$(METAL_FIX_RTL_LIST) BENCH_DESIGN=$(METAL_FIX_DESIGN) \
	    CHECK_DIR=build/checks-metal-bench

# The frozen check compares the change with the base's routed DEF, from
# which release 1.5's change and this one differ in metal alone.
metal-fix-signoff: metal-fix-views
	rm -f $(METAL_FIX_SIGNOFF_DIR).failed
	$(SIGNOFF_RUN) $(METAL_SIGNOFF) -D build=$(METAL_FIX_DIR) -D start=$(METAL_FIX_BASE_DIR) \
	    --out $(METAL_FIX_SIGNOFF_DIR) $(SIGNOFF_ARGS) || touch $(METAL_FIX_SIGNOFF_DIR).failed
	$(MAKE) metal-fix-checks
	test ! -e $(METAL_FIX_SIGNOFF_DIR).failed
