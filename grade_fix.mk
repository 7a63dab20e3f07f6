# ============================================================================
# grade_fix.mk
# Functional ECO of release 1.9 on the grade's ECO
# ============================================================================

.PHONY: grade-fix grade-fix-start-check grade-fix-start-files grade-fix-synth grade-fix-cones grade-fix-patch \
        grade-fix-layout grade-fix-equiv grade-fix-route grade-fix-finish grade-fix-views grade-fix-bench-check grade-fix-checks \
        grade-fix-signoff

GRADE_FIX_DIR         := build/ifu_950_fix
GRADE_FIX_START_DIR   := $(GRADE_ECO_DIR)
GRADE_FIX_RTL_LIST    := fix/files.f
GRADE_FIX_RTL_FILES    = $(shell sed -e 's|//.*||' $(GRADE_FIX_RTL_LIST) | grep -v '^[[:space:]]*[-+]' || true)
GRADE_FIX_DESIGN      := fix/design_950.json
GRADE_FIX_SYNTH_DIR   := $(GRADE_FIX_DIR)/synth
GRADE_FIX_PATCH_DIR   := $(GRADE_FIX_DIR)/patch
GRADE_FIX_PATCH       := flow/grade_fix_patch.tcl
GRADE_FIX_VIEW_DIR    := $(GRADE_FIX_DIR)/views
GRADE_FIX_CHECK_DIR   := build/checks-950-fix

# Release 1.6's routed DEF of the grade's ECO
GRADE_ECO_DEF_SHA256 := 0946ac2aa0329ef31703cdcee9157f56490a803859fde2607c5941757497718d

# The registers whose next state release 1.9's RTL changes, and those that
# only it has, which the patch builds from new flops
GRADE_FIX_REGISTERS     := 'u_ahb_registers.bus_error$$_DFFE_PP_' 'u_ahb_registers.bus_ready$$_DFFE_PP_' \
                           'u_ahb_registers.read_source\[0\]$$_DFFE_PP_' 'u_ahb_registers.read_source\[1\]$$_DFFE_PP_' \
                           'u_ahb_registers.read_source\[2\]$$_DFFE_PP_' 'u_ahb_registers.write_flush$$_DFFE_PP_' \
                           'u_instruction_queue.count\[0\]$$_DFFE_PP_' 'u_instruction_queue.count\[1\]$$_DFFE_PP_' \
                           'u_instruction_queue.count\[2\]$$_DFFE_PP_' 'u_instruction_queue.decode_valid$$_DFFE_PP_' \
                           'u_instruction_queue.tail\[0\]$$_DFFE_PP_' 'u_instruction_queue.tail\[1\]$$_DFFE_PP_' \
                           'u_next_select.restart_pending$$_DFF_P_'
GRADE_FIX_NEW_REGISTERS := 'u_next_select.saved_found$$_DFF_P_' 'u_next_select.f1_found_mark$$_DFF_P_' \
                           'u_address_check.f2_found_mark$$_DFF_P_' 'u_address_check.f3_found_mark$$_DFF_P_' \
                           'u_address_check.f4_found_mark$$_DFF_P_' 'u_ahb_registers.counter_dropped$$_DFFE_PP_'

GRADE_FIX_STAMP_DIR := $(GRADE_FIX_DIR)/stamps
GRADE_FIX_LOG_DIR   := $(GRADE_FIX_DIR)/logs
grade_fix_folders    = $(shell mkdir -p $(GRADE_FIX_STAMP_DIR) $(GRADE_FIX_LOG_DIR) $(GRADE_FIX_PATCH_DIR))

GRADE_FIX_STAGES := grade-fix-synth grade-fix-cones grade-fix-patch grade-fix-layout grade-fix-equiv \
                    grade-fix-route grade-fix-finish grade-fix-views
$(GRADE_FIX_STAGES): private STAMP_DIR = $(GRADE_FIX_STAMP_DIR)
$(GRADE_FIX_STAGES): private LOG_DIR = $(GRADE_FIX_LOG_DIR)
$(GRADE_FIX_STAGES): IFU_GRADE = $(GRADE_NAME)

grade_fix_session = BUILD_DIR=$(GRADE_FIX_DIR) $(1)

# ============================================================================
# Start
# ============================================================================

# The ECO is made on release 1.6's ECO alone, which its routed DEF
# identifies. With START_READY=1 the start is taken as built.
grade-fix-start-check:
	$(if $(filter 1,$(START_READY)),,$(MAKE) --no-print-directory grade-eco)
	@test -f $(GRADE_FIX_START_DIR)/6_final.def \
	    || { echo "grade-fix-start-check: $(GRADE_FIX_START_DIR)/6_final.def is missing"; exit 1; }
	@sum=$$(sha256sum $(GRADE_FIX_START_DIR)/6_final.def | cut -d' ' -f1); \
	if [ "$$sum" != "$(GRADE_ECO_DEF_SHA256)" ]; then \
	    echo "grade-fix-start-check: $(GRADE_FIX_START_DIR)/6_final.def is not release 1.6's routed DEF (sha256 $$sum)"; \
	    exit 1; \
	fi; \
	echo "grade-fix-start-check: $(GRADE_FIX_START_DIR)/6_final.def is release 1.6's routed DEF"

grade-fix-start-files:
	@mkdir -p $(GRADE_FIX_DIR)
	@for file in $(GRADE_ECO_START_FILES); do \
	    cmp -s $(GRADE_FIX_START_DIR)/$$file $(GRADE_FIX_DIR)/$$file \
	    || cp -p $(GRADE_FIX_START_DIR)/$$file $(GRADE_FIX_DIR)/$$file; \
	done

# ============================================================================
# Stages
# ============================================================================

grade_fix_synth_inputs  = $(GRADE_FIX_RTL_LIST) $(GRADE_FIX_RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) \
                          scripts/synth_timing.tcl $(GRADE_DIR)/seed/1_floorplan.def
grade_fix_synth_command = $(call eco_synth_command,$(GRADE_FIX_RTL_LIST),$(GRADE_FIX_SYNTH_DIR),$(GRADE_DIR)/seed)

grade-fix-synth: grade-fix-start-check
	$(grade_fix_folders)$(call stage,grade-fix-synth,$(grade_fix_synth_inputs),$(GRADE_FIX_SYNTH_DIR)/ifu.v,$(grade_fix_synth_command))

# The registers whose next state changes, found by simulating release 1.6's
# netlist and the changed synthesis with shared random words, must be exactly
# those of the two faults, and the registers that only the change has exactly
# its six new ones. The words of seed 1 show no change at decode_valid and
# count[2], whose new term holds only under a rarer combination of inputs,
# and those of seed 2 show all thirteen.
grade_fix_cones_inputs  = $(GRADE_FIX_SYNTH_DIR)/ifu.v $(GRADE_FIX_START_DIR)/6_final.odb flow/settings.tcl \
                          scripts/eco_netlist.tcl scripts/eco_patch.py scripts/metal_cones.py
grade_fix_cones_command = NETLIST_INPUT=$(GRADE_FIX_START_DIR)/6_final.odb NETLIST_OUTPUT=$(GRADE_FIX_PATCH_DIR)/start.txt \
                              $(call grade_fix_session,$(LAYOUT_COMMAND) scripts/eco_netlist.tcl) \
                          && NETLIST_INPUT=$(GRADE_FIX_SYNTH_DIR)/ifu.v NETLIST_OUTPUT=$(GRADE_FIX_PATCH_DIR)/changed.txt \
                              $(call grade_fix_session,$(LAYOUT_COMMAND) scripts/eco_netlist.tcl) \
                          && python3 scripts/metal_cones.py --start $(GRADE_FIX_PATCH_DIR)/start.txt \
                              --changed $(GRADE_FIX_PATCH_DIR)/changed.txt --liberty $(ECO_LIBERTY) \
                              --registers $(GRADE_FIX_REGISTERS) --new-registers $(GRADE_FIX_NEW_REGISTERS) \
                              --seed 2 --report $(GRADE_FIX_PATCH_DIR)/cones.rpt

grade-fix-cones: grade-fix-synth
	$(grade_fix_folders)$(call stage,grade-fix-cones,$(grade_fix_cones_inputs),$(GRADE_FIX_PATCH_DIR)/cones.rpt,$(grade_fix_cones_command))

# The hand patch, simulated with shared random words, must match the changed
# synthesis at every endpoint, its new flops named as its registers.
grade_fix_patch_inputs  = $(GRADE_FIX_PATCH_DIR)/start.txt $(GRADE_FIX_PATCH_DIR)/changed.txt $(GRADE_FIX_PATCH_DIR)/cones.rpt \
                          $(GRADE_FIX_PATCH) scripts/patch_dump.tcl scripts/hand_patch.py scripts/eco_patch.py
grade_fix_patch_command = tclsh scripts/patch_dump.tcl $(GRADE_FIX_PATCH) > $(GRADE_FIX_PATCH_DIR)/edits.txt \
                          && python3 scripts/hand_patch.py --start $(GRADE_FIX_PATCH_DIR)/start.txt \
                              --changed $(GRADE_FIX_PATCH_DIR)/changed.txt --liberty $(ECO_LIBERTY) \
                              --edits $(GRADE_FIX_PATCH_DIR)/edits.txt --report $(GRADE_FIX_PATCH_DIR)/patch.rpt

grade-fix-patch: grade-fix-cones
	$(grade_fix_folders)$(call stage,grade-fix-patch,$(grade_fix_patch_inputs),$(GRADE_FIX_PATCH_DIR)/patch.rpt,$(grade_fix_patch_command))

# The patch is applied as release 1.6's was: every start cell held, new cells
# placed in gaps, new flops on their reference's clock net and in its scan
# chains, repair on the changed nets alone, and no wire drawn. The gaps by the
# changed logic lie under held M2 wires, which shorted the new scan flops'
# M2 pins and hemmed in their neighbours' pins, so ECO_CLEAR_WIRES=1 moves
# every new cell off them.
grade_fix_layout_inputs  = $(GRADE_FIX_PATCH) $(GRADE_FIX_PATCH_DIR)/patch.rpt $(GRADE_FIX_START_DIR)/6_final.odb \
                           $(GRADE_FIX_START_DIR)/6_final.spef $(GRADE_FIX_START_DIR)/reports/scan_chains.txt $(CONSTRAINTS) \
                           flow/settings.tcl flow/scan.tcl $(LAYOUT_HOOKS) tools/eco_hooks.tcl flow/8_eco_patch.tcl
grade_fix_layout_command = ECO_START_DIR=$(GRADE_FIX_START_DIR) ECO_PATCH=$(GRADE_FIX_PATCH) ECO_HOLD_START=1 ECO_CLEAR_WIRES=1 \
                           ECO_SIGNAL_LAYERS=$(GRADE_ECO_SIGNAL_LAYERS) ECO_ROUTE=held \
                           $(call grade_fix_session,$(call layout_stage,8_eco_patch))
grade_fix_patched_files  = $(addprefix $(GRADE_FIX_DIR)/7_patch.,odb def v) $(GRADE_FIX_DIR)/reports/scan_chains.txt \
                           $(GRADE_FIX_PATCH_DIR)/changed_nets.txt $(GRADE_FIX_PATCH_DIR)/flags.txt

grade-fix-layout: grade-fix-patch grade-fix-start-files
	$(grade_fix_folders)$(call stage,grade-fix-layout,$(grade_fix_layout_inputs),$(grade_fix_patched_files),$(grade_fix_layout_command))

# The patched netlist must be proved equal to the changed RTL's synthesis
# before any wire is drawn.
grade-fix-equiv: grade-fix-layout
	$(grade_fix_folders)$(call stage,grade-fix-equiv,$(GRADE_FIX_DIR)/7_patch.v $(GRADE_FIX_SYNTH_DIR)/reference_scan.v $(EQUIVALENCE_JOB),$(GRADE_FIX_STAMP_DIR)/grade-fix-equiv,$(call synth_dir_equivalence,$(GRADE_FIX_SYNTH_DIR),$(GRADE_FIX_DIR)/7_patch.v,$(GRADE_FIX_DIR)/equiv))

# The changed nets, the new flops' clock leaves among them, are routed in a
# session that holds every other wire, and spliced into the patched DEF.
grade_fix_route_inputs  = $(GRADE_FIX_DIR)/7_patch.def $(GRADE_FIX_PATCH_DIR)/changed_nets.txt \
                          $(GRADE_FIX_PATCH_DIR)/flags.txt $(GRADE_FIX_START_DIR)/6_final.def \
                          flow/settings.tcl flow/9_metal_route.tcl flow/9_metal_database.tcl scripts/def_splice.py
grade_fix_route_command = ECO_SIGNAL_LAYERS=$(GRADE_ECO_SIGNAL_LAYERS) $(call grade_fix_session,$(call layout_stage,9_metal_route)) \
                          && python3 scripts/def_splice.py --patched $(GRADE_FIX_DIR)/7_patch.def \
                              --routed $(GRADE_FIX_DIR)/7_route_scratch.def --start $(GRADE_FIX_START_DIR)/6_final.def \
                              --nets $(GRADE_FIX_PATCH_DIR)/changed_nets.txt --output $(GRADE_FIX_DIR)/7_metal.def \
                              --report $(GRADE_FIX_PATCH_DIR)/wiring.rpt --layers $(GRADE_ECO_WIRING_LAYERS) \
                          && $(call grade_fix_session,$(call layout_stage,9_metal_database))

grade-fix-route: grade-fix-equiv
	$(grade_fix_folders)$(call stage,grade-fix-route,$(grade_fix_route_inputs),$(GRADE_FIX_DIR)/7_eco.odb,$(grade_fix_route_command))

grade_fix_finish_inputs = $(GRADE_FIX_DIR)/7_eco.odb $(CONSTRAINTS) flow/settings.tcl $(LAYOUT_HOOKS) flow/6_finish.tcl \
                          flow/gds_merge.py
grade_fix_views_inputs  = $(GRADE_FIX_DIR)/6_final.odb $(GRADE_FIX_DIR)/6_final.spef $(CONSTRAINTS) flow/settings.tcl \
                          $(LAYOUT_HOOKS) flow/6_views.tcl
grade_fix_final_files   = $(addprefix $(GRADE_FIX_DIR)/6_final.,odb def v gds spef)
grade_fix_view_files    = $(GRADE_FIX_VIEW_DIR)/ifu.lef $(GRADE_FIX_VIEW_DIR)/ifu_func.sdc $(GRADE_FIX_VIEW_DIR)/ifu_shift.sdc \
                          $(VIEW_CORNERS:%=$(GRADE_FIX_VIEW_DIR)/ifu_%.lib)

grade-fix-finish: grade-fix-route
	$(grade_fix_folders)$(call stage,grade-fix-finish,$(grade_fix_finish_inputs),$(grade_fix_final_files),$(call grade_fix_session,$(call layout_stage,6_finish)))

grade-fix-views: grade-fix-finish
	$(grade_fix_folders)$(call stage,grade-fix-views,$(grade_fix_views_inputs),$(grade_fix_view_files),$(foreach corner,$(VIEW_CORNERS),$(call grade_fix_session,$(call view_session,$(corner),func)) &&) SDC=$(SHIFT_SDC) $(call grade_fix_session,$(call view_session,SS,shift)))

grade-fix: grade-fix-views

# ============================================================================
# Checks and sign-off
# ============================================================================

# The frozen exceptions are the flops that this patch adds and the start
# cells that it or release 1.6's patch removes.
GRADE_FIX_EXCEPT_REPORTS := $(GRADE_FIX_START_DIR)/patch/patch.rpt $(GRADE_FIX_PATCH_DIR)/patch.rpt

# The bench on release 1.9's RTL at the grade's period. Its faults, mutants
# and coverage run in the ECO's sign-off, and on the same RTL at 850 MHz in
# make metal-fix-bench-check.
grade-fix-bench-check:
	signoff run $(GRADE_ECO_SIGNOFF) --only lock,design,bench --out build/signoff/bench_950_eco

# The own checks of the block on the changed layout, with release 1.9's RTL,
# the grade's run list and workload period and utilization held to the
# released core; the scan shift runs through the chains that the new flops
# joined. The cells are classed with the grade as start, so that release
# 1.6's cells and these count as the ECO's. The directed tests and the
# counter read check run on the routed netlist, and dont_touch and placement
# status of the database read from the spliced DEF are compared with the
# patched database. Every check runs, and the target fails at the end if any
# failed.
GRADE_FIX_DIRECTED_DIR := build/directed_950_fix

grade-fix-checks:
	status=0; \
	python3 scripts/eco_except.py --report $(GRADE_FIX_EXCEPT_REPORTS) --config $(GRADE_ECO_SIGNOFF) || status=1; \
	$(GRADE_MAKE) checks BUILD_DIR=$(GRADE_FIX_DIR) CHECK_DIR=$(GRADE_FIX_CHECK_DIR) \
	    SIGNOFF_SPEF=$(GRADE_ECO_SIGNOFF_DIR)/parasitics/SS.spef \
	    BENCH_RTL_LIST=$(GRADE_FIX_RTL_LIST) BENCH_DESIGN=$(GRADE_FIX_DESIGN) XCHECK_RTL_LIST=$(GRADE_FIX_RTL_LIST) \
	    WORKLOAD_PERIOD=$(GRADE_PERIOD_NS) UTILIZATION_CORE_SIDE=$(GRADE_CORE_SIDE) || status=1; \
	$(GRADE_MAKE) check-cells BUILD_DIR=$(GRADE_FIX_DIR) CHECK_DIR=$(GRADE_FIX_CHECK_DIR) \
	    CELL_DATABASE=$(GRADE_FIX_DIR)/6_final.odb CELL_NETLIST=$(GRADE_DIR)/synth/ifu.v \
	    "STAGE_DATABASES=$(addprefix $(GRADE_DIR)/,3_place.odb 4_cts.odb 5_route.odb 7_eco.odb)" \
	    CELL_START_DATABASE=$(GRADE_DIR)/6_final.odb || status=1; \
	$(MAKE) directed-netlist-check DIRECTED_NETLIST=$(GRADE_FIX_DIR)/6_final.v DIRECTED_DESIGN=$(GRADE_FIX_DESIGN) \
	    CHECK_DIR=$(GRADE_FIX_CHECK_DIR) DIRECTED_DIR=$(GRADE_FIX_DIRECTED_DIR) || status=1; \
	$(MAKE) check-counter-reset-netlist COUNTER_RESET_NETLIST=$(GRADE_FIX_DIR)/6_final.v \
	    CHECK_DIR=$(GRADE_FIX_CHECK_DIR) DIRECTED_DIR=$(GRADE_FIX_DIRECTED_DIR) || status=1; \
	$(MAKE) check-held-flags HELD_START_DATABASE=$(GRADE_FIX_DIR)/7_patch.odb \
	    HELD_CHANGE_DATABASE=$(GRADE_FIX_DIR)/6_final.odb HELD_CHECK_DIR=$(GRADE_FIX_CHECK_DIR)/held_flags || status=1; \
	exit $$status

# The frozen check compares the change with the grade's released routed DEF,
# as release 1.6's did, which grade-eco-start-check holds to its checksum.
grade-fix-signoff: grade-fix-views
	rm -f $(GRADE_ECO_SIGNOFF_DIR).failed
	$(SIGNOFF_RUN) $(GRADE_ECO_SIGNOFF) -D build=$(GRADE_FIX_DIR) -D start=$(GRADE_DIR) \
	    --out $(GRADE_ECO_SIGNOFF_DIR) $(SIGNOFF_ARGS) || touch $(GRADE_ECO_SIGNOFF_DIR).failed
	$(MAKE) grade-fix-checks
	test ! -e $(GRADE_ECO_SIGNOFF_DIR).failed
