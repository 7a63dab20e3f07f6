# ============================================================================
# layout.mk
# Clock tree, routing, ECO, finish and views of the fetch unit
# ============================================================================

.PHONY: cts route eco finish views

VIEW_DIR     := $(BUILD_DIR)/views
VIEW_CORNERS := SS TT FF
SHIFT_SDC    := constraints/ifu_shift.sdc

cts_inputs    = $(BUILD_DIR)/3_place.odb $(CONSTRAINTS) flow/settings.tcl $(LAYOUT_HOOKS) flow/4_cts.tcl
route_inputs  = $(BUILD_DIR)/4_cts.odb $(CONSTRAINTS) flow/settings.tcl $(LAYOUT_HOOKS) flow/5_route.tcl
eco_inputs    = $(BUILD_DIR)/5_route.odb $(CONSTRAINTS) flow/settings.tcl $(LAYOUT_HOOKS) flow/7_eco.tcl
finish_inputs = $(BUILD_DIR)/7_eco.odb $(CONSTRAINTS) flow/settings.tcl $(LAYOUT_HOOKS) flow/6_finish.tcl flow/gds_merge.py
views_inputs  = $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef $(CONSTRAINTS) flow/settings.tcl $(LAYOUT_HOOKS) flow/6_views.tcl

final_files = $(addprefix $(BUILD_DIR)/6_final.,odb def v gds spef)
view_files  = $(VIEW_DIR)/ifu.lef $(VIEW_DIR)/ifu_func.sdc $(VIEW_DIR)/ifu_shift.sdc $(VIEW_CORNERS:%=$(VIEW_DIR)/ifu_%.lib)

# $(call view_session,CORNER,MODE)
view_session = VIEW_CORNER=$(1) VIEW_MODE=$(2) $(call layout_stage,6_views)

# ============================================================================
# Stages
# ============================================================================

cts: place
	$(call stage,cts,$(cts_inputs),$(BUILD_DIR)/4_cts.odb,$(call layout_stage,4_cts))

route: cts
	$(call stage,route,$(route_inputs),$(BUILD_DIR)/5_route.odb,$(call layout_stage,5_route))

# The ECO runs on the routed database ahead of the finish, and passes the
# database on unchanged when nothing misses.
eco: route
	$(call stage,eco,$(eco_inputs),$(BUILD_DIR)/7_eco.odb,$(call layout_stage,7_eco))

finish: eco
	$(call stage,finish,$(finish_inputs),$(final_files),$(call layout_stage,6_finish))

# Each corner's Liberty and each mode's SDC come from a session of their own.
views: finish
	$(call stage,views,$(views_inputs),$(view_files),$(foreach corner,$(VIEW_CORNERS),$(call view_session,$(corner),func) &&) SDC=$(SHIFT_SDC) $(call view_session,SS,shift))
