# ============================================================================
# 9_metal_database.tcl
# Database of the patched base from its spliced DEF
# ============================================================================

source flow/settings.tcl

read_physical_libraries
read_def $build_dir/7_metal.def
set block [ord::get_db_block]

# Placement status and dont_touch as the patched database holds them
set statuses 0
set held     0
set channel [open $build_dir/patch/flags.txt]
while {[gets $channel line] >= 0} {
    lassign [split $line " "] kind name status hold
    if {$kind eq "cell"} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "metal database: no cell $name"
        }
        if {[$inst getPlacementStatus] ne $status} {
            $inst setPlacementStatus $status
            incr statuses
        }
        if {$hold} {
            $inst setDoNotTouch 1
            incr held
        }
    } else {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "metal database: no net $name"
        }
        $net setDoNotTouch 1
        incr held
    }
}
close $channel
puts "metal database: $statuses placement statuses restored, $held cells and nets held dont_touch"

write_db $build_dir/7_eco.odb
