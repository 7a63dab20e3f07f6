# ============================================================================
# held_flags.tcl
# Dont_touch and placement status of a database as text
# ============================================================================

# Reads HELD_DATABASE and writes HELD_OUTPUT, sorted: a line for every cell
# with its placement status and dont_touch flag, and one for every net that
# carries dont_touch. A DEF carries neither, so a database rebuilt from one
# must have them restored.

read_db $::env(HELD_DATABASE)
set block [ord::get_db_block]

set lines {}
foreach inst [$block getInsts] {
    lappend lines "cell [$inst getName] [$inst getPlacementStatus] [$inst isDoNotTouch]"
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend lines "net [$net getName] 1"
    }
}

set channel [open $::env(HELD_OUTPUT) w]
puts $channel [join [lsort $lines] \n]
close $channel
puts "held flags: [llength $lines] lines written to $::env(HELD_OUTPUT)"
