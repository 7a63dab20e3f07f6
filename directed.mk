# ============================================================================
# directed.mk
# Directed tests of release 1.5 on RTL and netlists
# ============================================================================

# The netlist check takes the cell and macro models of checks.mk, so this
# file is included after it.

.PHONY: directed-check directed-release-check directed-netlist-check

DIRECTED_DIR      := build/directed
DIRECTED_DESIGN   := metal/design.json
DIRECTED_RTL_LIST ?= metal/files.f
DIRECTED_NETLIST  ?= build/ifu_metal/6_final.v

# Each run names its test folder under tests/ and its plusargs, with commas
# for spaces. The extra benches of signoff/ifu_metal.toml keep the runs of
# DIRECTED_RUNS.
DIRECTED_TESTS := redirect_miss itlb_owed
DIRECTED_RUNS  := redirect_miss:+seed=1 redirect_miss:+part=resteer,+seed=2 \
                  itlb_owed:+seed=1 itlb_owed:+seed=2

# Flushes in the miss window, and resets and flushes inside the windows of
# both faults. They have no fault line of release 1.4, so the release check
# leaves them out.
DIRECTED_GAP_RUNS := flush_miss:+seed=1 flush_miss:+seed=2 \
                     fault_reset:+seed=1 fault_reset:+part=owed,+seed=2

# The line that each test gives on release 1.4's RTL, which has both faults
DIRECTED_FAULT_redirect_miss := ^BENCH FAIL: access fault on block .* returned no beat error
DIRECTED_FAULT_itlb_owed     := ^BENCH FAIL: instruction .*, the word of frame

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

# Every test on the RTL of release 1.5, or on another list
directed-check:
	@echo "RTL: $(DIRECTED_RTL_LIST)"
	$(call directed_runs,directed,$(RTL_SIMULATE),models/*.sv -f $(DIRECTED_RTL_LIST),pass,$(DIRECTED_RUNS) $(DIRECTED_GAP_RUNS))

# The tests of release 1.5 must stop at their fault line on release 1.4's
# RTL, which shows that they see the faults that release 1.5 mends.
directed-release-check:
	@echo "RTL: eco/files.f"
	$(call directed_runs,directed_release,$(RTL_SIMULATE),models/*.sv -f eco/files.f,fault,$(DIRECTED_RUNS))

# Every test on a gate netlist, on the kit's cell models and the macro models
directed-netlist-check: $(CELL_MODELS)
	@echo "netlist: $(DIRECTED_NETLIST)"
	@test -f $(DIRECTED_NETLIST) \
	|| { echo "not run: no netlist $(DIRECTED_NETLIST)"; echo "CHECK directed_netlist FAIL 0 $(words $(DIRECTED_RUNS) $(DIRECTED_GAP_RUNS))"; exit 1; }
	$(call directed_runs,directed_netlist,$(NETLIST_SIMULATE),$(CELL_MODELS) $(MACRO_MODELS) $(DIRECTED_NETLIST),pass,$(DIRECTED_RUNS) $(DIRECTED_GAP_RUNS))
