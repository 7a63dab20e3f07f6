# ============================================================================
# checks.mk
# The project's own checks beside the sign-off
# ============================================================================

include tools/checks_tools.mk

CHECK_DIR     := build/checks
FAULT_DIR     := $(CHECK_DIR)/faults
NETLIST_DIR   := $(CHECK_DIR)/netlist
CHECK_THREADS := 4

CHECK_NAMES   := clock-tree clock-latency slvt-share utilization idle-power scan-shift xcheck ahb-reset liberty \
                 bench-depths

# Each check of a summary runs in a make of its own, from the same top file.
CHECK_MAKE    := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: checks check-faults $(addprefix check-,$(CHECK_NAMES))

# Every check runs with at most four threads.
checks check-faults $(addprefix check-,$(CHECK_NAMES)): THREADS = $(CHECK_THREADS)
$(NETLIST_DIR)/netlist.v: THREADS = $(CHECK_THREADS)

# ============================================================================
# Inputs
# ============================================================================

# The latest database of the flow, and the sign-off's parasitics of it
FLOORPLAN_DATABASE ?= $(BUILD_DIR)/1_floorplan.odb
ROUTED_DATABASE    ?= $(firstword $(wildcard $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/7_eco.odb \
                                              $(BUILD_DIR)/5_route.odb))
TREE_DATABASE      ?= $(firstword $(ROUTED_DATABASE) $(wildcard $(BUILD_DIR)/4_cts.odb))
LATEST_DATABASE    ?= $(firstword $(TREE_DATABASE) $(wildcard $(BUILD_DIR)/3_place.odb))
LATER_DATABASES    ?= $(wildcard $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/4_cts.odb $(BUILD_DIR)/5_route.odb \
                                 $(BUILD_DIR)/7_eco.odb $(BUILD_DIR)/6_final.odb)
SIGNOFF_SPEF       ?= $(firstword $(wildcard build/signoff/ifu/parasitics/SS.spef \
                                                build/signoff/ifu/*/parasitics/SS.spef))
SCAN_REPORT        ?= $(BUILD_DIR)/reports/scan_chains.txt

# Snapshot of the latest database, with its netlist and chain report, so that
# a flow run that rewrites the database cannot split a check's inputs.
$(NETLIST_DIR)/design.odb: $(LATEST_DATABASE)
	@test -n "$<" || { echo "no placed or routed database in $(BUILD_DIR)"; exit 1; }
	mkdir -p $(@D)
	cp -p $< $@
	cp -p $(SCAN_REPORT) $(NETLIST_DIR)/scan_chains.txt
	echo $< > $(NETLIST_DIR)/source.txt

$(NETLIST_DIR)/netlist.v: $(NETLIST_DIR)/design.odb
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ | $(LAYOUT_COMMAND) /dev/stdin > $(NETLIST_DIR)/netlist.log

# The kit ships cell models of RVT only. LVT and SLVT cells have the same
# logic under another suffix, so the models are copied under those names.
KIT_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS  := $(foreach vt,R L SL,$(CHECK_DIR)/cells/cells_$(vt).v)
MACRO_MODELS := $(sort $(wildcard models/fakeram*.sv))

$(CHECK_DIR)/cells/cells_%.v:
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(KIT_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v $(KIT_CELL_DIR)/empty.v > $@

# ============================================================================
# Clock tree on the routed database
# ============================================================================

CLOCK_DATABASE ?= $(ROUTED_DATABASE)
CLOCK_SPEF     ?= $(SIGNOFF_SPEF)

check-clock-tree:
	mkdir -p $(CHECK_DIR)/clock_tree
	CHECK_WORK_DIR=$(CHECK_DIR)/clock_tree CHECK_DATABASE=$(CLOCK_DATABASE) CHECK_SPEF=$(CLOCK_SPEF) \
	    $(LAYOUT_COMMAND) scripts/check_clock_tree.tcl

LATENCY_DATABASE ?= $(TREE_DATABASE)

check-clock-latency:
	mkdir -p $(CHECK_DIR)/clock_latency
	CHECK_WORK_DIR=$(CHECK_DIR)/clock_latency CHECK_DATABASE=$(LATENCY_DATABASE) CHECK_SPEF=$(CLOCK_SPEF) \
	    $(LAYOUT_COMMAND) scripts/clock_latency.tcl

# ============================================================================
# Liberty views against the routed block
# ============================================================================

LIBERTY_VIEW_DIR ?= $(BUILD_DIR)/views
LIBERTY_DATABASE ?= $(BUILD_DIR)/6_final.odb
LIBERTY_SPEF     ?= $(BUILD_DIR)/6_final.spef
LIBERTY_CORNERS  := SS FF

.PHONY: check-liberty

# The block and the top holding its view are timed in sessions of their own
# at each corner, without derates and with the SDC's, and a last session
# compares their port slacks.
check-liberty: THREADS = $(CHECK_THREADS)
check-liberty:
	@echo "database: $(LIBERTY_DATABASE), parasitics: $(LIBERTY_SPEF), views: $(LIBERTY_VIEW_DIR)"
	rm -rf $(CHECK_DIR)/liberty
	mkdir -p $(CHECK_DIR)/liberty
	status=0; \
	for corner in $(LIBERTY_CORNERS); do \
	    for derates in off on; do \
	        for part in block model; do \
	            log=$(CHECK_DIR)/liberty/$${part}_$${corner}_derates_$$derates.log; \
	            CHECK_WORK_DIR=$(CHECK_DIR)/liberty CHECK_PART=$$part CHECK_CORNER=$$corner CHECK_DERATES=$$derates \
	            CHECK_DATABASE=$(LIBERTY_DATABASE) CHECK_SPEF=$(LIBERTY_SPEF) CHECK_VIEW_DIR=$(LIBERTY_VIEW_DIR) \
	                $(LAYOUT_COMMAND) scripts/check_liberty_views.tcl > $$log 2>&1 \
	            || { grep '^not run' $$log || tail -5 $$log; status=1; }; \
	        done; \
	    done; \
	done; \
	CHECK_WORK_DIR=$(CHECK_DIR)/liberty CHECK_PART=compare CHECK_CORNERS="$(LIBERTY_CORNERS)" \
	    $(LAYOUT_COMMAND) scripts/check_liberty_views.tcl | grep -v '^generated-by' || status=1; \
	exit $$status

# ============================================================================
# Cells and area
# ============================================================================

SLVT_DESIGN ?= $(NETLIST_DIR)/netlist.v

check-slvt-share: $(SLVT_DESIGN)
	mkdir -p $(CHECK_DIR)/slvt_share
	CHECK_WORK_DIR=$(CHECK_DIR)/slvt_share CHECK_DATABASE=$(SLVT_DESIGN) \
	    $(LAYOUT_COMMAND) scripts/slvt_share.tcl

# The floorplan is held to the target, later stages report their figure. A
# grade in the released block's place is held to the released core side.
UTILIZATION_CORE_SIDE ?=

check-utilization:
	mkdir -p $(CHECK_DIR)/utilization
	status=0; \
	CHECK_WORK_DIR=$(CHECK_DIR)/utilization CHECK_STAGE=floorplan CHECK_DATABASE=$(FLOORPLAN_DATABASE) \
	CHECK_RELEASED_CORE_SIDE=$(UTILIZATION_CORE_SIDE) $(LAYOUT_COMMAND) scripts/utilization.tcl || status=1; \
	for database in $(LATER_DATABASES); do \
	    stage=$$(basename $$database .odb | sed 's/^[0-9]*_//'); \
	    CHECK_WORK_DIR=$(CHECK_DIR)/utilization CHECK_STAGE=$$stage CHECK_DATABASE=$$database \
	        $(LAYOUT_COMMAND) scripts/utilization.tcl || status=1; \
	done; \
	exit $$status

# Every placed cell is put down to synthesis or to the layout step that made
# it, and after an ECO the cells that its start lacks to the ECO. The placement database must come first among the stage databases,
# since timing repair after the tree names its buffers as the timing-driven
# placer does.
CELL_DATABASE   ?= $(ROUTED_DATABASE)
CELL_NETLIST    ?= $(NETLIST)
STAGE_DATABASES ?= $(addprefix $(BUILD_DIR)/,3_place.odb 4_cts.odb 5_route.odb 7_eco.odb)
CELL_START_DATABASE ?=

.PHONY: check-cells
check-cells: THREADS = $(CHECK_THREADS)
check-cells:
	mkdir -p $(CHECK_DIR)/cell_breakdown
	CHECK_WORK_DIR=$(CHECK_DIR)/cell_breakdown CHECK_DATABASE=$(CELL_DATABASE) CHECK_NETLIST=$(CELL_NETLIST) \
	CHECK_STAGE_DATABASES="$(STAGE_DATABASES)" CHECK_START_DATABASE=$(CELL_START_DATABASE) \
	    $(LAYOUT_COMMAND) scripts/cell_breakdown.tcl

# ============================================================================
# Spare cells from placement to the routed layout
# ============================================================================

# The list of the routed layout is written, and every spare and tie must
# stand in the placement with the same cell, place and orientation. A DEF
# older than its database beside it, or a routed DEF older than the placed
# one, is of an earlier run and fails.
SPARE_PLACED_DEF ?= $(BUILD_DIR)/3_place.def
SPARE_ROUTED_DEF ?= $(BUILD_DIR)/6_final.def

# A metal-only change compares with the base's routed DEF, and holds every
# spare that it leaves free to the base's connections too (--hold-free).
SPARE_CHECK_OPTIONS ?=

.PHONY: check-spares
check-spares:
	mkdir -p $(CHECK_DIR)/spares
	@if test -f $(SPARE_ROUTED_DEF) -a $(SPARE_PLACED_DEF) -nt $(SPARE_ROUTED_DEF); then \
	    echo "not run: $(SPARE_ROUTED_DEF) is older than $(SPARE_PLACED_DEF)"; \
	    echo "CHECK spares FAIL - 0"; \
	    exit 1; \
	fi
	python3 scripts/spare_list.py $(SPARE_ROUTED_DEF) --check $(SPARE_PLACED_DEF) $(SPARE_CHECK_OPTIONS) \
	    --output $(CHECK_DIR)/spares/spares.txt

# ============================================================================
# Idle power from the workload on the netlist
# ============================================================================

POWER_DESIGN_DIR ?= $(NETLIST_DIR)
POWER_DIR        ?= $(CHECK_DIR)/idle_power
POWER_SPEF       ?= $(SIGNOFF_SPEF)
WORKLOAD_PERIOD  ?= 1.176
WORKLOAD         := +test=workload +period_ns=$(WORKLOAD_PERIOD)
POWER_SOURCES     = $(CELL_MODELS) $(MACRO_MODELS) $(POWER_DESIGN_DIR)/netlist.v -f tb/files.f

# The first run gives the windows, and one run for each window dumps only
# that window. The bench is deterministic, so the windows repeat exactly.
check-idle-power: $(POWER_DESIGN_DIR)/netlist.v $(CELL_MODELS)
	mkdir -p $(POWER_DIR)
	@echo "netlist: $(POWER_DESIGN_DIR)/netlist.v"
	$(NETLIST_SIMULATE_RANDOM) $(POWER_SOURCES) $(call simulation_tops,ifu_tb) $(WORKLOAD) \
	    > $(POWER_DIR)/workload.log 2>&1 || true
	@if ! grep -q '^BENCH PASS' $(POWER_DIR)/workload.log; then \
	    tail -20 $(POWER_DIR)/workload.log; \
	    echo "not run: the workload failed on the netlist, see $(POWER_DIR)/workload.log"; \
	    echo "CHECK idle_power FAIL - 15.0%"; \
	    exit 1; \
	fi
	figure() { awk -v name=$$1 '$$1 == "FIGURE" && $$2 == name {print $$3}' $(POWER_DIR)/workload.log; }; \
	for window in load idle; do \
	    start=$$(figure $${window}_start_ns); \
	    end=$$(figure $${window}_end_ns); \
	    test -n "$$start" -a -n "$$end" \
	    || { echo "not run: the workload printed no $$window window"; echo "CHECK idle_power FAIL - 15.0%"; exit 1; }; \
	    $(NETLIST_SIMULATE_RANDOM) $(POWER_SOURCES) tests/power/activity_window.sv \
	        $(call simulation_tops,ifu_tb activity_window) $(WORKLOAD) \
	        +activity_file=$(POWER_DIR)/$$window.vcd +activity_start_ns=$$start +activity_end_ns=$$end \
	        > $(POWER_DIR)/$$window.log 2>&1 \
	    && grep '^activity window' $(POWER_DIR)/$$window.log \
	    || { echo "not run: no activity of the $$window window, see $(POWER_DIR)/$$window.log"; \
	         echo "CHECK idle_power FAIL - 15.0%"; exit 1; }; \
	done
	CHECK_WORK_DIR=$(POWER_DIR) CHECK_DATABASE=$(POWER_DESIGN_DIR)/design.odb CHECK_SPEF=$(POWER_SPEF) \
	CHECK_LOAD_VCD=$(POWER_DIR)/load.vcd CHECK_IDLE_VCD=$(POWER_DIR)/idle.vcd \
	    $(LAYOUT_COMMAND) scripts/idle_power.tcl

# ============================================================================
# Simulations
# ============================================================================

SCAN_NETLIST ?= $(NETLIST_DIR)/netlist.v
SCAN_CHAINS  ?= $(NETLIST_DIR)/scan_chains.txt

# Chain lengths and inversions come from the chain report of the flow.
check-scan-shift: $(SCAN_NETLIST) $(CELL_MODELS)
	@echo "netlist: $(SCAN_NETLIST), chains: $(SCAN_CHAINS)"
	$(NETLIST_SIMULATE) $(CELL_MODELS) $(MACRO_MODELS) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv \
	    $(call simulation_tops,scan_shift_tb) \
	    $$(awk '/^chain [0-9]+ length/ {printf "+chain%s_length=%s +chain%s_inverted=%s ", $$2, $$4, $$2, $$6}' \
	           $(SCAN_CHAINS))

XCHECK_ROOT     ?= .
XCHECK_RTL_LIST ?= rtl/files.f

check-xcheck:
	@echo "RTL: $(XCHECK_ROOT)/$(XCHECK_RTL_LIST)"
	cd $(XCHECK_ROOT) && $(RTL_SIMULATE) models/*.sv -f $(XCHECK_RTL_LIST) $(CURDIR)/tests/xcheck/xcheck_tb.sv \
	    $(call simulation_tops,xcheck_tb)

AHB_RESET_ROOT  ?= .
AHB_RESET_FILES  = models/ICGx2_ASAP7_75t_SL.sv \
                   $(addprefix $(AHB_RESET_ROOT)/rtl/,clock_gate.sv reset_sync.sv ahb_registers.sv) \
                   tests/ahb_reset/sync_cell.sv tests/ahb_reset/ahb_reset_tb.sv
AHB_RESET_SKEW  := ahb_reset_tb.variant[1].dut.u_fabric_running_sync,ahb_reset_tb.variant[2].dut.u_flush_request_sync

# The slave runs alone, with a synchroniser model that gives the crossings
# named in AHB_RESET_SKEW one more cycle. Without that skew the flush request
# and fabric_running always land in the same cycle, and the race stays hidden.
check-ahb-reset:
	@echo "RTL: $(AHB_RESET_ROOT)/rtl/ahb_registers.sv"
	$(RTL_SIMULATE) $(AHB_RESET_FILES) $(call simulation_tops,ahb_reset_tb) '+sync_extra_cycle=$(AHB_RESET_SKEW)'

# The specification's default FTQ depth, which the RTL must build without a
# define, and the ends of the interface's range
BENCH_DEFAULT_DEPTH  := 21
BENCH_DEPTHS         := 12 24
BENCH_DEPTH_DIR       = $(CHECK_DIR)/bench_depths
BENCH_EXPECTED_DEPTH ?=
BENCH_RTL_LIST       ?= rtl/files.f
BENCH_DESIGN         ?= design.json
BENCH_SOURCES         = models/*.sv -f $(BENCH_RTL_LIST) -f tb/files.f tests/ftq/ftq_monitor.sv

# Every bench run of BENCH_DESIGN is built first with the default depth and
# then at each depth of BENCH_DEPTHS, which a second top sets. Each run must
# learn its depth from the FTQ identifiers, and the FTQ monitor, a top of its
# own, must pass beside it. BENCH_EXPECTED_DEPTH, when set, replaces the
# expected depth of every run, and BENCH_RTL_LIST can name a faulty copy of
# the RTL. The engineering change checks its own RTL and run list with
# BENCH_RTL_LIST=eco/files.f BENCH_DESIGN=eco/design.json. The simulator
# reads /dev/null, because the loop's standard input holds the list of runs.
check-bench-depths:
	@echo "RTL: $(BENCH_RTL_LIST), runs: $(BENCH_DESIGN), default depth: $(BENCH_DEFAULT_DEPTH)"
	rm -rf $(BENCH_DEPTH_DIR)
	mkdir -p $(BENCH_DEPTH_DIR)
	@status=0; \
	runs=$(BENCH_DEPTH_DIR)/runs.txt; \
	python3 -c 'import json, sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
	            assert runs and all(isinstance(run, str) and run for run in runs); \
	            sys.stdout.write("".join(run + "\n" for run in runs))' $(BENCH_DESIGN) > $$runs \
	|| { echo "not run: no list of bench runs in $(BENCH_DESIGN)"; echo "CHECK bench_depths FAIL - -"; exit 1; }; \
	printf '%-8s %-22s %-8s %-7s %-8s %s\n' depth run verdict learnt held monitor; \
	for depth in default $(BENCH_DEPTHS); do \
	    if test $$depth = default; then \
	        expected=$(or $(BENCH_EXPECTED_DEPTH),$(BENCH_DEFAULT_DEPTH)); \
	        build="$(call simulation_tops,ifu_tb ftq_monitor)"; \
	    else \
	        expected=$(or $(BENCH_EXPECTED_DEPTH),$$depth); \
	        build="tests/depths/ftq_depth.sv $(call simulation_tops,ifu_tb ftq_monitor ftq_depth) \
	               $(call simulation_define,BENCH_FTQ_DEPTH=$$depth)"; \
	    fi; \
	    while read -r plusargs; do \
	        name=$$(echo "$$plusargs" | sed 's/^+test=//; s/ +/_/g; s/=/_/g'); \
	        log=$(BENCH_DEPTH_DIR)/depth_$${depth}_$$name.log; \
	        verdict=FAIL; \
	        $(RTL_SIMULATE) $(BENCH_SOURCES) $$build $$plusargs +expect_ftq_depth=$$expected \
	            < /dev/null > $$log 2>&1 \
	        && grep -q '^BENCH PASS' $$log && verdict=PASS; \
	        monitor=$$(sed -n 's/^MONITOR \(PASS\|FAIL\)$$/\1/p' $$log | tail -1); \
	        monitor=$${monitor:--}; \
	        test $$verdict = PASS -a $$monitor = PASS || status=1; \
	        learnt=$$(sed -n 's/^run .*: FTQ depth \([0-9]*\) learnt, .*/\1/p; s/^run .*: FTQ depth not learnt, .*/-/p' \
	                      $$log | paste -sd/); \
	        held=$$(sed -n 's/^run .*, \([0-9]*\) entries held at most$$/\1/p' $$log | paste -sd/); \
	        printf '%-8s %-22s %-8s %-7s %-8s %s\n' $$depth "$$plusargs" $$verdict "$${learnt:--}" "$${held:--}" \
	            $$monitor; \
	        test $$verdict = PASS || grep -m 1 '^BENCH FAIL' $$log || echo "no bench result line, see $$log"; \
	        test $$monitor = PASS || grep -m 3 '^MONITOR ERROR' $$log || echo "no monitor result line, see $$log"; \
	    done < $$runs; \
	done; \
	if test $$status = 0; then echo "CHECK bench_depths PASS - -"; else echo "CHECK bench_depths FAIL - -"; fi; \
	exit $$status

# ============================================================================
# Summary
# ============================================================================

# Each check runs to its end, and the summary keeps its result line with the
# inputs and parasitics that it used. A check without a result line failed.
# The databases are chosen once, and the snapshot is taken once, so that a
# flow run during the checks cannot give them different inputs.
checks: $(CELL_MODELS)
	mkdir -p $(CHECK_DIR)
	$(CHECK_MAKE) $(NETLIST_DIR)/netlist.v || true
	@status=0; \
	summary=$(CHECK_DIR)/summary.txt; \
	echo "Own checks of the fetch unit, $$(date -u '+%Y-%m-%d %H:%M UTC')" > $$summary; \
	test -f $(NETLIST_DIR)/source.txt && echo "netlist snapshot of $$(cat $(NETLIST_DIR)/source.txt)" >> $$summary; \
	for name in $(CHECK_NAMES); do \
	    log=$(CHECK_DIR)/$$name.log; \
	    result=$$(echo $$name | tr - _); \
	    $(CHECK_MAKE) -o $(NETLIST_DIR)/design.odb check-$$name \
	        FLOORPLAN_DATABASE=$(FLOORPLAN_DATABASE) ROUTED_DATABASE=$(ROUTED_DATABASE) \
	        TREE_DATABASE=$(TREE_DATABASE) "LATER_DATABASES=$(LATER_DATABASES)" SIGNOFF_SPEF=$(SIGNOFF_SPEF) \
	        > $$log 2>&1 || status=1; \
	    if ! grep -q "^CHECK $$result " $$log; then \
	        echo "CHECK $$result FAIL - - (no result line, see $$log)" >> $$log; \
	        status=1; \
	    fi; \
	    awk '/^(CHECK|FIGURE) / {print; next} \
	         /^(database|design|netlist|RTL|parasitics|not run|activity window)/ {print "    " $$0}' \
	        $$log >> $$summary; \
	done; \
	cat $$summary; \
	exit $$status

# ============================================================================
# Bad inputs
# ============================================================================

# Each check is run once on an input made bad on purpose, and must fail.
# The clock checks need a routed database: CLOCK_FAULT_BASE names another.
CLOCK_FAULT_BASE ?= $(ROUTED_DATABASE)

check-faults: $(NETLIST_DIR)/design.odb $(CELL_MODELS)
	rm -rf $(FAULT_DIR)
	mkdir -p $(addprefix $(FAULT_DIR)/,clock_tree clock_latency slvt_share utilization idle_power scan xcheck)
	@status=0; \
	summary=$(FAULT_DIR)/summary.txt; \
	: > $$summary; \
	expect_failure() { \
	    name=$$1; shift; \
	    if $(CHECK_MAKE) "$$@" > $(FAULT_DIR)/$$name.log 2>&1; then \
	        echo "$$name: passed a bad input" >> $$summary; status=1; \
	    elif grep -q '^CHECK [a-z_]* FAIL ' $(FAULT_DIR)/$$name.log; then \
	        echo "$$name: $$(grep '^CHECK [a-z_]* FAIL ' $(FAULT_DIR)/$$name.log | tail -1)" >> $$summary; \
	    else \
	        echo "$$name: stopped without a result, see $(FAULT_DIR)/$$name.log" >> $$summary; status=1; \
	    fi; \
	}; \
	generate() { \
	    name=$$1; shift; \
	    if ! env "$$@" > $(FAULT_DIR)/$$name.fault.log 2>&1; then \
	        echo "$$name: bad input not made, see $(FAULT_DIR)/$$name.fault.log" >> $$summary; status=1; return 1; \
	    fi; \
	}; \
	if test -n "$(CLOCK_FAULT_BASE)"; then \
	    generate clock_tree FAULT_INPUT=$(CLOCK_FAULT_BASE) FAULT_OUTPUT=$(FAULT_DIR)/clock_tree/design.odb \
	        $(LAYOUT_COMMAND) tests/cases/faults/clock_trunk_on_m3.tcl \
	    && expect_failure clock_tree check-clock-tree CLOCK_DATABASE=$(FAULT_DIR)/clock_tree/design.odb \
	        CLOCK_SPEF= CHECK_DIR=$(FAULT_DIR)/clock_tree; \
	    generate clock_latency FAULT_INPUT=$(CLOCK_FAULT_BASE) FAULT_OUTPUT=$(FAULT_DIR)/clock_latency/design.odb \
	        $(LAYOUT_COMMAND) tests/cases/faults/slow_clock_root.tcl \
	    && expect_failure clock_latency check-clock-latency LATENCY_DATABASE=$(FAULT_DIR)/clock_latency/design.odb \
	        CLOCK_SPEF= CHECK_DIR=$(FAULT_DIR)/clock_latency; \
	else \
	    echo "clock_tree: not run, no routed database" >> $$summary; \
	    echo "clock_latency: not run, no routed database" >> $$summary; \
	    status=1; \
	fi; \
	generate slvt_share FAULT_INPUT=$(NETLIST_DIR)/design.odb FAULT_OUTPUT=$(FAULT_DIR)/slvt_share/netlist.v \
	    $(LAYOUT_COMMAND) tests/cases/faults/slvt_everywhere.tcl \
	&& expect_failure slvt_share check-slvt-share SLVT_DESIGN=$(FAULT_DIR)/slvt_share/netlist.v \
	    CHECK_DIR=$(FAULT_DIR)/slvt_share; \
	generate utilization FAULT_INPUT=$(FLOORPLAN_DATABASE) FAULT_OUTPUT=$(FAULT_DIR)/utilization/design.odb \
	    $(LAYOUT_COMMAND) tests/cases/faults/small_core.tcl \
	&& expect_failure utilization check-utilization FLOORPLAN_DATABASE=$(FAULT_DIR)/utilization/design.odb \
	    LATER_DATABASES= CHECK_DIR=$(FAULT_DIR)/utilization; \
	generate scan FAULT_INPUT=$(NETLIST_DIR)/design.odb FAULT_CHAINS=$(NETLIST_DIR)/scan_chains.txt \
	    FAULT_OUTPUT=$(FAULT_DIR)/scan/netlist.v $(LAYOUT_COMMAND) tests/cases/faults/break_scan_chain.tcl \
	&& expect_failure scan_shift check-scan-shift SCAN_NETLIST=$(FAULT_DIR)/scan/netlist.v; \
	generate idle_power FAULT_INPUT=$(NETLIST_DIR)/design.odb FAULT_OUTPUT_DIR=$(FAULT_DIR)/idle_power \
	    $(LAYOUT_COMMAND) tests/cases/faults/clock_gates_always_on.tcl \
	&& expect_failure idle_power check-idle-power POWER_DESIGN_DIR=$(FAULT_DIR)/idle_power \
	    POWER_DIR=$(FAULT_DIR)/idle_power/run POWER_SPEF=; \
	cp -r rtl models $(FAULT_DIR)/xcheck/; \
	sed -f tests/cases/faults/uninitialised_register.sed rtl/instruction_queue.sv \
	    > $(FAULT_DIR)/xcheck/rtl/instruction_queue.sv; \
	if cmp -s rtl/instruction_queue.sv $(FAULT_DIR)/xcheck/rtl/instruction_queue.sv; then \
	    echo "xcheck: bad input not made, the register's reset line was not found" >> $$summary; status=1; \
	else \
	    expect_failure xcheck check-xcheck XCHECK_ROOT=$(FAULT_DIR)/xcheck; \
	fi; \
	expect_failure bench_depths check-bench-depths BENCH_DEPTHS=12 BENCH_EXPECTED_DEPTH=13 \
	    CHECK_DIR=$(FAULT_DIR)/bench_depths; \
	cat $$summary; \
	exit $$status
