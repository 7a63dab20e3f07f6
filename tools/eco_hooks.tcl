# ============================================================================
# eco_hooks.tcl
# laypnr options of the functional ECO stage
# ============================================================================

# Repair effort of a small patch
# laypnr weighs the area of its repair against slack, and stops short of a
# miss that costs more area than its share of the period. An ECO patch of a
# few dozen cells may spend area freely, so every missing end is closed.
proc patch_repair_effort {} {
    set_opt_config -area_per_period 30 -close_reachable 1
}
