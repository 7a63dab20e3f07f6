# ============================================================================
# ifu_grades.tcl
# Core clock period and core port budgets of each speed grade, in ps
# ============================================================================

# The functional SDC takes the grade named by the Tcl or environment variable
# IFU_GRADE, 850 when neither is set. Shift mode keeps the 850 MHz figures at
# every grade, since its clocks and budgets do not change.

# 850 MHz: the specification's own budgets (Specification, section 9.1).
set ::ifu_grade_table(850) {
    period          1176
    dec_out          470
    dec_ready        500
    bru_in           640
    bru_out          470
    itlb_req_out     530
    itlb_resp        590
    itlb_req_ready   590
    rfl_in           530
    rfl_out          530
}

# 950 MHz: each budget keeps its share of the core period, the 850 MHz
# budget over 1,176 ps rounded up to 0.1%, and is rounded up to 1 ps
# (Specification, section 11.2).
set ::ifu_grade_period(950) 1052
set ::ifu_grade_share {
    dec_out          40.0
    dec_ready        42.6
    bru_in           54.5
    bru_out          40.0
    itlb_req_out     45.1
    itlb_resp        50.2
    itlb_req_ready   50.2
    rfl_in           45.1
    rfl_out          45.1
}

proc ifu_requested_grade {} {
    if {[info exists ::IFU_GRADE]} {
        return $::IFU_GRADE
    }
    if {[info exists ::env(IFU_GRADE)] && $::env(IFU_GRADE) ne ""} {
        return $::env(IFU_GRADE)
    }
    return 850
}

# The layout, from IFU_BASE: the derivative with 256x256 data macros (wide)
# takes an overlay of its own, since the overlay names the macros that it
# derates.
proc ifu_requested_base {} {
    if {[info exists ::IFU_BASE]} {
        return $::IFU_BASE
    }
    if {[info exists ::env(IFU_BASE)] && $::env(IFU_BASE) ne ""} {
        return $::env(IFU_BASE)
    }
    return released
}

proc ifu_overlay {} {
    if {[ifu_requested_base] eq "wide"} {
        return grade_overlay_wide.sdc
    }
    return grade_overlay.sdc
}

# The period and budgets of a grade, as a dictionary
proc ifu_grade_budgets {grade} {
    if {[info exists ::ifu_grade_table($grade)]} {
        return $::ifu_grade_table($grade)
    }
    if {![info exists ::ifu_grade_period($grade)]} {
        error "ifu_grades.tcl: no speed grade $grade"
    }
    set period $::ifu_grade_period($grade)
    set budgets [dict create period $period]
    foreach {name share} $::ifu_grade_share {
        dict set budgets $name [expr {int(ceil($share * $period / 100.0))}]
    }
    return $budgets
}
