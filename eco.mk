# ============================================================================
# eco.mk
# Functional ECO layout on the released fetch unit
# ============================================================================

.PHONY: eco-start-check eco-start-files eco-synth eco-patch eco-layout eco-equiv eco-finish eco-views eco-except eco-checks eco-signoff

ECO_DIR       ?= build/ifu_eco
ECO_START_DIR ?= $(BUILD_DIR)
ECO_START_DEF ?= $(ECO_START_DIR)/6_final.def
ECO_PATCH     ?= $(ECO_DIR)/patch/patch.tcl

# Release 1.1's routed DEF
RELEASE_DEF_SHA256 := f269262be5012e462f91d15de3b6a711586929d2a5954c7d5793c9df28764e21

ECO_STAMP_DIR := $(ECO_DIR)/stamps
ECO_LOG_DIR   := $(ECO_DIR)/logs
ECO_VIEW_DIR  := $(ECO_DIR)/views

# The stage macro keeps its stamps and logs in the ECO folder. It writes its
# command file while the recipe is expanded, so the folders are made then.
eco_folders = $(shell mkdir -p $(ECO_STAMP_DIR) $(ECO_LOG_DIR))

eco-synth eco-patch eco-layout eco-equiv eco-finish eco-views: private STAMP_DIR = $(ECO_STAMP_DIR)
eco-synth eco-patch eco-layout eco-equiv eco-finish eco-views: private LOG_DIR = $(ECO_LOG_DIR)

# Changed RTL: whole files in eco/ that take the place of their rtl/ copies
ECO_RTL_LIST  := eco/files.f
ECO_RTL_FILES  = $(shell sed -e 's|//.*||' $(ECO_RTL_LIST) | grep -v '^[[:space:]]*[-+]' || true)
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_PATCH_DIR := $(ECO_DIR)/patch

# Slow-corner Liberty of every cell that the netlists use, for the cells'
# functions
ECO_LIBERTY = $(sort $(foreach vt,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)))

# Files of the start that the ECO leaves as they are, for the checks and
# the hand-off. The scan report is written by the ECO itself.
ECO_START_FILES := 1_floorplan.odb 2_pdn.sources.toml 2_pdn.VDD.vsrc 2_pdn.VSS.vsrc

eco_synth_inputs  = $(ECO_RTL_LIST) $(ECO_RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) scripts/synth_timing.tcl \
                    $(SEED_DIR)/1_floorplan.def
eco_patch_inputs  = $(ECO_SYNTH_DIR)/ifu.v $(ECO_START_DIR)/6_final.odb flow/settings.tcl \
                    scripts/eco_netlist.tcl scripts/eco_patch.py
# The patch rests on simulation, and the equivalence proof of eco-equiv
# judges it. Two patches that passed the random words failed that proof on
# count[1] to count[4], with a counterexample that holds five inputs at 1 and
# all others at 0, so every patch now also meets a deep check of the changed
# cones with up to five inputs flipped from all zeros or all ones.
eco_patch_command = NETLIST_INPUT=$(ECO_START_DIR)/6_final.odb NETLIST_OUTPUT=$(ECO_PATCH_DIR)/start.txt \
                        $(call eco_session,$(LAYOUT_COMMAND) scripts/eco_netlist.tcl) \
                    && NETLIST_INPUT=$(ECO_SYNTH_DIR)/ifu.v NETLIST_OUTPUT=$(ECO_PATCH_DIR)/changed.txt \
                        $(call eco_session,$(LAYOUT_COMMAND) scripts/eco_netlist.tcl) \
                    && python3 scripts/eco_patch.py --start $(ECO_PATCH_DIR)/start.txt \
                        --changed $(ECO_PATCH_DIR)/changed.txt --liberty $(ECO_LIBERTY) \
                        --patch $(ECO_PATCH_DIR)/patch.tcl --report $(ECO_PATCH_DIR)/patch.rpt
eco_layout_inputs = $(ECO_PATCH) $(ECO_START_DIR)/6_final.odb $(ECO_START_DIR)/6_final.spef \
                    $(ECO_START_DIR)/reports/scan_chains.txt $(CONSTRAINTS) flow/settings.tcl flow/scan.tcl \
                    $(LAYOUT_HOOKS) tools/eco_hooks.tcl flow/8_eco_patch.tcl
eco_finish_inputs = $(ECO_DIR)/7_eco.odb $(CONSTRAINTS) flow/settings.tcl $(LAYOUT_HOOKS) flow/6_finish.tcl \
                    flow/gds_merge.py
eco_views_inputs  = $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.spef $(CONSTRAINTS) flow/settings.tcl \
                    $(LAYOUT_HOOKS) flow/6_views.tcl

eco_final_files = $(addprefix $(ECO_DIR)/6_final.,odb def v gds spef)
eco_view_files  = $(ECO_VIEW_DIR)/ifu.lef $(ECO_VIEW_DIR)/ifu_func.sdc $(ECO_VIEW_DIR)/ifu_shift.sdc \
                  $(VIEW_CORNERS:%=$(ECO_VIEW_DIR)/ifu_%.lib)

# $(call eco_session,COMMAND): a layout session on the ECO folder
eco_session = BUILD_DIR=$(ECO_DIR) $(1)

# ============================================================================
# Start
# ============================================================================

# The ECO is made on release 1.1 alone, which its routed DEF identifies. The
# check was seen to fail on a copy of that DEF with one byte changed.
# With START_READY=1 the start is taken as built, for makes that run beside
# each other once it is.
START_STAGES := $(if $(filter 1,$(START_READY)),,finish views)

eco-start-check: $(START_STAGES)
	@test -f $(ECO_START_DEF) || { echo "eco-start-check: $(ECO_START_DEF) is missing"; exit 1; }
	@sum=$$(sha256sum $(ECO_START_DEF) | cut -d' ' -f1); \
	if [ "$$sum" != "$(RELEASE_DEF_SHA256)" ]; then \
	    echo "eco-start-check: $(ECO_START_DEF) is not release 1.1's routed DEF (sha256 $$sum)"; \
	    exit 1; \
	fi; \
	echo "eco-start-check: $(ECO_START_DEF) is release 1.1's routed DEF"

eco-start-files:
	@mkdir -p $(ECO_DIR)
	@for file in $(ECO_START_FILES); do \
	    cmp -s $(ECO_START_DIR)/$$file $(ECO_DIR)/$$file || cp -p $(ECO_START_DIR)/$$file $(ECO_DIR)/$$file; \
	done

# ============================================================================
# Stages
# ============================================================================

eco-synth: $(if $(filter 1,$(START_READY)),,seed)
	$(eco_folders)$(call stage,eco-synth,$(eco_synth_inputs),$(ECO_SYNTH_DIR)/ifu.v,$(ECO_SYNTH_COMMAND))

eco-patch: eco-start-check eco-synth
	@mkdir -p $(ECO_PATCH_DIR)
	$(eco_folders)$(call stage,eco-patch,$(eco_patch_inputs),$(ECO_PATCH_DIR)/patch.tcl,$(eco_patch_command))

eco-layout: eco-patch eco-start-files
	@test -f $(ECO_PATCH) || { echo "eco-layout: no patch file $(ECO_PATCH)"; exit 1; }
	$(eco_folders)$(call stage,eco-layout,$(eco_layout_inputs),$(ECO_DIR)/7_eco.odb $(ECO_DIR)/reports/scan_chains.txt,ECO_START_DIR=$(ECO_START_DIR) ECO_PATCH=$(ECO_PATCH) $(call eco_session,$(call layout_stage,8_eco_patch)))

# The patched netlist must be proved equal to the changed RTL before the ECO
# goes on, since the patch itself rests on simulation.
$(ECO_DIR)/7_eco.v: $(ECO_DIR)/7_eco.odb
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ | $(LAYOUT_COMMAND) /dev/stdin > $(ECO_LOG_DIR)/7_eco.verilog.log

eco-equiv: eco-layout $(ECO_DIR)/7_eco.v
	$(eco_folders)$(call stage,eco-equiv,$(ECO_DIR)/7_eco.v $(ECO_SYNTH_DIR)/reference_scan.v $(EQUIVALENCE_JOB),$(ECO_STAMP_DIR)/eco-equiv,$(call eco_equivalence,$(ECO_DIR)/7_eco.v,$(ECO_DIR)/equiv))

eco-finish: eco-equiv
	$(eco_folders)$(call stage,eco-finish,$(eco_finish_inputs),$(eco_final_files),$(call eco_session,$(call layout_stage,6_finish)))

eco-views: eco-finish
	$(eco_folders)$(call stage,eco-views,$(eco_views_inputs),$(eco_view_files),$(foreach corner,$(VIEW_CORNERS),$(call eco_session,$(call view_session,$(corner),func)) &&) SDC=$(SHIFT_SDC) $(call eco_session,$(call view_session,SS,shift)))

# ============================================================================
# Sign-off and own checks of the ECO
# ============================================================================

ECO_SIGNOFF     := signoff/ifu_eco.toml
ECO_SIGNOFF_DIR := build/signoff/ifu_eco
ECO_CHECK_DIR   := build/checks-eco

# Every own check on the ECO's layout, RTL and run list, and the placed cells
# with the ECO's own cells as a class: those that the start lacks.
ECO_PATCH_REPORT := $(ECO_PATCH_DIR)/patch.rpt

# The comparison failed on the configuration before its list was written,
# with 26 names of the first patch not listed.
eco-except:
	python3 scripts/eco_except.py --report $(ECO_PATCH_REPORT) --config $(ECO_SIGNOFF) --write

eco-checks:
	python3 scripts/eco_except.py --report $(ECO_PATCH_REPORT) --config $(ECO_SIGNOFF)
	$(MAKE) checks BUILD_DIR=$(ECO_DIR) CHECK_DIR=$(ECO_CHECK_DIR) \
	    SIGNOFF_SPEF=$(ECO_SIGNOFF_DIR)/parasitics/SS.spef \
	    BENCH_RTL_LIST=$(ECO_RTL_LIST) BENCH_DESIGN=eco/design.json XCHECK_RTL_LIST=$(ECO_RTL_LIST)
	$(MAKE) check-cells BUILD_DIR=$(ECO_DIR) CHECK_DIR=$(ECO_CHECK_DIR) \
	    CELL_DATABASE=$(ECO_DIR)/6_final.odb CELL_NETLIST=$(NETLIST) \
	    "STAGE_DATABASES=$(addprefix $(ECO_START_DIR)/,3_place.odb 4_cts.odb 5_route.odb 7_eco.odb)" \
	    CELL_START_DATABASE=$(ECO_START_DIR)/6_final.odb

eco-signoff: eco-views
	rm -f $(ECO_SIGNOFF_DIR).failed
	$(SIGNOFF_RUN) $(ECO_SIGNOFF) -D build=$(ECO_DIR) -D start=$(ECO_START_DIR) --out $(ECO_SIGNOFF_DIR) $(SIGNOFF_ARGS) \
	    || touch $(ECO_SIGNOFF_DIR).failed
	$(MAKE) eco-checks
	test ! -e $(ECO_SIGNOFF_DIR).failed
