source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] edit.tcl]

# the timer runs on one thread in this stage, while the global and detailed
# routers take the stage's threads. OpenROAD's own tests saw repair_timing
# after an incremental global route part between runs on several timer
# threads, and repeat on one.
sta::set_thread_count 1

read_kit_corners
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)

# global route
# the same adjustment as placement saw, so that congestion agrees
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25
global_route -congestion_report_file $build/route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# repair on the routed estimate
# the tree and the global routes lengthen the placed paths, so setup and hold
# are repaired once more before the wires are drawn. Slew and capacitance keep
# a margin, so that the router inherits no net near the limits.
set before [cell_snapshot]
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
set_case_analysis 0 [get_ports scan_en]
puts "after the repair, before legalisation:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# legalisation moves only new and resized cells. In run 14 it moved every
# cell near a new buffer, 7,067 um in all, and lost 140 ps.
legalise_changed $before
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/route.congestion.rpt
global_connect
check_supplies global_route
write_checkpoint global_route

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/global_route.timing.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ASAP7's technology LEF carries no antenna rules, so the check is run but
# finds nothing to repair.
check_antennas -report_file $build/route.antenna.rpt

# detailed route, on the layers set above
detailed_route \
    -output_drc $build/route.drc.rpt \
    -output_maze $build/route.maze.log \
    -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -save_guide_updates \
    -verbose 1
write_checkpoint route
check_antennas -report_file $build/route.antenna.rpt
