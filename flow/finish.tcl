source [file join [file dirname [info script]] common.tcl]

read_kit_corners
read_db $build/$::env(FINISH_FROM).odb
set ::clock_tree_built 1
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl

# fill
# fill cells of every flavour, since a filler must match the implant of its
# neighbours. Decap cells are left out, because placed after routing they can
# break spacing to the wires already drawn.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies final
check_grid final
check_macros

# a net named like an instance is refused by Verilog readers, and a SPEF reads
# its nodes as the instance's pins, so every such net gets a suffix
set renamed 0
foreach net [[ord::get_db_block] getNets] {
    if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "nets renamed apart from instances: $renamed"
write_checkpoint final
write_def $build/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $build/final.v

# extraction with the platform's rules, one set for both corners
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef

# reports at both corners
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/final.timing.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $build/final.hold.rpt
report_checks -path_delay max -corner slow -format summary -group_path_count 5000 > $build/final.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final.electrical.rpt
set electrical [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
puts "electrical violations: $electrical"
report_clock_skew -digits 1 > $build/final.skew.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
write_sdc -no_timestamp $build/final.sdc

# layout picture without the power grid
gui::show {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::fit
    save_image -width 2400 $::build/final.png
} false

# a pin over a limit stops the flow here, with the reports and the picture
# written and the database taken away, so that no view is made from it
if {[lindex $electrical 1] + [lindex $electrical 3] + [lindex $electrical 5] > 0} {
    file delete $build/final.odb
    error "electrical violations on the extracted wires ($electrical), see $build/final.electrical.rpt"
}
