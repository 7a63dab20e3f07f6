# ============================================================================
# directed.mk
# Directed tests of the mended releases on RTL and netlists
# ============================================================================

# The netlist check takes the cell and macro models of checks.mk, so this
# file is included after it.

.PHONY: directed-check directed-release-check directed-netlist-check directed-1.8-check \
        check-counter-reset check-counter-reset-1.8

DIRECTED_DIR      := build/directed
DIRECTED_DESIGN   := fix/design.json
DIRECTED_RTL_LIST ?= fix/files.f
DIRECTED_NETLIST  ?= build/ifu_metal_fix/6_final.v

# Each run names its test folder under tests/ and its plusargs, with commas
# for spaces. The extra benches of signoff/ifu_metal.toml keep the runs of
# DIRECTED_RUNS.
DIRECTED_TESTS := redirect_miss itlb_owed itlb_rhythm
DIRECTED_RUNS  := redirect_miss:+seed=1 redirect_miss:+part=resteer,+seed=2 \
                  itlb_owed:+seed=1 itlb_owed:+seed=2

# Flushes in the miss window, and resets and flushes inside the windows of
# both faults. They have no fault line of release 1.4, so the release check
# leaves them out.
DIRECTED_GAP_RUNS := flush_miss:+seed=1 flush_miss:+seed=2 \
                     fault_reset:+seed=1 fault_reset:+part=owed,+seed=2

# Fetch under I-TLB refusals in a fixed rhythm, in one cycle of three, and
# with a walk on every request. Release 1.8's RTL starves in each of them.
DIRECTED_RHYTHM_RUNS := itlb_rhythm:+part=rhythm,+seed=1 itlb_rhythm:+part=third,+seed=2 \
                        itlb_rhythm:+part=walk,+seed=3

# The way-find mark of release 1.9 where it could deliver a wrong block: a
# hit waiting in the saved position, a flush, a refill of its way, late
# answers on aliased pages, a fault on its own check and an upset tag. The
# upset part writes into the tag macro's model, so the netlist check leaves
# it out.
DIRECTED_MARK_RUNS := found_mark:+part=wait,+seed=1 found_mark:+part=flush,+seed=2 \
                      found_mark:+part=refill,+seed=3 found_mark:+part=resteer,+seed=4 \
                      found_mark:+part=fault,+seed=5 found_mark:+part=upset,+seed=6
DIRECTED_MARK_NETLIST_RUNS := $(filter-out found_mark:+part=upset%,$(DIRECTED_MARK_RUNS))

# Direct targets across a 4 MiB boundary, whose upper address bits step up or
# down, with the next-line predictor on and off
DIRECTED_FAR_RUNS := far_target:+part=trained,+seed=1 far_target:+part=resteer,+seed=2

# The line that each test gives on the RTL before its mend: release 1.4's for
# the first two, release 1.8's for itlb_rhythm
DIRECTED_FAULT_redirect_miss := ^BENCH FAIL: access fault on block .* returned no beat error
DIRECTED_FAULT_itlb_owed     := ^BENCH FAIL: instruction .*, the word of frame
DIRECTED_FAULT_itlb_rhythm   := ^BENCH FAIL: (no block|only [0-9]+ blocks) reached decode in

# ============================================================================
# Runs
# ============================================================================

# $(call directed_runs,CHECK,SIMULATE,SOURCES,EXPECT,RUNS) runs every entry
# of RUNS with the sources and the test's bench, each with a log in
# DIRECTED_DIR/CHECK. EXPECT is pass, or fault for runs that must stop at the
# test's fault line. The clock period is the first clock's of the design,
# as in the sign-off's own runs.
define directed_runs
	@mkdir -p $(DIRECTED_DIR)/$(1)
	@status=0; \
	period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
	              $(DIRECTED_DESIGN)) \
	|| { echo "not run: no clock period in $(DIRECTED_DESIGN)"; echo "CHECK $(1) FAIL 0 $(words $(5))"; exit 1; }; \
	good=0; \
	$(foreach test,$(DIRECTED_TESTS),fault_$(test)='$(DIRECTED_FAULT_$(test))';) \
	printf '%-14s %-22s %-8s %s\n' test plusargs verdict seconds; \
	for run in $(5); do \
	    test=$${run%%:*}; \
	    plusargs=$$(echo "$${run#*:}" | tr , ' '); \
	    log=$(DIRECTED_DIR)/$(1)/$${test}_$$(echo "$${run#*:}" | tr -d + | tr ,= __).log; \
	    eval "fault=\$${fault_$$test:-}"; \
	    start=$$(date +%s%N); \
	    exit_code=0; \
	    $(2) $(3) tests/$$test/$${test}_tb.sv $(call simulation_tops,$${test}_tb) $$plusargs +period_ns=$$period \
	        < /dev/null > $$log 2>&1 || exit_code=$$?; \
	    seconds=$$(awk -v start=$$start -v end=$$(date +%s%N) 'BEGIN {printf "%.1f", (end - start) / 1e9}'); \
	    result=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1 || true); \
	    if test $(4) = pass; then \
	        if test $$exit_code = 0 && test "$$result" = "BENCH PASS"; then verdict=PASS; else verdict=FAIL; fi; \
	    else \
	        if grep -Eq "$$fault" $$log; then verdict=CAUGHT; else verdict=MISSED; fi; \
	    fi; \
	    printf '%-14s %-22s %-8s %s\n' $$test "$$plusargs" $$verdict $$seconds; \
	    case $$verdict in \
	        PASS|CAUGHT) good=$$((good + 1));; \
	        *) status=1;; \
	    esac; \
	    test $$verdict = PASS || echo "    $${result:-no bench result line, see $$log}"; \
	done; \
	if test $$status = 0; then verdict=PASS; else verdict=FAIL; fi; \
	echo "CHECK $(1) $$verdict $$good $(words $(5))"; \
	exit $$status
endef

# ============================================================================
# Checks
# ============================================================================

# Every test on the RTL of release 1.9, or on another list
directed-check:
	@echo "RTL: $(DIRECTED_RTL_LIST)"
	$(call directed_runs,directed,$(RTL_SIMULATE),models/*.sv -f $(DIRECTED_RTL_LIST),pass,$(DIRECTED_RUNS) $(DIRECTED_GAP_RUNS) $(DIRECTED_RHYTHM_RUNS) $(DIRECTED_MARK_RUNS) $(DIRECTED_FAR_RUNS))

# The tests of release 1.5 must stop at their fault line on release 1.4's
# RTL, which shows that they see the faults that release 1.5 mends.
directed-release-check:
	@echo "RTL: eco/files.f"
	$(call directed_runs,directed_release,$(RTL_SIMULATE),models/*.sv -f eco/files.f,fault,$(DIRECTED_RUNS))

# Every test on a gate netlist, on the kit's cell models and the macro models
directed-netlist-check: $(CELL_MODELS)
	@echo "netlist: $(DIRECTED_NETLIST)"
	@test -f $(DIRECTED_NETLIST) \
	|| { echo "not run: no netlist $(DIRECTED_NETLIST)"; echo "CHECK directed_netlist FAIL 0 $(words $(DIRECTED_RUNS) $(DIRECTED_GAP_RUNS) $(DIRECTED_RHYTHM_RUNS) $(DIRECTED_MARK_NETLIST_RUNS) $(DIRECTED_FAR_RUNS))"; exit 1; }
	$(call directed_runs,directed_netlist,$(NETLIST_SIMULATE),$(CELL_MODELS) $(MACRO_MODELS) $(DIRECTED_NETLIST),pass,$(DIRECTED_RUNS) $(DIRECTED_GAP_RUNS) $(DIRECTED_RHYTHM_RUNS) $(DIRECTED_MARK_NETLIST_RUNS) $(DIRECTED_FAR_RUNS))

# The I-TLB rhythm runs must stop at their fault line on release 1.8's RTL.
directed-1.8-check:
	@echo "RTL: metal/files.f"
	$(call directed_runs,directed_1.8,$(RTL_SIMULATE),models/*.sv -f metal/files.f,fault,$(DIRECTED_RHYTHM_RUNS))

# ============================================================================
# Counter reads cut off by a core reset
# ============================================================================

COUNTER_RESET_RTL   ?= fix/ahb_registers.sv
COUNTER_RESET_FILES  = models/ICGx2_ASAP7_75t_SL.sv rtl/clock_gate.sv rtl/reset_sync.sv \
                       tests/counter_reset/sync_cell.sv tests/counter_reset/counter_reset_tb.sv

# Variants 1 and 2 take one more hclk cycle on the core_running crossing,
# variant 2 with its input 1 ns late as well, and variant 3 one more cycle on
# the counter_acknowledge crossing.
COUNTER_RESET_SLOW  := counter_reset_tb.variant[1].dut.u_core_running_sync,counter_reset_tb.variant[2].dut.u_core_running_sync,counter_reset_tb.variant[3].dut.u_counter_acknowledge_sync
COUNTER_RESET_LATE  := counter_reset_tb.variant[2].dut.u_core_running_sync
COUNTER_RESET_FAULT := ^BENCH FAIL: counter read of .* ended OKAY .* not taken by the core side

# $(call counter_reset_run,CHECK,RTL,EXPECT) runs the slave of file RTL with
# a log in DIRECTED_DIR/CHECK. EXPECT is pass, or fault for an RTL that must
# stop at COUNTER_RESET_FAULT.
define counter_reset_run
	@mkdir -p $(DIRECTED_DIR)/$(1)
	@echo "RTL: $(2)"
	@test -f $(2) || { echo "not run: no file $(2)"; echo "CHECK $(1) FAIL 0 0"; exit 1; }
	@log=$(DIRECTED_DIR)/$(1)/counter_reset.log; \
	start=$$(date +%s%N); \
	exit_code=0; \
	$(RTL_SIMULATE) $(filter-out tests/%,$(COUNTER_RESET_FILES)) $(2) $(filter tests/%,$(COUNTER_RESET_FILES)) \
	    $(call simulation_tops,counter_reset_tb) '+sync_extra_cycle=$(COUNTER_RESET_SLOW)' \
	    '+sync_late_input=$(COUNTER_RESET_LATE)' < /dev/null > $$log 2>&1 || exit_code=$$?; \
	seconds=$$(awk -v start=$$start -v end=$$(date +%s%N) 'BEGIN {printf "%.1f", (end - start) / 1e9}'); \
	grep -E '^(BENCH FAIL|not run|variant|[0-9]+ reads)' $$log || true; \
	echo "$$seconds s, log $$log"; \
	result=$$(grep -E '^CHECK counter_reset (PASS|FAIL)' $$log | tail -1 || true); \
	if test $(3) = pass; then \
	    if test $$exit_code = 0 && echo "$$result" | grep -q '^CHECK counter_reset PASS'; then \
	        echo "$$result"; \
	    else \
	        echo "$${result:-CHECK counter_reset FAIL 0 0}" | sed 's/ PASS / FAIL /'; exit 1; \
	    fi; \
	else \
	    if grep -Eq '$(COUNTER_RESET_FAULT)' $$log; then \
	        echo "CHECK $(1) PASS: the fault line was given"; \
	    else \
	        echo "CHECK $(1) FAIL: no fault line, $${result:-no result line}"; exit 1; \
	    fi; \
	fi
endef

# The slave of COUNTER_RESET_RTL alone, with every crossing skew above
check-counter-reset:
	$(call counter_reset_run,counter_reset,$(COUNTER_RESET_RTL),pass)

# Release 1.8's slave must end a read that the core side did not take OKAY.
check-counter-reset-1.8:
	$(call counter_reset_run,counter_reset_1.8,rtl/ahb_registers.sv,fault)

# ============================================================================
# Counter reads cut off by a core reset, whole block
# ============================================================================

.PHONY: check-counter-reset-top check-counter-reset-top-1.8 check-counter-reset-netlist

COUNTER_RESET_TOP_RTL        ?= fix/files.f
COUNTER_RESET_NETLIST        ?= build/ifu_metal_fix/6_final.v
COUNTER_RESET_NETLIST_EXPECT ?= pass
COUNTER_RESET_NETLIST_DIR     = counter_reset_netlist/$(notdir $(patsubst %/,%,$(dir $(COUNTER_RESET_NETLIST))))

# $(call counter_reset_top_run,CHECK,SIMULATE,SOURCES,PATHS,EXPECT) runs the
# block of SOURCES with a log in DIRECTED_DIR/CHECK. The bench reaches the
# synchroniser flops through the paths that crossing_paths.py finds from
# PATHS (--rtl LIST or --netlist FILE). EXPECT is pass, or fault for a block
# that must stop at COUNTER_RESET_FAULT.
define counter_reset_top_run
	@mkdir -p $(DIRECTED_DIR)/$(1)
	@log=$(DIRECTED_DIR)/$(1)/counter_reset_top.log; \
	paths=$(DIRECTED_DIR)/$(1)/crossing_paths.svh; \
	python3 tests/counter_reset_top/crossing_paths.py $(4) --output $$paths \
	|| { echo "CHECK counter_reset_top FAIL 0 0"; exit 1; }; \
	start=$$(date +%s%N); \
	exit_code=0; \
	$(2) $(3) $$paths tests/counter_reset_top/counter_reset_top_tb.sv $(call simulation_tops,counter_reset_top_tb) \
	    < /dev/null > $$log 2>&1 || exit_code=$$?; \
	seconds=$$(awk -v start=$$start -v end=$$(date +%s%N) 'BEGIN {printf "%.1f", (end - start) / 1e9}'); \
	grep -E '^(BENCH FAIL|not run|cut reads|core_running fall|requests at)' $$log || true; \
	echo "$$seconds s, log $$log"; \
	result=$$(grep -E '^CHECK counter_reset_top (PASS|FAIL)' $$log | tail -1 || true); \
	if test $(5) = pass; then \
	    if test $$exit_code = 0 && echo "$$result" | grep -q '^CHECK counter_reset_top PASS'; then \
	        echo "$$result"; \
	    else \
	        echo "$${result:-CHECK counter_reset_top FAIL 0 0}" | sed 's/ PASS / FAIL /'; exit 1; \
	    fi; \
	else \
	    if grep -Eq '$(COUNTER_RESET_FAULT)' $$log; then \
	        echo "CHECK counter_reset_top PASS: the fault line was given"; \
	    else \
	        echo "CHECK counter_reset_top FAIL: no fault line, $${result:-no result line}"; exit 1; \
	    fi; \
	fi
endef

# The block of COUNTER_RESET_TOP_RTL with its core_running crossing skewed
check-counter-reset-top:
	@echo "RTL: $(COUNTER_RESET_TOP_RTL)"
	$(call counter_reset_top_run,counter_reset_top,$(RTL_SIMULATE),models/*.sv -f $(COUNTER_RESET_TOP_RTL),--rtl $(COUNTER_RESET_TOP_RTL),pass)

# Release 1.8's block must end a read that the core side did not take OKAY.
check-counter-reset-top-1.8:
	@echo "RTL: metal/files.f"
	$(call counter_reset_top_run,counter_reset_top_1.8,$(RTL_SIMULATE),models/*.sv -f metal/files.f,--rtl metal/files.f,fault)

# A routed netlist on the kit's cell models and the macro models
check-counter-reset-netlist: $(CELL_MODELS)
	@echo "netlist: $(COUNTER_RESET_NETLIST)"
	@test -f $(COUNTER_RESET_NETLIST) \
	|| { echo "not run: no netlist $(COUNTER_RESET_NETLIST)"; echo "CHECK counter_reset_top FAIL 0 0"; exit 1; }
	$(call counter_reset_top_run,$(COUNTER_RESET_NETLIST_DIR),$(NETLIST_SIMULATE),$(CELL_MODELS) $(MACRO_MODELS) $(COUNTER_RESET_NETLIST),--netlist $(COUNTER_RESET_NETLIST),$(COUNTER_RESET_NETLIST_EXPECT))
