# ============================================================================
# 9_metal_route.tcl
# Routing of the nets that the metal-only patch changed
# ============================================================================

source flow/settings.tcl

set patch_dir $build_dir/patch

# The router also moves neighbours and trunks of a routed database, whatever
# their wire type, so this scratch session reads the patched DEF and holds
# every other net as special wiring, which the router never moves. Only the
# changed nets' wires are taken from it.
read_physical_libraries
read_def $build_dir/7_patch.def
set block [ord::get_db_block]

set channel [open $patch_dir/changed_nets.txt]
set changed_nets [split [string trim [read $channel]] \n]
close $channel

# ============================================================================
# Held wires
# ============================================================================

# A net's wires as special wiring of the same net; returns the shape count
proc hold_wires {net} {
    set wire    [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    set shapes  [odb::dbWireShapeItr]
    set shape   [odb::dbShape]
    set count   0
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set tech_via [$shape getTechVia]
            if {$tech_via ne "NULL"} {
                odb::dbSBox_create $special $tech_via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getVia] $x $y NONE
            }
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    return $count
}

set held_nets   0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $changed_nets} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        continue
    }
    incr held_shapes [hold_wires $net]
    $net setSpecial
    incr held_nets
}
puts "metal route: $held_nets nets held as special wiring, $held_shapes shapes"

# ============================================================================
# Branches
# ============================================================================

# A branch net is routed between its new pins and one old pin alone. Its
# wires stay on it as special wiring, which the router does not move, and
# its other old pins are parked, in this session only, on a special net of
# their own, which the router does not route. The splice then adds the
# branch to the net's wires.
set branch_file $patch_dir/branch_nets.txt
set branches {}
if {[file exists $branch_file]} {
    set channel [open $branch_file]
    foreach line [split [string trim [read $channel]] \n] {
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields]} {
            dict set branches [lindex $fields 0] [lrange $fields 1 end]
        }
    }
    close $channel
}

proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

dict for {name new_pins} $branches {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "metal route: no branch net $name"
    }
    if {[llength [$net getBTerms]]} {
        error "metal route: branch net $name has ports"
    }
    if {[$net getWire] eq "NULL"} {
        error "metal route: branch net $name has no wires"
    }
    set added {}
    set old {}
    foreach iterm [$net getITerms] {
        if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $new_pins} {
            lappend added $iterm
        } else {
            lappend old $iterm
        }
    }
    if {[llength $added] != [llength $new_pins]} {
        error "metal route: branch net $name lacks some of its new pins $new_pins"
    }
    # A small input pin among neighbours' held wires can have no access
    # point left, so the branch starts at the driver or at a clock pin.
    set candidates [lmap iterm $old {
        expr {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" ? $iterm : [continue]}
    }]
    if {![llength $candidates]} {
        set candidates $old
    }
    set anchor ""
    set anchor_cost 0
    foreach iterm $candidates {
        lassign [pin_point $iterm] x y
        set cost 0
        foreach new $added {
            lassign [pin_point $new] nx ny
            incr cost [expr {abs($nx - $x) + abs($ny - $y)}]
        }
        if {$anchor eq "" || $cost < $anchor_cost} {
            set anchor $iterm
            set anchor_cost $cost
        }
    }
    hold_wires $net
    set parked [odb::dbNet_create $block metal_released_$name]
    $parked setSpecial

    foreach iterm $old {
        if {$iterm ne $anchor} {
            $iterm disconnect
            $iterm connect $parked
        }
    }
    puts "metal route: branch of $name from [[$anchor getInst] getName]/[[$anchor getMTerm] getName] to $new_pins"
}

# ============================================================================
# Routing
# ============================================================================

# The change keeps M5 and above, with the clock trunks and the supply mesh
# on M6 to M9, so its nets stay on M2 to M4. M4 is the lowest top layer that
# the router takes, since the macros' pins stand on M4.
# A functional ECO, whose base layers change anyway, may name other layers.
set metal_layers M2-M4
if {[info exists ::env(ECO_SIGNAL_LAYERS)] && $::env(ECO_SIGNAL_LAYERS) ne ""} {
    set metal_layers $::env(ECO_SIGNAL_LAYERS)
}
set_routing_layers -signal $metal_layers
global_route -verbose
lassign [split $metal_layers -] bottom top
set drc_file $build_dir/reports/7_route_drc.rpt
file mkdir $build_dir/reports
detailed_route -output_drc $drc_file -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# A branch net's held wires still land on the old pins that this session
# parks on a net of their own, so the router marks them as shorts, spacing
# and minimum area faults. In the change those pins are on the branch net
# again. A mark of a branch net and its parked pins alone is therefore no
# violation, and nor is a mark that lies farther than 0.1 um from any metal
# routed in this session, since it is among the start's own shapes, which
# the change keeps.
proc routed_boxes {names} {
    set boxes {}
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            continue
        }
        set shapes [odb::dbWireShapeItr]
        set shape  [odb::dbShape]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $boxes
}

proc parked_mark {text} {
    if {![regexp {srcs:([^\n]*)} $text -> sources]} {
        return 0
    }
    set owners [lsort -unique [lmap source [regexp -all -inline {\S+} $sources] {
        expr {[string match net:* $source] ? [regsub {^metal_released_} [string range $source 4 end] {}] : "-"}
    }]]
    return [expr {[llength $owners] == 1 && [dict exists $::branches [lindex $owners 0]]}]
}

proc near_routed {text boxes} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text -> x0 y0 x1 y1]} {
        return 1
    }
    set margin [expr {round(0.1 * $dbu)}]
    lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] x0 y0 x1 y1
    foreach box $boxes {
        lassign $box a0 b0 a1 b1
        if {$x0 <= $a1 + $margin && $a0 - $margin <= $x1 && $y0 <= $b1 + $margin && $b0 - $margin <= $y1} {
            return 1
        }
    }
    return 0
}

set report [exec cat $drc_file]
set violations [regexp -all -line {^violation type} $report]
if {[dict size $branches]} {
    set boxes [routed_boxes $changed_nets]
    set violations 0
    set held_marks 0
    foreach text [lrange [split [string map [list "violation type" \x01] $report] \x01] 1 end] {
        if {![parked_mark $text] && [near_routed $text $boxes]} {
            incr violations
            puts "route: [string map {"\n" " " "\t" ""} [string trim $text]]"
        } else {
            incr held_marks
        }
    }
    puts "route: $held_marks marks of parked pins or of held shapes alone"
}
if {$violations > 0} {
    error "route: $violations router violations remain, listed in $drc_file"
}
puts "route: no router violation"

write_def $build_dir/7_route_scratch.def
