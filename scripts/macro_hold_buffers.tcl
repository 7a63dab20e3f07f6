# ============================================================================
# macro_hold_buffers.tcl
# Hold buffers in front of each macro input pin
# ============================================================================

# Counts, for every signal input pin of a macro, the hold buffers that stand
# in a chain of single loads ahead of it, and prints how many pins have each
# count. The floorplan keeps room for about five at each pin.

set database $::env(CHECK_DATABASE)
if {![file exists $database]} {
    error "macro hold buffers: no database $database"
}
read_db $database
set block [ord::get_db_block]

set histogram [dict create]
set worst_pin ""
set worst 0
set pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
            continue
        }
        incr pins
        set count 0
        set net [$iterm getNet]
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set cell [$driver getInst]
            if {![string match hold* [$cell getName]] || [llength [$net getITerms]] != 2} {
                break
            }
            incr count
            set net [[$cell findITerm A] getNet]
        }
        dict incr histogram $count
        if {$count > $worst} {
            set worst $count
            set worst_pin "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {$pins == 0} {
    error "macro hold buffers: no macro input pin found"
}
puts "macro input pins: $pins"
foreach count [lsort -integer [dict keys $histogram]] {
    puts [format "  %2d hold buffers: %5d pins" $count [dict get $histogram $count]]
}
puts "most: $worst, at $worst_pin"
