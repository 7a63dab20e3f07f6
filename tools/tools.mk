# ============================================================================
# tools.mk
# Tool commands of the fetch unit build
# ============================================================================

SYNTHESIS   := gatesyn
LAYOUT      := laypnr
SIMULATOR   := poppy
EQUIVALENCE := eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_SCRIPT := tools/synth.tcl

# The first pass only gives the floorplan that the second pass reads.
SEED_COMMAND = $(SYNTHESIS) $(SYNTH_SCRIPT) $(RTL_LIST) $(SDC) $(SEED_DIR)/synth $(THREADS) \
               && BUILD_DIR=$(SEED_DIR) NETLIST=$(SEED_DIR)/synth/ifu.v $(call layout_stage,1_floorplan)

# The second reference lacks scan_out, which stitched chains rewire. The
# netlist is then timed at the slow corner, with ideal clocks and no wires.
SYNTH_COMMAND = $(SYNTHESIS) $(SYNTH_SCRIPT) $(RTL_LIST) $(SDC) $(SYNTH_DIR) $(THREADS) $(SEED_DIR)/1_floorplan.def \
                && $(SYNTHESIS) ref --top ifu --threads $(THREADS) $$(sed 's/^/--lib /' $(SYNTH_DIR)/libraries.txt) \
                   -f $(RTL_LIST) --remove-port scan_out -o $(SYNTH_DIR)/reference_scan.v \
                && SYNTH_DIR=$(SYNTH_DIR) $(LAYOUT_COMMAND) scripts/synth_timing.tcl

# The ECO's changed RTL is synthesized on the start's own first-pass
# floorplan, so that its netlist pairs with the start's.
ECO_SYNTH_COMMAND = $(SYNTHESIS) $(SYNTH_SCRIPT) $(ECO_RTL_LIST) $(SDC) $(ECO_SYNTH_DIR) $(THREADS) $(SEED_DIR)/1_floorplan.def \
                    && $(SYNTHESIS) ref --top ifu --threads $(THREADS) $$(sed 's/^/--lib /' $(ECO_SYNTH_DIR)/libraries.txt) \
                       -f $(ECO_RTL_LIST) --remove-port scan_out -o $(ECO_SYNTH_DIR)/reference_scan.v \
                    && SYNTH_DIR=$(ECO_SYNTH_DIR) $(LAYOUT_COMMAND) scripts/synth_timing.tcl

# $(call eco_synth_command,RTL_LIST,SYNTH_DIR,SEED_DIR): a changed RTL
# synthesized on a start's first-pass floorplan, as ECO_SYNTH_COMMAND
eco_synth_command = $(SYNTHESIS) $(SYNTH_SCRIPT) $(1) $(SDC) $(2) $(THREADS) $(3)/1_floorplan.def \
                    && $(SYNTHESIS) ref --top ifu --threads $(THREADS) $$(sed 's/^/--lib /' $(2)/libraries.txt) \
                       -f $(1) --remove-port scan_out -o $(2)/reference_scan.v \
                    && SYNTH_DIR=$(2) $(LAYOUT_COMMAND) scripts/synth_timing.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

LAYOUT_HOOKS   := tools/layout_hooks.tcl

LAYOUT_COMMAND = $(LAYOUT) -no_splash -threads $(THREADS) -exit

# $(call layout_stage,NAME): the stage's script, flow/NAME.tcl
layout_stage = $(LAYOUT_COMMAND) flow/$(1).tcl

# Views for the sign-off and the equivalence check, which read no .odb
$(BUILD_DIR)/%.def: $(BUILD_DIR)/%.odb
	mkdir -p $(LOG_DIR)
	printf 'read_db %s\nwrite_def %s\n' $< $@ | $(LAYOUT_COMMAND) /dev/stdin > $(LOG_DIR)/$*.def.log
$(BUILD_DIR)/%.v: $(BUILD_DIR)/%.odb
	mkdir -p $(LOG_DIR)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ | $(LAYOUT_COMMAND) /dev/stdin > $(LOG_DIR)/$*.verilog.log

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Four-state simulation; a run exits 1 on an error or a failed assertion.
SIMULATE = $(SIMULATOR) sim --seed $(SEED)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIVALENCE_JOB := tools/eqcheck_job.tcl

# $(call equivalence,NETLIST,JOB_DIR,CHAINS): the netlist against the RTL,
# CHAINS being plain or stitched
equivalence = cd "$$(tclsh tools/eqcheck_job.tcl $(SYNTH_DIR) $(1) $(2) $(THREADS) $(3))" \
              && $(EQUIVALENCE) --config job.yaml

# $(call eco_equivalence,NETLIST,JOB_DIR): an ECO's stitched netlist against
# its changed RTL
eco_equivalence = cd "$$(tclsh tools/eqcheck_job.tcl $(ECO_SYNTH_DIR) $(1) $(2) $(THREADS) stitched)" \
                  && $(EQUIVALENCE) --config job.yaml

# $(call synth_dir_equivalence,SYNTH_DIR,NETLIST,JOB_DIR): a stitched netlist
# against the RTL synthesized in SYNTH_DIR
synth_dir_equivalence = cd "$$(tclsh tools/eqcheck_job.tcl $(1) $(2) $(3) $(THREADS) stitched)" \
                        && $(EQUIVALENCE) --config job.yaml

# ----------------------------------------------------------------------------
# Tool commands, for the CI's check of the machine
# ----------------------------------------------------------------------------

.PHONY: tool-commands
tool-commands:
	@echo $(SYNTHESIS) $(LAYOUT) $(SIMULATOR) $(EQUIVALENCE)
