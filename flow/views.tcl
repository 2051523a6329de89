source [file join [file dirname [info script]] common.tcl]

# one corner a session, since with both loaded the fast view takes the slow
# clock-to-output delays
set corner $::env(VIEW_CORNER)
set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
suppress_message STA 1212
suppress_message ORD 2011
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $libs $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $build/final.odb
set ::clock_tree_built 1
read_constraints
read_spef $build/final.spef

# the driving cell of the clock ports would be counted into every arc of the
# model, so inputs are given a sharp edge here and the top adds its own drive
set_input_transition 0 [all_inputs]

file mkdir $build/views
write_timing_model -library_name $::env(TOP)_$corner $build/views/$::env(TOP)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$::env(TOP).lef
}
