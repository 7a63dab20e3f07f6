# ============================================================================
# patch_dump.tcl
# Lists of a logic patch as plain lines
# ============================================================================

source [lindex $argv 0]

foreach entry $eco_new_instances {
    puts "instance [lindex $entry 0] [lindex $entry 1]"
}
foreach entry $eco_new_flops {
    puts "flop [lindex $entry 0] [lindex $entry 1]"
}
foreach name $eco_new_nets {
    puts "net $name"
}
foreach entry $eco_connections {
    puts "connection [lindex $entry 0] [lindex $entry 1] [lindex $entry 2]"
}
foreach name $eco_removed_instances {
    puts "removed $name"
}
if {[info exists eco_sites]} {
    foreach entry $eco_sites {
        puts "site [lindex $entry 0] [lindex $entry 1]"
    }
}
