# ============================================================================
# handoff.mk
# Hand-off folder of the fetch unit for core integration
# ============================================================================

.PHONY: handoff handoff-one

# Release 1.9 hands off four layouts, each with its sign-off: the metal-only
# change on release 1.5's metal change, compared file by file with that
# change, whose LEF it must equal, with its spare list and a comparison of its
# masks with the base's GDS, where a changed base layer fails; the functional
# ECO on release 1.6's ECO of the 950 MHz grade, compared with that ECO, whose
# LEF it must equal, with a mask comparison against release 1.3's grade that
# lists the base layers that the added and removed cells change; the
# derivative with 256x256 data macros, compared with the block, with its
# spare list and its own overlay; and the derivative on a tall outline,
# compared with the block, with its spare list. The derivative's LEF cannot
# equal the block's, since its supply pins draw the block's grid, which
# follows the macros; wide-lef-check holds every other part of it to release
# 1.5's (tb/pending). tall-lef-check holds each port of the tall abstract to
# its released edge and order, and released-lef-check holds both derivatives'
# LEFs to their first releases'.
# HANDOFF_BUILD=$(BUILD_DIR) HANDOFF_SIGNOFF=build/signoff/ifu
# HANDOFF_PREVIOUS= with make handoff-one hands off release 1.1,
# HANDOFF_BUILD=$(ECO_DIR) HANDOFF_SIGNOFF=$(ECO_SIGNOFF_DIR) release 1.2, and
# HANDOFF_BUILD=$(GRADE_DIR) HANDOFF_SIGNOFF=$(GRADE_SIGNOFF_DIR) release 1.3's grade.
handoff:
	$(MAKE) --no-print-directory handoff-one HANDOFF_BUILD=$(METAL_FIX_DIR) HANDOFF_SIGNOFF=$(METAL_FIX_SIGNOFF_DIR) \
	    HANDOFF_PREVIOUS=$(METAL_DIR) HANDOFF_EQUAL=views/ifu.lef HANDOFF_SPARES=1 \
	    HANDOFF_MASKS_PREVIOUS=$(SPARE_DIR)/6_final.gds
	$(MAKE) --no-print-directory handoff-one HANDOFF_BUILD=$(GRADE_FIX_DIR) HANDOFF_SIGNOFF=$(GRADE_ECO_SIGNOFF_DIR) \
	    HANDOFF_PREVIOUS=$(GRADE_ECO_DIR) HANDOFF_EQUAL=views/ifu.lef \
	    HANDOFF_MASKS_PREVIOUS=$(GRADE_DIR)/6_final.gds HANDOFF_MASK_OPTIONS=--base-may-change
	$(MAKE) --no-print-directory handoff-one HANDOFF_BUILD=$(WIDE_DIR) HANDOFF_SIGNOFF=$(WIDE_SIGNOFF_DIR) \
	    HANDOFF_PREVIOUS=$(METAL_FIX_DIR) HANDOFF_SPARES=1 \
	    HANDOFF_OVERLAY=grade_overlay_wide.sdc HANDOFF_RTL_LIST=$(WIDE_RTL_LIST)
	$(MAKE) --no-print-directory wide-lef-check
	$(MAKE) --no-print-directory handoff-one HANDOFF_BUILD=$(TALL_DIR) HANDOFF_SIGNOFF=$(TALL_SIGNOFF_DIR) \
	    HANDOFF_PREVIOUS=$(METAL_FIX_DIR) HANDOFF_SPARES=1
	$(MAKE) --no-print-directory tall-lef-check
	$(MAKE) --no-print-directory released-lef-check

HANDOFF_BUILD    ?= $(ECO_DIR)
HANDOFF_SIGNOFF  ?= $(ECO_SIGNOFF_DIR)
HANDOFF_PREVIOUS ?= $(BUILD_DIR)
HANDOFF_EQUAL    ?=
HANDOFF_SPARES   ?=
HANDOFF_DIR      ?= $(HANDOFF_BUILD)/handoff
# The overlay of the layout's macros, and the RTL list that it is written from
HANDOFF_OVERLAY  ?= grade_overlay.sdc
HANDOFF_RTL_LIST ?= $(RTL_LIST)

HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS TT FF

# GDS of the release that a change starts from. When it is given, the masks
# are compared layer by layer, and a changed base layer fails here unless
# HANDOFF_MASK_OPTIONS allows it.
HANDOFF_MASKS_PREVIOUS ?=
HANDOFF_MASK_OPTIONS   ?=

# Sign-off's timing files of each mode and corner that are handed off. Its
# fanout, skew and pulse-width reports stay behind, since they can be empty.
HANDOFF_TIMING  := setup.rpt hold.rpt max_slew.rpt max_capacitance.rpt min_period.rpt effective.sdc sta.tsv

# Layout, views, scan chains and grid feed points, as built and as handed off
handoff_files = \
    $(HANDOFF_BUILD)/6_final.odb               layout/ifu.odb \
    $(HANDOFF_BUILD)/6_final.gds               layout/ifu.gds \
    $(HANDOFF_BUILD)/6_final.def               layout/ifu.def \
    $(HANDOFF_BUILD)/6_final.spef              layout/ifu.spef \
    $(HANDOFF_BUILD)/6_final.v                 netlist/ifu.v \
    $(HANDOFF_BUILD)/views/ifu.lef             views/ifu.lef \
    $(HANDOFF_BUILD)/views/ifu_SS.lib          views/ifu_SS.lib \
    $(HANDOFF_BUILD)/views/ifu_TT.lib          views/ifu_TT.lib \
    $(HANDOFF_BUILD)/views/ifu_FF.lib          views/ifu_FF.lib \
    $(HANDOFF_BUILD)/views/ifu_func.sdc        views/ifu_func.sdc \
    $(HANDOFF_BUILD)/views/ifu_shift.sdc       views/ifu_shift.sdc \
    scripts/make_grade_overlay.tcl             overlay/make_grade_overlay.tcl \
    constraints/$(HANDOFF_OVERLAY)             overlay/grade_overlay.sdc \
    constraints/clock_trunk_layers.tcl         overlay/clock_trunk_layers.tcl \
    $(HANDOFF_BUILD)/reports/scan_chains.txt   scan/scan_chains.txt \
    $(HANDOFF_BUILD)/reports/macros.txt        layout/macros.txt \
    $(HANDOFF_BUILD)/2_pdn.sources.toml        power/ifu.sources.toml \
    $(HANDOFF_BUILD)/2_pdn.VDD.vsrc            power/ifu.VDD.vsrc \
    $(HANDOFF_BUILD)/2_pdn.VSS.vsrc            power/ifu.VSS.vsrc

# The routed netlist without fill, tap and decap cells comes from the finish
# stage, and the one with every cell and the supply connections is written here,
# as is the spare list of a base with spares. The macro list, for the core's
# memory test, is written from the routed DEF, and from the previous release's
# too, so that the two compare.
# The overlay is generated again from the installed kit and must equal the
# committed one. Nothing in the folder is committed.
handoff-one:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_BUILD)/overlay_check
	mkdir -p $(HANDOFF_DIR)/netlist $(LOG_DIR)
	python3 scripts/macro_list.py $(HANDOFF_BUILD)/6_final.def --output $(HANDOFF_BUILD)/reports/macros.txt
	$(if $(HANDOFF_PREVIOUS),python3 scripts/macro_list.py $(HANDOFF_PREVIOUS)/6_final.def \
	    --output $(HANDOFF_PREVIOUS)/reports/macros.txt)
	@take() { \
	    test -s "$$1" || { echo "handoff: $$1 is missing or empty"; exit 1; }; \
	    mkdir -p "$$(dirname "$(HANDOFF_DIR)/$$2")"; \
	    cp -p "$$1" "$(HANDOFF_DIR)/$$2"; \
	}; \
	set -- $(handoff_files); \
	while [ $$# -gt 0 ]; do take "$$1" "$$2"; shift 2; done; \
	for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CORNERS); do \
	        for report in $(HANDOFF_TIMING); do \
	            take $(HANDOFF_SIGNOFF)/timing/$$mode/$$corner/$$report timing/$$mode/$$corner/$$report; \
	        done; \
	    done; \
	done
	printf 'read_db %s\nwrite_verilog -include_pwr_gnd %s\n' $(HANDOFF_BUILD)/6_final.odb $(HANDOFF_DIR)/netlist/ifu_physical.v \
	    | $(LAYOUT_COMMAND) /dev/stdin > $(LOG_DIR)/handoff_netlist.log
	test -s $(HANDOFF_DIR)/netlist/ifu_physical.v
	$(if $(HANDOFF_SPARES),mkdir -p $(HANDOFF_DIR)/spares && python3 scripts/spare_list.py $(HANDOFF_BUILD)/6_final.def \
	    --output $(HANDOFF_DIR)/spares/spares.txt)
	$(if $(HANDOFF_MASKS_PREVIOUS),python3 scripts/gds_masks.py --previous $(HANDOFF_MASKS_PREVIOUS) \
	    --changed $(HANDOFF_BUILD)/6_final.gds --output $(HANDOFF_DIR)/layout/masks.txt $(HANDOFF_MASK_OPTIONS))
	tclsh scripts/make_grade_overlay.tcl $(HANDOFF_RTL_LIST) $(HANDOFF_BUILD)/overlay_check $(HANDOFF_OVERLAY) > /dev/null
	cmp $(HANDOFF_BUILD)/overlay_check/$(HANDOFF_OVERLAY) constraints/$(HANDOFF_OVERLAY)
	cmp $(HANDOFF_BUILD)/overlay_check/clock_trunk_layers.tcl constraints/clock_trunk_layers.tcl
	set -- $(handoff_files); \
	files=; \
	while [ $$# -gt 0 ]; do files="$$files --file $$1 $$2"; shift 2; done; \
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF_DIR) --signoff $(HANDOFF_SIGNOFF) --require def \
	    --layout def $(HANDOFF_BUILD)/6_final.def $(HANDOFF_DIR)/layout/ifu.def \
	    --layout gds $(HANDOFF_BUILD)/6_final.gds $(HANDOFF_DIR)/layout/ifu.gds \
	    $(if $(HANDOFF_PREVIOUS),--build $(HANDOFF_BUILD) --previous $(HANDOFF_PREVIOUS) $$files) \
	    $(foreach name,$(HANDOFF_EQUAL),--equal $(name)) \
	    $(if $(HANDOFF_MASKS_PREVIOUS),--masks layout/masks.txt)

# ============================================================================
# Abstract of the tall derivative against release 1.5's block
# ============================================================================

.PHONY: tall-lef-check tall-lef-faults

# The tall derivative keeps every port on its released edge and in its
# released order, on a new outline with new pin places and a new grid.
TALL_LEF           := $(TALL_DIR)/views/ifu.lef
TALL_LEF_RELEASED  := $(METAL_DIR)/views/ifu.lef
TALL_LEF_OPTIONS   := --supply-layers M8 M9
TALL_LEF_FAULT_DIR := build/tall_lef_faults

tall-lef-check:
	python3 scripts/lef_new_outline.py --released $(TALL_LEF_RELEASED) --lef $(TALL_LEF) $(TALL_LEF_OPTIONS)

# Each copy of the tall LEF is made bad in one way, at pins that it finds in
# the copy, and must fail with its own fault line. The tall LEF must pass
# first, so that only the change can fail a copy.
tall-lef-faults:
	rm -rf $(TALL_LEF_FAULT_DIR)/cases
	mkdir -p $(TALL_LEF_FAULT_DIR)/cases
	@test -r $(TALL_LEF) || { echo "not run: $(TALL_LEF) cannot be read"; exit 1; }; \
	status=0; \
	dir=$(TALL_LEF_FAULT_DIR)/cases; \
	good=$(TALL_LEF); \
	run_check() { \
	    python3 scripts/lef_new_outline.py --released $(TALL_LEF_RELEASED) --lef "$$1" $(TALL_LEF_OPTIONS); \
	}; \
	expect_failure() { \
	    name=$$1; fault=$$2; lef=$$3; \
	    if test "$$lef" = $$dir/$$name.lef && cmp -s $$lef $$good; then \
	        echo "$$name: the copy was not changed"; status=1; \
	    elif run_check $$lef > $$dir/$$name.log 2>&1; then \
	        echo "$$name: passed a bad input"; status=1; \
	    elif ! grep -q '^CHECK lef_new_outline FAIL ' $$dir/$$name.log; then \
	        echo "$$name: stopped without a result, see $$dir/$$name.log"; status=1; \
	    elif ! grep -qE -- "$$fault" $$dir/$$name.log; then \
	        echo "$$name: failed without a line $$fault, see $$dir/$$name.log"; status=1; \
	    else \
	        echo "$$name: $$(grep -m1 -E -- "$$fault" $$dir/$$name.log)"; \
	        echo "$$name: $$(tail -1 $$dir/$$name.log)"; \
	    fi; \
	}; \
	if run_check $$good > $$dir/good.log 2>&1; then \
	    echo "good: $$(tail -1 $$dir/good.log)"; \
	else \
	    echo "good: fails before any change, see $$dir/good.log"; status=1; \
	fi; \
	width=$$(awk '$$1 == "SIZE" {print $$2; exit}' $$good); \
	awk -v width=$$width '/^  (PIN|END)/ {signal = 0} $$1 == "USE" {signal = ($$2 == "SIGNAL")} \
	    signal && !done && $$1 == "RECT" && $$2 == 0 { \
	        sub(/RECT.*/, sprintf("RECT  %.3f %s %s %s ;", width - $$4, $$3, width, $$5)); done = 1} {print}' \
	    $$good > $$dir/other_edge.lef; \
	awk 'FNR == 1 {pass++} /^  PIN / {pin = $$2} /^  (PIN|END)/ {signal = 0} $$1 == "USE" {signal = ($$2 == "SIGNAL")} \
	    pass == 1 && signal && $$1 == "RECT" && $$2 == 0 { \
	        if (first == "" || $$3 + 0 < low[first]) {second = first; first = pin} \
	        else if (second == "" || $$3 + 0 < low[second]) second = pin; \
	        low[pin] = $$3 + 0; rect[pin] = $$0} \
	    pass == 2 && signal && $$1 == "RECT" && pin == first {$$0 = rect[second]} \
	    pass == 2 && signal && $$1 == "RECT" && pin == second {$$0 = rect[first]} \
	    pass == 2 {print}' $$good $$good > $$dir/swapped.lef; \
	awk '/^  (PIN|END)/ {signal = 0} $$1 == "USE" {signal = ($$2 == "SIGNAL")} \
	    signal && !done && $$1 == "LAYER" {sub(/LAYER [^ ]+/, "LAYER " ($$2 == "M4" ? "M5" : "M4")); done = 1} {print}' \
	    $$good > $$dir/layer.lef; \
	sed '0,/DIRECTION INPUT ;/s//DIRECTION OUTPUT ;/' $$good > $$dir/direction.lef; \
	sed "s/^  SIZE .* ;$$/$$(grep -m1 '^  SIZE ' $(TALL_LEF_RELEASED))/" $$good > $$dir/released_size.lef; \
	expect_failure other_edge '^FAIL pin [^ ]+ is on the east edge, released on the west edge$$' $$dir/other_edge.lef; \
	expect_failure swapped '^FAIL west edge: pin [^ ]+ now comes before pin [^ ]+$$' $$dir/swapped.lef; \
	expect_failure layer '^FAIL pin [^ ]+ has M[0-9]+ .*, released M[0-9]+ ' $$dir/layer.lef; \
	expect_failure direction '^FAIL pin [^ ]+ direction OUTPUT, released INPUT$$' $$dir/direction.lef; \
	expect_failure released_size '^FAIL size [^ ]+ BY [^ ]+ equals the released size$$' $$dir/released_size.lef; \
	expect_failure released '^FAIL size [^ ]+ BY [^ ]+ equals the released size$$' $(TALL_LEF_RELEASED); \
	expect_failure missing '^not run: ' $$dir/absent.lef; \
	exit $$status

# ============================================================================
# Abstracts of the derivatives against their first releases
# ============================================================================

.PHONY: released-lef-check released-lef-faults

# Both derivatives are laid out again from release 1.9's RTL on the outline,
# pins, macros and grid of their first release, so each LEF must equal that
# release's by checksum (runs/released_lefs.sha256).
RELEASED_LEF_SUMS       := runs/released_lefs.sha256
RELEASED_LEFS           := ifu_wide_data:$(WIDE_DIR)/views/ifu.lef ifu_tall:$(TALL_DIR)/views/ifu.lef
RELEASED_LEF_FAULT_DIR  := build/released_lef_faults

# $(call released_lef_run,LAYOUT:LEF ...) compares each LEF with its sum.
define released_lef_run
	@status=0; \
	for entry in $(1); do \
	    name=$${entry%%:*}; lef=$${entry#*:}; \
	    sum=$$(awk -v name=$$name '$$2 == name {print $$1}' $(RELEASED_LEF_SUMS)); \
	    if test -z "$$sum"; then echo "$$name: not run, no sum in $(RELEASED_LEF_SUMS)"; status=1; continue; fi; \
	    if ! test -r $$lef; then echo "$$name: not run, $$lef cannot be read"; status=1; continue; fi; \
	    built=$$(sha256sum $$lef | cut -d' ' -f1); \
	    if test "$$built" = "$$sum"; then echo "$$name: $$lef equals its release's LEF ($$(echo $$sum | cut -c1-8))"; \
	    else echo "$$name: $$lef differs from its release's LEF (sha256 $$built against $$sum)"; status=1; fi; \
	done; \
	if test $$status = 0; then echo "CHECK released_lefs PASS 0 0"; else echo "CHECK released_lefs FAIL - 0"; fi; \
	exit $$status
endef

released-lef-check:
	$(call released_lef_run,$(RELEASED_LEFS))

# A copy of the tall LEF with one pin's shape moved by one grid step must fail.
released-lef-faults:
	rm -rf $(RELEASED_LEF_FAULT_DIR)
	mkdir -p $(RELEASED_LEF_FAULT_DIR)
	awk '$$1 == "RECT" && !done {$$2 = sprintf("%.3f", $$2 + 0.001); done = 1} {print}' $(TALL_DIR)/views/ifu.lef \
	    > $(RELEASED_LEF_FAULT_DIR)/moved.lef
	! cmp -s $(RELEASED_LEF_FAULT_DIR)/moved.lef $(TALL_DIR)/views/ifu.lef
	if $(MAKE) --no-print-directory released-lef-check RELEASED_LEFS=ifu_tall:$(RELEASED_LEF_FAULT_DIR)/moved.lef \
	    > $(RELEASED_LEF_FAULT_DIR)/moved.log 2>&1; then \
	    echo "moved: passed a bad input"; exit 1; \
	fi
	grep -q '^CHECK released_lefs FAIL' $(RELEASED_LEF_FAULT_DIR)/moved.log
	grep -m1 'differs' $(RELEASED_LEF_FAULT_DIR)/moved.log
