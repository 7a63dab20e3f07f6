# ============================================================================
# eco_netlist.tcl
# Connectivity of a netlist or database as text
# ============================================================================

# Reads NETLIST_INPUT (.odb, or a synthesized .v) and writes NETLIST_OUTPUT
# with a line for every port, cell and cell pin:
#   port NAME DIRECTION NET
#   cell NAME MASTER
#   pin  CELL PIN DIRECTION NET      (NET is - for an open pin)

source flow/settings.tcl

set input  $::env(NETLIST_INPUT)
set output $::env(NETLIST_OUTPUT)

if {[file extension $input] eq ".odb"} {
    read_db $input
} else {
    read_physical_libraries
    read_verilog $input
    link_design $design
}
set block [ord::get_db_block]

set channel [open $output w]
foreach bterm [$block getBTerms] {
    puts $channel "port [$bterm getName] [$bterm getIoType] [[$bterm getNet] getName]"
}
foreach inst [$block getInsts] {
    puts $channel "cell [$inst getName] [[$inst getMaster] getName]"
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
        puts $channel "pin [$inst getName] [$mterm getName] [$mterm getIoType] $net_name"
    }
}
close $channel
puts "eco_netlist: [llength [$block getInsts]] cells written to $output"
