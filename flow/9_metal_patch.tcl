# ============================================================================
# 9_metal_patch.tcl
# Metal-only patch on the routed base with spares
# ============================================================================

source flow/settings.tcl

set start_dir  $::env(METAL_START_DIR)
set patch_file $::env(METAL_PATCH)
set patch_dir  $build_dir/patch

read_corner_libraries
read_db $start_dir/6_final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $patch_dir

# ============================================================================
# Queries
# ============================================================================

# The netlist writes brackets in names escaped, and the start keeps them so.
proc escaped {name} {
    return [string map {\[ \\\[ \] \\\]} [string map {\\\[ \[ \\\] \]} $name]]
}

proc find_instance {name} {
    foreach form [list $name [escaped $name]] {
        set inst [$::block findInst $form]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "patch: no instance $name"
}

proc find_iterm {inst_name pin} {
    set iterm [[find_instance $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "patch: $inst_name has no pin $pin"
    }
    return $iterm
}

proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

# A spare is free while its output is open and every input is on a tie of
# its cluster.
proc spare_is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                return 0
            }
        } elseif {$net eq "NULL" || ![string match spare_*_tie* [net_driver $net]]} {
            return 0
        }
    }
    return 1
}

# The free spare of a master nearest, in sum of distances, to the pins that
# it will join
proc nearest_free_spare {master pins taken} {
    set best ""
    set best_cost 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] || [string match spare_*_tie $name] ||
            [[$inst getMaster] getName] ne $master || $name in $taken || ![spare_is_free $inst]} {
            continue
        }
        lassign [pin_centre [lindex [$inst getITerms] 0]] x y
        set cost 0
        foreach iterm $pins {
            lassign [pin_centre $iterm] px py
            incr cost [expr {abs($px - $x) + abs($py - $y)}]
        }
        if {$best eq "" || $cost < $best_cost} {
            set best $inst
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "patch: no free spare $master"
    }
    return $best
}

# ============================================================================
# Start record
# ============================================================================

proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set terms [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        lappend terms {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_pins [net_pins]

# ============================================================================
# Patch
# ============================================================================

# The patch file sets metal_spares, a role, master and the start pins that
# the spare serves for each spare, and metal_connections, a target pin and a
# source pin for each connection, and metal_open_outputs, the output pins
# that it leaves open. A target is a start cell's input pin, or role/PIN for a spare's
# input or output; a source names the net to join by a pin on it.
# Two lists are optional: metal_net_names, a spare's output pin and the name
# of the net that it starts, and metal_branches, a pin on each net that keeps
# its wires and gains only new pins, such as a clock leaf that takes a spare
# flop, whose new pins the router joins by a branch.
source $patch_file
foreach name {metal_spares metal_connections metal_open_outputs} {
    if {![info exists $name]} {
        error "patch $patch_file: $name is not set"
    }
}
foreach name {metal_net_names metal_branches} {
    if {![info exists $name]} {
        set $name {}
    }
}

proc pin_of {spec} {
    lassign [split $spec /] owner pin
    if {[dict exists $::spare_of $owner]} {
        set iterm [[dict get $::spare_of $owner] findITerm $pin]
        if {$iterm eq "NULL"} {
            error "patch: spare $owner has no pin $pin"
        }
        return $iterm
    }
    set slash [string last / $spec]
    return [find_iterm [string range $spec 0 [expr {$slash - 1}]] [string range $spec [expr {$slash + 1}] end]]
}

set spare_of [dict create]
set taken {}
foreach {role master served} $metal_spares {
    set spare [nearest_free_spare $master [lmap spec $served {pin_of $spec}] $taken]
    dict set spare_of $role $spare
    lappend taken [$spare getName]
    puts "patch: $role takes [$spare getName] ($master)"
}

# Sources are resolved on the start's connections, before any edit.
set branch_nets [lmap spec $metal_branches {
    set net [[pin_of $spec] getNet]
    if {$net eq "NULL"} {
        error "patch: branch pin $spec has no net"
    }
    $net getName
}]
set resolved {}
foreach {target source} $metal_connections {
    set source_iterm [pin_of $source]
    set net [$source_iterm getNet]
    if {$net eq "NULL" && [$source_iterm isOutputSignal]} {
        set net_name metal_[[$source_iterm getInst] getName]_[[$source_iterm getMTerm] getName]
        if {[dict exists $metal_net_names $source]} {
            set net_name [dict get $metal_net_names $source]
        }
        set net [odb::dbNet_create $block $net_name]
        set inst [$source_iterm getInst]
        set hold [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $source_iterm connect $net
        $inst setDoNotTouch $hold
    } elseif {$net eq "NULL"} {
        error "patch: source $source has no net"
    }
    lappend resolved [list [pin_of $target] $net $target]
}

# Spares and their ties are dont_touch, which bars any edit of their pins, so
# each touched cell and net is freed for the edit and held again after it.
set held {}
foreach entry $resolved {
    lassign $entry iterm net target
    foreach object [list [$iterm getInst] $net [$iterm getNet]] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
}
foreach entry $resolved {
    lassign $entry iterm net target
    if {![$iterm isInputSignal]} {
        error "patch: target $target is no input pin"
    }
    $iterm disconnect
    $iterm connect $net
}
foreach object $held {
    $object setDoNotTouch 1
}

# Outputs that the patch leaves open: the cell stays in place, and its net
# goes when no other pin is on it.
set removed_nets {}
foreach spec $metal_open_outputs {
    set iterm [pin_of $spec]
    if {![$iterm isOutputSignal]} {
        error "patch: $spec is no output pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "patch: $spec is open already"
    }
    $iterm disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        lappend removed_nets [$net getName]
        odb::dbNet_destroy $net
    } else {
        error "patch: $spec leaves [$net getName] with other pins and no driver"
    }
}

# ============================================================================
# Checks of the patch
# ============================================================================

# No cell was added, removed, moved or given another master.
set end_cells [dict create]
foreach inst [$block getInsts] {
    dict set end_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
if {$end_cells ne $start_cells} {
    error "patch: the cells differ from the start's"
}

# Every changed net with loads has exactly one driver.
set changed_nets {}
set end_pins [net_pins]
dict for {name terms} $end_pins {
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $terms} {
        lappend changed_nets $name
    }
}
foreach name $changed_nets {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$loads > 0 && $drivers != 1} {
        error "patch: net $name has $drivers drivers and $loads loads"
    }
}

# A branch net keeps every start pin.
set branches {}
foreach name $branch_nets {
    set start_terms [dict get $start_pins $name]
    set end_terms [dict get $end_pins $name]
    set lost [lmap term $start_terms {expr {$term in $end_terms ? [continue] : $term}}]
    if {[llength $lost]} {
        error "patch: branch net $name loses [join $lost { }]"
    }
    set gained [lmap term $end_terms {expr {$term in $start_terms ? [continue] : $term}}]
    if {[llength $gained]} {
        dict set branches $name $gained
    }
}

# ============================================================================
# Outputs
# ============================================================================

# The changed nets lose their wires; the router of the next stage draws them
# again with every other wire held. A branch net keeps its wires, and the
# router adds a branch to each new pin.
foreach name $changed_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL" && ![dict exists $branches $name]} {
        odb::dbWire_destroy $wire
    }
}

set channel [open $patch_dir/changed_nets.txt w]
foreach name [lsort $changed_nets] {
    puts $channel $name
}
close $channel

set channel [open $patch_dir/branch_nets.txt w]
foreach name [lsort [dict keys $branches]] {
    puts $channel "$name [join [dict get $branches $name] " "]"
}
close $channel

set channel [open $patch_dir/patch.rpt w]
puts $channel "start       $start_dir/6_final.odb"
puts $channel "patch       $patch_file"
dict for {role spare} $spare_of {
    lassign [$spare getLocation] x y
    puts $channel [format "spare       %-20s %-28s %-22s at %.3f %.3f um" $role [$spare getName] \
        [[$spare getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach entry $resolved {
    lassign $entry iterm net target
    puts $channel [format "connection  %-40s %s" $target [$net getName]]
}
foreach name [lsort $changed_nets] {
    set before [expr {[dict exists $start_pins $name] ? [llength [dict get $start_pins $name]] : 0}]
    puts $channel [format "changed net %-40s pins %d -> %d" $name $before [llength [dict get $end_pins $name]]]
}
foreach name [lsort $removed_nets] {
    puts $channel [format "removed net %-40s pins %d -> 0" $name [llength [dict get $start_pins $name]]]
}
foreach name [lsort [dict keys $branches]] {
    puts $channel [format "branch      %-40s wires kept, new %s" $name [join [dict get $branches $name] " "]]
}
puts $channel "cells added 0, removed 0, moved 0, resized 0"
close $channel
puts [exec cat $patch_dir/patch.rpt]

# A DEF holds neither dont_touch nor the placement status that the database
# keeps, so both are written here for the database of the change.
set channel [open $patch_dir/flags.txt w]
foreach inst [$block getInsts] {
    puts $channel "cell [$inst getName] [$inst getPlacementStatus] [$inst isDoNotTouch]"
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $channel "net [$net getName] 1"
    }
}
close $channel

write_db      $build_dir/7_patch.odb
write_def     $build_dir/7_patch.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $build_dir/7_patch.v
