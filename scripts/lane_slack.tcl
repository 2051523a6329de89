source flow/common.tcl

if {![file exists $::env(CHECK_DB)]} {
    error "no database $::env(CHECK_DB)"
}

# one corner a session, SS unless CHECK_CORNER is fast. The SRAMs' typical
# view serves both.
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
read_kit_corner $corner
set corner_name [dict get {slow SS fast FF} $corner]
read_db $::env(CHECK_DB)

# before the clock tree the clocks stay ideal (CHECK_CLOCKS=ideal), after it
# they are propagated.
set clocks [expr {[info exists ::env(CHECK_CLOCKS)] ? $::env(CHECK_CLOCKS) : "propagated"}]
switch $clocks {
    propagated {
        set ::clock_tree_built 1
        read_constraints
        set_propagated_clock [all_clocks]
    }
    ideal { read_constraints }
    default { error "CHECK_CLOCKS is '$clocks', not propagated or ideal" }
}

# parasitics
source scripts/parasitics.tcl

# stages of the lane pipeline, each with the registers loaded at the end of
# its cycle. Synthesis names a register after the wire that it drives, so the
# read data registers appear as operand_stage.entry_a and entry_b, the stage 1
# register under the ports of lane 0, the issue state as issue_*, and the lane
# distances at the zone level. The candidate control word of stage k + 1
# occupies bits 15(k - 2) to 15(k - 2) + 14 of lane_control.control, and its
# stage 4 and stage 8 words partly carry their port names. The operand groups
# are loaded with the first group of an order in stage 2 (z2) and stage 3
# (r11).
set stages {
    0 t-2 {operand_stage\.entry_[ab]\[|sequencer\.fetched_}
    1 t-1 {candidate_lane\.order_|operand_stage\.order_|candidate_lane\.point|issue_|sequencer\.count|operand_stage\.stage1_select_b}
    2 t   {candidate_lane\.stage3_|candidate_lane\.operand_z2_|lane_control\.control\[([0-9]|1[0-4])\]}
    3 t+1 {candidate_lane\.stage4_|candidate_lane\.operand_r11_|lane_control\.control\[(1[5-9]|2[0-9])\]}
    4 t+2 {candidate_lane\.stage5_|lane_control\.control\[(3[0-9]|4[0-4])\]}
    5 t+3 {candidate_lane\.stage6_|lane_control\.control\[(4[5-9]|5[0-9])\]}
    6 t+4 {candidate_lane\.(stage7_|low_square)|lane_control\.control\[(6[0-9]|7[0-4])\]}
    7 t+5 {distance\[|lane_control\.stage8_|lane_control\.control\[(7[5-9]|8[0-9])\]}
    8 t+6 {llr_unit\.stage9_}
    9 t+7 {llr_unit\.running_minimum}
}

# the zone's registers outside the pipeline: queue and fetch control, which
# run ahead of stage 0, and the capture and scaling after stage 9
set outside {rqueue\.|sequencer\.(credits|fetch_)|llr_unit\.(capture_|scale\.)|ob_}

# worst setup and hold slack and their TNS over the data pins of each stage's
# registers. A register of the zone in no stage and not outside means the
# names have changed, and the table would be incomplete.
# a register whose data input is tied holds a constant and has no path to
# time. Synthesis keeps such registers, since it keeps every RTL register.
proc tied {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set table [dict create]
set constant [dict create]
set unknown {}
foreach pin [all_registers -edge_triggered -data_pins] {
    if {[get_property $pin name] ne "D"} {
        continue
    }
    set name [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]]
    if {![regexp {^u_lane_zone/(lane\[[0-9]+\]\.)?(.*)$} $name -> lane local]} {
        continue
    }
    set found 0
    foreach {stage cycle pattern} $stages {
        if {[regexp "^($pattern)" $local]} {
            if {[tied $pin]} {
                dict incr constant $stage
            } else {
                dict lappend table $stage [list [get_property $pin slack_max] [get_property $pin slack_min] $name $pin]
            }
            set found 1
            break
        }
    }
    if {!$found && ![regexp "^($outside)" $local]} {
        lappend unknown $name
    }
}
if {[llength $unknown]} {
    error "[llength $unknown] lane zone registers are in no stage, such as [lrange $unknown 0 2]"
}

# the SRAMs have a derated typical view only, so a worst path launched by one
# is an estimate
proc sram_start {pin side} {
    set start [get_property [find_timing_paths -to $pin -path_delay $side] startpoint]
    expr {![$start is_top_level_port] && [[[sta::sta_to_db_inst [$start instance]] getMaster] isBlock]}
}

set rows [list "# written by scripts/lane_slack.tcl from [file tail $::env(CHECK_DB)], $corner_name, $clocks clocks, $parasitics" \
    "stage,cycle,endpoints,worst_setup_ps,setup_tns_ps,worst_hold_ps,hold_tns_ps,from_sram"]
puts "lane slack by stage at $corner_name ($clocks clocks, $parasitics)"
puts [format "  %-5s %-5s %9s %12s %12s %12s %12s  %s" stage cycle endpoints "setup (ps)" "TNS (ps)" "hold (ps)" "TNS (ps)" "worst setup endpoint"]
set failed 0
foreach {stage cycle pattern} $stages {
    if {![dict exists $table $stage]} {
        puts "FAIL stage $stage: no register found"
        set failed 1
        continue
    }
    set entries [dict get $table $stage]
    set unread [lmap entry $entries {expr {abs([lindex $entry 0]) > 1e6 || abs([lindex $entry 1]) > 1e6 ? [lindex $entry 2] : [continue]}}]
    if {[llength $unread]} {
        puts "FAIL stage $stage: no timed path to [llength $unread] of its registers, such as [lindex $unread 0]"
        set failed 1
        continue
    }
    lassign [lindex [lsort -real -index 0 $entries] 0] setup - endpoint setup_pin
    lassign [lindex [lsort -real -index 1 $entries] 0] - hold - hold_pin
    set estimated [lmap {side pin} [list setup $setup_pin hold $hold_pin] {
        expr {[sram_start $pin [dict get {setup max hold min} $side]] ? $side : [continue]}
    }]
    set setup_tns 0.0
    set hold_tns 0.0
    foreach entry $entries {
        set setup_tns [expr {$setup_tns + min(0.0, [lindex $entry 0])}]
        set hold_tns [expr {$hold_tns + min(0.0, [lindex $entry 1])}]
    }
    lappend rows [format "%d,%s,%d,%.1f,%.1f,%.1f,%.1f,%s" $stage $cycle [llength $entries] $setup $setup_tns $hold $hold_tns $estimated]
    puts [format "  %-5d %-5s %9d %12.1f %12.1f %12.1f %12.1f  %s%s" $stage $cycle [llength $entries] $setup $setup_tns $hold $hold_tns $endpoint \
        [expr {[llength $estimated] ? " ($estimated from an SRAM)" : ""}]]
}

dict for {stage count} $constant {
    puts "  stage $stage: $count registers with a tied data input, left out"
}

# a table with a stage missing is not handed off
file delete $::env(LANE_SLACK_CSV)
if {$failed} {
    puts "lane slack: FAIL"
    exit 1
}
set csv [open $::env(LANE_SLACK_CSV) w]
puts $csv [join $rows \n]
close $csv
puts "table written to $::env(LANE_SLACK_CSV)"
puts "lane slack: PASS"
