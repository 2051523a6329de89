source [file join [file dirname [info script]] common.tcl]

read_kit_corners
read_db $build/cts_legal.odb
set ::clock_tree_built 1
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# mirroring
# optimize_mirroring takes its candidates in the order of a hash table keyed
# by the nets' addresses, and nets of equal length keep that order. Inside
# the tree stage the addresses depend on what the timer's threads allocated
# before, and runs 20, 21 and 22 mirrored 29,545, 29,547 and 29,546 cells of
# one database. Read afresh by one thread, the database gives the same
# mirroring every time.
optimize_mirroring
check_placement -verbose
global_connect
check_supplies cts
check_constrained cts

write_checkpoint cts

# reports
estimate_parasitics -placement
report_clock_skew -digits 1 > $build/cts.skew.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/cts.timing.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $build/cts.hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
