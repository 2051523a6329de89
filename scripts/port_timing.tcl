source flow/common.tcl

# one corner a session, on the database and SPEF named by CHECK_DB and
# CHECK_SPEF. The SPEF is read ahead of the constraints, as sign-off does, so
# that the budgets refer to the same registers.
set corner $::env(CHECK_CORNER)
read_kit_corner $corner
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_constraints

# worst setup and hold slack of every port but the clocks
proc slack {port side} {
    set value [get_property $port slack_$side]
    expr {abs($value) > 1e6 ? "" : [format %.1f $value]}
}
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
set csv [open $::env(PORT_TIMING_CSV) w]
puts $csv "# written by scripts/port_timing.tcl from [file tail $::env(CHECK_DB)] and [file tail $::env(CHECK_SPEF)], [dict get {slow SS fast FF} $corner], func"
puts $csv "port,direction,setup_slack_ps,hold_slack_ps"
set count 0
foreach entry [lsort -dictionary -index 0 [lmap port [get_ports *] {list [get_full_name $port] $port}]] {
    lassign $entry name port
    set direction [get_property $port direction]
    if {$direction ni {input output} || $name in $clock_ports} {
        continue
    }
    puts $csv "$name,$direction,[slack $port max],[slack $port min]"
    incr count
}
close $csv
puts "port timing at [dict get {slow SS fast FF} $corner]: $count ports written to $::env(PORT_TIMING_CSV)"
