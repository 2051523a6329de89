source [file join [file dirname [info script]] common.tcl]

set top $::env(TOP)
file mkdir $build/views
suppress_message STA 1212
suppress_message ORD 2011

# constraints of each mode
# each mode is read in a session of its own with both corners and the SPEF,
# so that the port budgets refer to the register nearest the mean arrival of
# the routed trees. The flow's read_constraints always reads func.
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    read_kit_corners
    read_db $build/final.odb
    set ::clock_tree_built 1
    read_spef -corner slow $build/final.spef
    read_spef -corner fast $build/final.spef
    set ::env(MODE) $mode
    read_sdc $::env(SDC)
    write_sdc -no_timestamp $build/views/${top}_$mode.sdc
    exit
}

# timing view of one corner
# one corner a session, since with both loaded the fast view takes the slow
# clock-to-output delays
set corner $::env(VIEW_CORNER)
read_kit_corner $corner
read_db $build/final.odb
read_spef $build/final.spef
set ::clock_tree_built 1

# write_timing_model counts the driving cell of the clock ports into every
# arc, and the top adds its own drive. The SDC is read with its
# set_driving_cell calls held back, and they are applied once the model is
# written. The budgets then refer to registers chosen without the drive, so
# the block's own port timing is left to scripts/port_timing.tcl.
set held {}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    lappend ::held $args
}
read_constraints
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

write_timing_model -library_name ${top}_$corner $build/views/${top}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$top.lef
}

# mean register arrival of each clock and the worst register paths between
# the two clocks, from an ideal edge at the clock ports and with the sign-off
# drive
proc crossing {from to side} {
    set ends [find_timing_paths -from [all_registers -clock $from -clock_pins] -to [all_registers -clock $to -data_pins] -path_delay $side]
    expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : ""}
}
set arrivals [open $build/views/${top}_$corner.arrivals.csv w]
puts $arrivals "# written by flow/views.tcl from final.odb and final.spef, $corner corner"
puts $arrivals "clock,port_drive,mean_arrival_ps,setup_slack_to_other_ps,hold_slack_to_other_ps"
foreach drive {none sdc} {
    if {$drive eq "sdc"} {
        foreach call $held {
            set_driving_cell {*}$call
        }
    }
    foreach {clock other} {clk aclk aclk clk} {
        puts $arrivals [format "%s,%s,%.1f,%s,%s" $clock $drive [mean_clock_arrival $clock] \
            [crossing $clock $other max] [crossing $clock $other min]]
    }
}
close $arrivals
