source [file join [file dirname [info script]] common.tcl]

read_kit_corners
read_db $build/route.odb
set ::clock_tree_built 1
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# routed parasitics
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/eco.before.spef
read_spef -corner slow $build/eco.before.spef
read_spef -corner fast $build/eco.before.spef
puts "before the ECO:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# every cell as it stands, to find what the repair changes
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# repair on the extracted wires
# only the endpoints that still miss are touched, and their nets are rerouted.
# Setup is repaired by sizing and swaps alone, since rebuffering needs the
# global routes of a net, which a routed database lacks (RSZ-0074).
global_route -start_incremental
repair_timing -setup -setup_margin 0 -max_passes 10 -skip_buffering -skip_gate_cloning
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# the wires of every net on a new, resized or moved cell go, so that the
# router draws them again
set changed 0
set rerouted [dict create]
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set rerouted [$net getName] $net
        }
    }
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "cells changed: $changed, nets rerouted: [dict size $rerouted]"
global_route -end_incremental
global_connect
check_supplies eco

detailed_route \
    -output_drc $build/eco.drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -verbose 1
write_checkpoint eco
