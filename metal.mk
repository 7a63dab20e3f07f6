# ============================================================================
# metal.mk
# Metal-only change on the base with spares
# ============================================================================

.PHONY: metal metal-start-check metal-start-files metal-synth metal-cones metal-patch metal-equiv metal-route \
        metal-finish metal-views

METAL_DIR         := build/ifu_metal
METAL_START_DIR   := $(SPARE_DIR)
METAL_PATCH       := flow/metal_patch.tcl
METAL_RTL_LIST    := metal/files.f
METAL_RTL_FILES    = $(shell sed -e 's|//.*||' $(METAL_RTL_LIST) | grep -v '^[[:space:]]*[-+]' || true)
METAL_DESIGN      := metal/design.json
METAL_SYNTH_DIR   := $(METAL_DIR)/synth
METAL_PATCH_DIR   := $(METAL_DIR)/patch
METAL_VIEW_DIR    := $(METAL_DIR)/views
METAL_SIGNOFF     := signoff/ifu_metal.toml
METAL_SIGNOFF_DIR := build/signoff/ifu_metal
METAL_CHECK_DIR   := build/checks-metal

# Release 1.4's routed DEF of the base
BASE_DEF_SHA256 := c119e34d3f060ae88a0a994fc7ce9f513242388494b138c176468d1c405857c9

METAL_STAMP_DIR := $(METAL_DIR)/stamps
METAL_LOG_DIR   := $(METAL_DIR)/logs
metal_folders    = $(shell mkdir -p $(METAL_STAMP_DIR) $(METAL_LOG_DIR) $(METAL_PATCH_DIR))

METAL_STAGES := metal-synth metal-cones metal-patch metal-equiv metal-route metal-finish metal-views
$(METAL_STAGES): private STAMP_DIR = $(METAL_STAMP_DIR)
$(METAL_STAGES): private LOG_DIR = $(METAL_LOG_DIR)

# $(call metal_session,COMMAND): a layout session on the change's folder
metal_session = BUILD_DIR=$(METAL_DIR) $(1)

# Files of the start that the change leaves as they are: the floorplan for
# the checks, the grid's feed points for the hand-off, and the scan chains,
# which no metal change touches.
METAL_START_FILES := 1_floorplan.odb 2_pdn.sources.toml 2_pdn.VDD.vsrc 2_pdn.VSS.vsrc reports/scan_chains.txt

# ============================================================================
# Start
# ============================================================================

# The change is made on release 1.4's base alone, which its routed DEF
# identifies. With START_READY=1 the base is taken as built. A rebuilt base
# also has its placement held to the floorplan targets here, because the test
# command does not place it.
metal-start-check:
	$(if $(filter 1,$(START_READY)),,$(SPARE_MAKE) views)
	@test -f $(METAL_START_DIR)/6_final.def || { echo "metal-start-check: $(METAL_START_DIR)/6_final.def is missing"; exit 1; }
	@sum=$$(sha256sum $(METAL_START_DIR)/6_final.def | cut -d' ' -f1); \
	if [ "$$sum" != "$(BASE_DEF_SHA256)" ]; then \
	    echo "metal-start-check: $(METAL_START_DIR)/6_final.def is not release 1.4's routed DEF (sha256 $$sum)"; \
	    exit 1; \
	fi; \
	echo "metal-start-check: $(METAL_START_DIR)/6_final.def is release 1.4's routed DEF"
	$(if $(filter 1,$(START_READY)),,$(MAKE) --no-print-directory spare-floorplan-check)

metal-start-files:
	@mkdir -p $(METAL_DIR)/reports
	@for file in $(METAL_START_FILES); do \
	    cmp -s $(METAL_START_DIR)/$$file $(METAL_DIR)/$$file || cp -p $(METAL_START_DIR)/$$file $(METAL_DIR)/$$file; \
	done

# ============================================================================
# Stages
# ============================================================================

# The changed RTL is synthesized on the base's first-pass floorplan, as the
# base itself was. Its netlist is the reference of the equivalence proof.
metal_synth_inputs = $(METAL_RTL_LIST) $(METAL_RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) scripts/synth_timing.tcl \
                     $(METAL_START_DIR)/seed/1_floorplan.def
metal_synth_command = $(call eco_synth_command,$(METAL_RTL_LIST),$(METAL_SYNTH_DIR),$(METAL_START_DIR)/seed)

metal-synth: metal-start-check
	$(metal_folders)$(call stage,metal-synth,$(metal_synth_inputs),$(METAL_SYNTH_DIR)/ifu.v,$(metal_synth_command))

# The registers whose next state the changed RTL changes, found by
# simulating the base's netlist and the changed synthesis with shared random
# words, as the functional ECO of release 1.2 does. The hand patch must
# serve exactly these registers.
metal_cones_inputs  = $(METAL_SYNTH_DIR)/ifu.v $(METAL_START_DIR)/6_final.odb flow/settings.tcl \
                      scripts/eco_netlist.tcl scripts/eco_patch.py scripts/metal_cones.py $(METAL_PATCH)
metal_cones_command = NETLIST_INPUT=$(METAL_START_DIR)/6_final.odb NETLIST_OUTPUT=$(METAL_PATCH_DIR)/start.txt \
                          $(call metal_session,$(LAYOUT_COMMAND) scripts/eco_netlist.tcl) \
                      && NETLIST_INPUT=$(METAL_SYNTH_DIR)/ifu.v NETLIST_OUTPUT=$(METAL_PATCH_DIR)/changed.txt \
                          $(call metal_session,$(LAYOUT_COMMAND) scripts/eco_netlist.tcl) \
                      && python3 scripts/metal_cones.py --start $(METAL_PATCH_DIR)/start.txt \
                          --changed $(METAL_PATCH_DIR)/changed.txt --liberty $(ECO_LIBERTY) \
                          --patch $(METAL_PATCH) --report $(METAL_PATCH_DIR)/cones.rpt

metal-cones: metal-synth
	$(metal_folders)$(call stage,metal-cones,$(metal_cones_inputs),$(METAL_PATCH_DIR)/cones.rpt,$(metal_cones_command))

# The patch joins spares and rewires pins on the routed base, and takes
# every changed net's wires away for the router.
metal_patch_inputs = $(METAL_START_DIR)/6_final.odb $(METAL_PATCH) flow/settings.tcl flow/9_metal_patch.tcl

metal-patch: metal-cones
	$(metal_folders)$(call stage,metal-patch,$(metal_patch_inputs),$(METAL_DIR)/7_patch.odb $(METAL_DIR)/7_patch.def $(METAL_DIR)/7_patch.v $(METAL_PATCH_DIR)/changed_nets.txt $(METAL_PATCH_DIR)/flags.txt,METAL_START_DIR=$(METAL_START_DIR) METAL_PATCH=$(METAL_PATCH) $(call metal_session,$(call layout_stage,9_metal_patch)))

# The patched netlist must be proved equal to the changed RTL's synthesis
# before any wire is drawn.
metal-equiv: metal-patch
	$(metal_folders)$(call stage,metal-equiv,$(METAL_DIR)/7_patch.v $(METAL_SYNTH_DIR)/reference_scan.v $(EQUIVALENCE_JOB),$(METAL_STAMP_DIR)/metal-equiv,$(call synth_dir_equivalence,$(METAL_SYNTH_DIR),$(METAL_DIR)/7_patch.v,$(METAL_DIR)/equiv))

# Only the changed nets are routed, in a session that holds every other
# wire; their wiring is spliced into the patched DEF, which becomes the
# database of the change.
metal_route_inputs  = $(METAL_DIR)/7_patch.def $(METAL_PATCH_DIR)/changed_nets.txt $(METAL_PATCH_DIR)/flags.txt \
                      $(METAL_START_DIR)/6_final.def \
                      flow/settings.tcl flow/9_metal_route.tcl flow/9_metal_database.tcl scripts/def_splice.py
metal_route_command = $(call metal_session,$(call layout_stage,9_metal_route)) \
                      && python3 scripts/def_splice.py --patched $(METAL_DIR)/7_patch.def \
                          --routed $(METAL_DIR)/7_route_scratch.def --start $(METAL_START_DIR)/6_final.def \
                          --nets $(METAL_PATCH_DIR)/changed_nets.txt --output $(METAL_DIR)/7_metal.def \
                          --report $(METAL_PATCH_DIR)/wiring.rpt \
                      && $(call metal_session,$(call layout_stage,9_metal_database))

metal-route: metal-equiv
	$(metal_folders)$(call stage,metal-route,$(metal_route_inputs),$(METAL_DIR)/7_eco.odb,$(metal_route_command))

metal_finish_inputs = $(METAL_DIR)/7_eco.odb $(CONSTRAINTS) flow/settings.tcl $(LAYOUT_HOOKS) flow/6_finish.tcl \
                      flow/gds_merge.py
metal_views_inputs  = $(METAL_DIR)/6_final.odb $(METAL_DIR)/6_final.spef $(CONSTRAINTS) flow/settings.tcl \
                      $(LAYOUT_HOOKS) flow/6_views.tcl
metal_final_files   = $(addprefix $(METAL_DIR)/6_final.,odb def v gds spef)
metal_view_files    = $(METAL_VIEW_DIR)/ifu.lef $(METAL_VIEW_DIR)/ifu_func.sdc $(METAL_VIEW_DIR)/ifu_shift.sdc \
                      $(VIEW_CORNERS:%=$(METAL_VIEW_DIR)/ifu_%.lib)

metal-finish: metal-route metal-start-files
	$(metal_folders)$(call stage,metal-finish,$(metal_finish_inputs),$(metal_final_files),$(call metal_session,$(call layout_stage,6_finish)))

metal-views: metal-finish
	$(metal_folders)$(call stage,metal-views,$(metal_views_inputs),$(metal_view_files),$(foreach corner,$(VIEW_CORNERS),$(call metal_session,$(call view_session,$(corner),func)) &&) SDC=$(SHIFT_SDC) $(call metal_session,$(call view_session,SS,shift)))

metal: metal-views

# ============================================================================
# Placement status and dont_touch
# ============================================================================

# Every cell keeps the base's placement status and dont_touch, and every net
# the base's dont_touch, though the change's database is read from a DEF.
.PHONY: check-held-flags
HELD_START_DATABASE  ?= $(METAL_START_DIR)/6_final.odb
HELD_CHANGE_DATABASE ?= $(METAL_DIR)/6_final.odb
HELD_CHECK_DIR       ?= $(METAL_CHECK_DIR)/held_flags

check-held-flags:
	mkdir -p $(HELD_CHECK_DIR)
	HELD_DATABASE=$(HELD_START_DATABASE) HELD_OUTPUT=$(HELD_CHECK_DIR)/base.txt \
	    $(LAYOUT_COMMAND) scripts/held_flags.tcl > $(HELD_CHECK_DIR)/base.log 2>&1
	HELD_DATABASE=$(HELD_CHANGE_DATABASE) HELD_OUTPUT=$(HELD_CHECK_DIR)/change.txt \
	    $(LAYOUT_COMMAND) scripts/held_flags.tcl > $(HELD_CHECK_DIR)/change.log 2>&1
	@if diff $(HELD_CHECK_DIR)/base.txt $(HELD_CHECK_DIR)/change.txt \
	        > $(HELD_CHECK_DIR)/differences.txt; then \
	    echo "CHECK held_flags PASS 0 0"; \
	else \
	    head -5 $(HELD_CHECK_DIR)/differences.txt; \
	    echo "CHECK held_flags FAIL $$(grep -c '^[<>]' $(HELD_CHECK_DIR)/differences.txt) 0"; \
	    exit 1; \
	fi
