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

set held_nets   0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $changed_nets} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set shapes  [odb::dbWireShapeItr]
    set shape   [odb::dbShape]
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
        incr held_shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held_nets
}
puts "metal route: $held_nets nets held as special wiring, $held_shapes shapes"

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
set violations [regexp -all -line {^violation type} [exec cat $drc_file]]
if {$violations > 0} {
    error "route: $violations router violations remain, listed in $drc_file"
}
puts "route: no router violation"

write_def $build_dir/7_route_scratch.def
