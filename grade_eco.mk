# ============================================================================
# grade_eco.mk
# Functional ECO on the routed 950 MHz grade
# ============================================================================

.PHONY: grade-eco grade-eco-start-check grade-eco-start-files grade-eco-synth grade-eco-cones grade-eco-patch \
        grade-eco-layout grade-eco-equiv grade-eco-route grade-eco-finish grade-eco-views

GRADE_ECO_DIR         := build/ifu_950_eco
GRADE_ECO_START_DIR   := $(GRADE_DIR)
GRADE_ECO_RTL_LIST    := $(METAL_RTL_LIST)
GRADE_ECO_DESIGN      := metal/design_950.json
GRADE_ECO_SYNTH_DIR   := $(GRADE_ECO_DIR)/synth
GRADE_ECO_PATCH_DIR   := $(GRADE_ECO_DIR)/patch
GRADE_ECO_PATCH       := flow/grade_patch.tcl
GRADE_ECO_VIEW_DIR    := $(GRADE_ECO_DIR)/views
GRADE_ECO_SIGNOFF     := signoff/ifu_950_eco.toml
GRADE_ECO_SIGNOFF_DIR := build/signoff/ifu_950_eco

# Release 1.3's routed DEF of the grade
GRADE_DEF_SHA256 := cabffebe5a84e4e00fe7da9fb41e692d57901194447c16a67fad210df27ca8bf

# The registers whose next state release 1.5's RTL changes
GRADE_ECO_REGISTERS := 'u_next_select.refill_owed$$_DFFE_PP_' 'u_icache.owed_ok$$_DFF_P_'

# The changed nets take the block's signal layers. Every clock wire is held
# while they are routed, so none can move.
GRADE_ECO_SIGNAL_LAYERS := M2-M7

# Layers that the spliced wiring may hold: the signal layers, and M1 for the
# landing pads of the pins' vias
GRADE_ECO_WIRING_LAYERS := M1-M7

GRADE_ECO_STAMP_DIR := $(GRADE_ECO_DIR)/stamps
GRADE_ECO_LOG_DIR   := $(GRADE_ECO_DIR)/logs
grade_eco_folders    = $(shell mkdir -p $(GRADE_ECO_STAMP_DIR) $(GRADE_ECO_LOG_DIR) $(GRADE_ECO_PATCH_DIR))

GRADE_ECO_STAGES := grade-eco-synth grade-eco-cones grade-eco-patch grade-eco-layout grade-eco-equiv \
                    grade-eco-route grade-eco-finish grade-eco-views
$(GRADE_ECO_STAGES): private STAMP_DIR = $(GRADE_ECO_STAMP_DIR)
$(GRADE_ECO_STAGES): private LOG_DIR = $(GRADE_ECO_LOG_DIR)

# The grade's constraints and settings hold in every stage.
$(GRADE_ECO_STAGES): IFU_GRADE = $(GRADE_NAME)

# $(call grade_eco_session,COMMAND): a layout session on the ECO's folder
grade_eco_session = BUILD_DIR=$(GRADE_ECO_DIR) $(1)

GRADE_ECO_START_FILES := 1_floorplan.odb 2_pdn.sources.toml 2_pdn.VDD.vsrc 2_pdn.VSS.vsrc

# ============================================================================
# Start
# ============================================================================

# The ECO is made on release 1.3's grade alone, which its routed DEF
# identifies. With START_READY=1 the grade is taken as built. A rebuilt grade
# also has its placement held to the floorplan targets here, because the test
# command does not place it.
grade-eco-start-check:
	$(if $(filter 1,$(START_READY)),,$(GRADE_MAKE) views)
	@test -f $(GRADE_ECO_START_DIR)/6_final.def \
	    || { echo "grade-eco-start-check: $(GRADE_ECO_START_DIR)/6_final.def is missing"; exit 1; }
	@sum=$$(sha256sum $(GRADE_ECO_START_DIR)/6_final.def | cut -d' ' -f1); \
	if [ "$$sum" != "$(GRADE_DEF_SHA256)" ]; then \
	    echo "grade-eco-start-check: $(GRADE_ECO_START_DIR)/6_final.def is not release 1.3's routed DEF (sha256 $$sum)"; \
	    exit 1; \
	fi; \
	echo "grade-eco-start-check: $(GRADE_ECO_START_DIR)/6_final.def is release 1.3's routed DEF"
	$(if $(filter 1,$(START_READY)),,$(MAKE) --no-print-directory grade-floorplan-check)

grade-eco-start-files:
	@mkdir -p $(GRADE_ECO_DIR)
	@for file in $(GRADE_ECO_START_FILES); do \
	    cmp -s $(GRADE_ECO_START_DIR)/$$file $(GRADE_ECO_DIR)/$$file \
	    || cp -p $(GRADE_ECO_START_DIR)/$$file $(GRADE_ECO_DIR)/$$file; \
	done

# ============================================================================
# Stages
# ============================================================================

# Release 1.5's RTL is synthesized with the grade's constraints on the
# grade's first-pass floorplan, as the grade itself was. Its netlist is the
# reference of both equivalence proofs.
grade_eco_synth_inputs  = $(GRADE_ECO_RTL_LIST) $(METAL_RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) \
                          scripts/synth_timing.tcl $(GRADE_ECO_START_DIR)/seed/1_floorplan.def
grade_eco_synth_command = $(call eco_synth_command,$(GRADE_ECO_RTL_LIST),$(GRADE_ECO_SYNTH_DIR),$(GRADE_ECO_START_DIR)/seed)

grade-eco-synth: grade-eco-start-check
	$(grade_eco_folders)$(call stage,grade-eco-synth,$(grade_eco_synth_inputs),$(GRADE_ECO_SYNTH_DIR)/ifu.v,$(grade_eco_synth_command))

# The registers whose next state changes, found by simulating the grade's
# netlist and the changed synthesis with shared random words, must be
# exactly those of the two faults.
grade_eco_cones_inputs  = $(GRADE_ECO_SYNTH_DIR)/ifu.v $(GRADE_ECO_START_DIR)/6_final.odb flow/settings.tcl \
                          scripts/eco_netlist.tcl scripts/eco_patch.py scripts/metal_cones.py
grade_eco_cones_command = NETLIST_INPUT=$(GRADE_ECO_START_DIR)/6_final.odb NETLIST_OUTPUT=$(GRADE_ECO_PATCH_DIR)/start.txt \
                              $(call grade_eco_session,$(LAYOUT_COMMAND) scripts/eco_netlist.tcl) \
                          && NETLIST_INPUT=$(GRADE_ECO_SYNTH_DIR)/ifu.v NETLIST_OUTPUT=$(GRADE_ECO_PATCH_DIR)/changed.txt \
                              $(call grade_eco_session,$(LAYOUT_COMMAND) scripts/eco_netlist.tcl) \
                          && python3 scripts/metal_cones.py --start $(GRADE_ECO_PATCH_DIR)/start.txt \
                              --changed $(GRADE_ECO_PATCH_DIR)/changed.txt --liberty $(ECO_LIBERTY) \
                              --registers $(GRADE_ECO_REGISTERS) --report $(GRADE_ECO_PATCH_DIR)/cones.rpt

grade-eco-cones: grade-eco-synth
	$(grade_eco_folders)$(call stage,grade-eco-cones,$(grade_eco_cones_inputs),$(GRADE_ECO_PATCH_DIR)/cones.rpt,$(grade_eco_cones_command))

# The patch is written by hand in the grade's own cells and nets. Simulated
# with shared random words, the patched netlist must match the changed
# synthesis at every endpoint, and every start cell that it leaves without a
# load must be among those that it removes.
grade_eco_patch_inputs  = $(GRADE_ECO_PATCH_DIR)/start.txt $(GRADE_ECO_PATCH_DIR)/changed.txt $(GRADE_ECO_PATCH_DIR)/cones.rpt \
                          $(GRADE_ECO_PATCH) scripts/patch_dump.tcl scripts/hand_patch.py scripts/eco_patch.py
grade_eco_patch_command = tclsh scripts/patch_dump.tcl $(GRADE_ECO_PATCH) > $(GRADE_ECO_PATCH_DIR)/edits.txt \
                          && python3 scripts/hand_patch.py --start $(GRADE_ECO_PATCH_DIR)/start.txt \
                              --changed $(GRADE_ECO_PATCH_DIR)/changed.txt --liberty $(ECO_LIBERTY) \
                              --edits $(GRADE_ECO_PATCH_DIR)/edits.txt --report $(GRADE_ECO_PATCH_DIR)/patch.rpt

grade-eco-patch: grade-eco-cones
	$(grade_eco_folders)$(call stage,grade-eco-patch,$(grade_eco_patch_inputs),$(GRADE_ECO_PATCH_DIR)/patch.rpt,$(grade_eco_patch_command))

# The patch is applied with every start cell held, its new cells placed in
# gaps and repaired on the changed nets alone; the changed nets lose their
# wires, and the stage stops before routing.
grade_eco_layout_inputs  = $(GRADE_ECO_PATCH) $(GRADE_ECO_PATCH_DIR)/patch.rpt $(GRADE_ECO_START_DIR)/6_final.odb $(GRADE_ECO_START_DIR)/6_final.spef \
                           $(GRADE_ECO_START_DIR)/reports/scan_chains.txt $(CONSTRAINTS) flow/settings.tcl flow/scan.tcl \
                           $(LAYOUT_HOOKS) tools/eco_hooks.tcl flow/8_eco_patch.tcl
grade_eco_layout_command = ECO_START_DIR=$(GRADE_ECO_START_DIR) ECO_PATCH=$(GRADE_ECO_PATCH) ECO_HOLD_START=1 \
                           ECO_SIGNAL_LAYERS=$(GRADE_ECO_SIGNAL_LAYERS) ECO_ROUTE=held \
                           $(call grade_eco_session,$(call layout_stage,8_eco_patch))
grade_eco_patched_files  = $(addprefix $(GRADE_ECO_DIR)/7_patch.,odb def v) $(GRADE_ECO_DIR)/reports/scan_chains.txt \
                           $(GRADE_ECO_PATCH_DIR)/changed_nets.txt $(GRADE_ECO_PATCH_DIR)/flags.txt

grade-eco-layout: grade-eco-patch grade-eco-start-files
	$(grade_eco_folders)$(call stage,grade-eco-layout,$(grade_eco_layout_inputs),$(grade_eco_patched_files),$(grade_eco_layout_command))

# The patched netlist must be proved equal to the changed RTL's synthesis
# before any wire is drawn.
grade-eco-equiv: grade-eco-layout
	$(grade_eco_folders)$(call stage,grade-eco-equiv,$(GRADE_ECO_DIR)/7_patch.v $(GRADE_ECO_SYNTH_DIR)/reference_scan.v $(EQUIVALENCE_JOB),$(GRADE_ECO_STAMP_DIR)/grade-eco-equiv,$(call synth_dir_equivalence,$(GRADE_ECO_SYNTH_DIR),$(GRADE_ECO_DIR)/7_patch.v,$(GRADE_ECO_DIR)/equiv))

# Only the changed nets are routed, in a session that
# holds every other wire; their wiring is spliced into the patched DEF, which
# becomes the ECO's database.
grade_eco_route_inputs  = $(GRADE_ECO_DIR)/7_patch.def $(GRADE_ECO_PATCH_DIR)/changed_nets.txt \
                          $(GRADE_ECO_PATCH_DIR)/flags.txt $(GRADE_ECO_START_DIR)/6_final.def \
                          flow/settings.tcl flow/9_metal_route.tcl flow/9_metal_database.tcl scripts/def_splice.py
grade_eco_route_command = ECO_SIGNAL_LAYERS=$(GRADE_ECO_SIGNAL_LAYERS) $(call grade_eco_session,$(call layout_stage,9_metal_route)) \
                          && python3 scripts/def_splice.py --patched $(GRADE_ECO_DIR)/7_patch.def \
                              --routed $(GRADE_ECO_DIR)/7_route_scratch.def --start $(GRADE_ECO_START_DIR)/6_final.def \
                              --nets $(GRADE_ECO_PATCH_DIR)/changed_nets.txt --output $(GRADE_ECO_DIR)/7_metal.def \
                              --report $(GRADE_ECO_PATCH_DIR)/wiring.rpt --layers $(GRADE_ECO_WIRING_LAYERS) \
                          && $(call grade_eco_session,$(call layout_stage,9_metal_database))

grade-eco-route: grade-eco-equiv
	$(grade_eco_folders)$(call stage,grade-eco-route,$(grade_eco_route_inputs),$(GRADE_ECO_DIR)/7_eco.odb,$(grade_eco_route_command))

grade_eco_finish_inputs = $(GRADE_ECO_DIR)/7_eco.odb $(CONSTRAINTS) flow/settings.tcl $(LAYOUT_HOOKS) flow/6_finish.tcl \
                          flow/gds_merge.py
grade_eco_views_inputs  = $(GRADE_ECO_DIR)/6_final.odb $(GRADE_ECO_DIR)/6_final.spef $(CONSTRAINTS) flow/settings.tcl \
                          $(LAYOUT_HOOKS) flow/6_views.tcl
grade_eco_final_files   = $(addprefix $(GRADE_ECO_DIR)/6_final.,odb def v gds spef)
grade_eco_view_files    = $(GRADE_ECO_VIEW_DIR)/ifu.lef $(GRADE_ECO_VIEW_DIR)/ifu_func.sdc $(GRADE_ECO_VIEW_DIR)/ifu_shift.sdc \
                          $(VIEW_CORNERS:%=$(GRADE_ECO_VIEW_DIR)/ifu_%.lib)

grade-eco-finish: grade-eco-route
	$(grade_eco_folders)$(call stage,grade-eco-finish,$(grade_eco_finish_inputs),$(grade_eco_final_files),$(call grade_eco_session,$(call layout_stage,6_finish)))

grade-eco-views: grade-eco-finish
	$(grade_eco_folders)$(call stage,grade-eco-views,$(grade_eco_views_inputs),$(grade_eco_view_files),$(foreach corner,$(VIEW_CORNERS),$(call grade_eco_session,$(call view_session,$(corner),func)) &&) SDC=$(SHIFT_SDC) $(call grade_eco_session,$(call view_session,SS,shift)))

grade-eco: grade-eco-views
