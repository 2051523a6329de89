source [file join [file dirname [info script]] common.tcl]

set top $::env(TOP)
set corner $::env(TOP_CHECK_CORNER)
set views $build/views
set out $build/top_check
file mkdir $out
set failures {}
suppress_message STA 1212
suppress_message ORD 2011

# views
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $views/$top.lef
foreach lib [dict get [list slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS)] $corner] {
    read_liberty $lib
}
read_liberty $views/${top}_$corner.lib

# wrapper
# one block for each component carrier. Each block's ports become ports of the
# wrapper under the carrier's prefix, and the two clocks are shared.
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    error "$views/$top.lef holds no macro $top"
}
set shared {clk aclk}
set directions [dict create]
set bits [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> name bit]} {
        dict lappend bits $name $bit
    }
    dict set directions $name [string tolower [$mterm getIoType]]
}

set declarations {}
set wrapper_ports {}
set carriers {c0_ carrier0 c1_ carrier1}
dict for {name direction} $directions {
    set range ""
    if {[dict exists $bits $name]} {
        set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
    }
    foreach {prefix instance} [expr {$name in $shared ? {"" ""} : $carriers}] {
        lappend declarations "  $direction $range$prefix$name;"
        lappend wrapper_ports $prefix$name
    }
}
set lines [list "module ${top}_pair ([join $wrapper_ports {, }]);" {*}$declarations]
foreach {prefix instance} $carriers {
    set connections [lmap name [dict keys $directions] {
        format ".%s(%s%s)" $name [expr {$name in $shared ? "" : $prefix}] $name
    }]
    lappend lines "  $top $instance ([join $connections {, }]);"
}
lappend lines endmodule
set wrapper [open $out/${top}_pair.v w]
puts $wrapper "// written by flow/top_check.tcl from the ports of $top.lef"
puts $wrapper [join $lines \n]
close $wrapper
read_verilog $out/${top}_pair.v
link_design ${top}_pair

# budgets and clocks
# the budgets of the specification's limits for func, and the clock of each
# port and the clock definitions from the block's own constraints
proc port_limits {path} {
    set entries {}
    set inside 0
    set channel [open $path]
    foreach line [concat [split [read $channel] \n] {[end]}] {
        if {[string match {\[*} $line]} {
            if {$inside} {
                lappend entries $entry
            }
            set inside [expr {[string trim $line] eq {[[timing.port]]}}]
            set entry {}
        } elseif {$inside && [regexp {^\s*(\w+)\s*=\s*(.*?)\s*$} $line -> key value]} {
            dict set entry $key [string map {\" "" \[ "" \] "" , " "} $value]
        }
    }
    close $channel
    return $entries
}
set limits [port_limits signoff/$top.limits.toml]

set sdc [open $views/${top}_func.sdc]
set port_clock [dict create]
foreach line [split [read $sdc] \n] {
    if {[regexp {^(create_clock|set_clock_uncertainty) } $line]} {
        eval $line
    } elseif {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\w+)\}\].* -max .*\[get_ports \{([^\}]+)\}\]$} $line -> - clock port]} {
        dict set port_clock $port $clock
    }
}
close $sdc

proc budget {port direction} {
    foreach entry $::limits {
        set key [expr {$direction eq "input" ? "input_ns" : "output_ns"}]
        if {[string match [dict get $entry name] $port] && "func" in [dict get $entry modes] && [dict exists $entry $key]} {
            return [list [dict get $entry $key] [dict get $entry driver] [dict get $entry load_ff]]
        }
    }
    return ""
}

proc read_csv {path} {
    set channel [open $path]
    set rows [lmap line [split [string trim [read $channel]] \n] {
        expr {[string match #* $line] ? [continue] : [split $line ,]}
    }]
    close $channel
    set header [lindex $rows 0]
    return [lmap row [lrange $rows 1 end] {
        set entry {}
        foreach key $header value $row {
            dict set entry $key $value
        }
        set entry
    }]
}
# the mean register arrival of each clock with an ideal edge at its port, as
# the model has it, and the block's own port timing
set arrival [dict create]
foreach row [read_csv $views/${top}_$corner.arrivals.csv] {
    if {[dict get $row port_drive] eq "none"} {
        dict set arrival [dict get $row clock] [dict get $row mean_arrival_ps]
    }
}
set block [dict create]
foreach row [read_csv $out/block_$corner.csv] {
    dict set block [dict get $row port] $row
}

set checked {}
set skipped {}
dict for {name direction} $directions {
    if {$name in $shared} {
        continue
    }
    set ports [expr {[dict exists $bits $name] ? [lmap bit [lsort -integer [dict get $bits $name]] {string cat $name \[ $bit \]}] : [list $name]}]
    foreach port $ports {
        set limit [budget $port $direction]
        if {$limit eq ""} {
            lappend skipped $port
            continue
        }
        if {![dict exists $port_clock $port]} {
            lappend failures "$port has a budget but no external delay in ${top}_func.sdc"
            continue
        }
        lappend checked [list $port $direction [dict get $port_clock $port] {*}$limit]
    }
}
if {![llength $checked]} {
    error "no port of $top has a budget in signoff/$top.limits.toml"
}

proc constrain {shifted} {
    foreach entry $::checked {
        lassign $entry port direction clock delays driver load
        lassign $delays early late
        set shift [expr {$shifted ? [dict get $::arrival $clock] : 0.0}]
        foreach {prefix instance} $::carriers {
            set object [get_ports $prefix$port]
            if {$direction eq "input"} {
                set_input_delay -clock $clock -max [expr {$late * 1000 + $shift}] $object
                set_input_delay -clock $clock -min [expr {$early * 1000 + $shift}] $object
                set_driving_cell -lib_cell $driver -pin Y $object
            } else {
                set_output_delay -clock $clock -max [expr {$late * 1000 - $shift}] $object
                set_output_delay -clock $clock -min [expr {$early * 1000 - $shift}] $object
                set_load $load $object
            }
        }
    }
}

proc slacks {} {
    set found {}
    foreach entry $::checked {
        set port [lindex $entry 0]
        foreach {prefix instance} $::carriers {
            set object [get_ports $prefix$port]
            foreach side {max min} {
                set value [get_property $object slack_$side]
                dict set found $instance $port $side [expr {abs($value) > 1e6 ? "" : $value}]
            }
        }
    }
    return $found
}

# timing at the ports
# first with ideal clocks, where OpenSTA takes the model's clock tree paths
# off its arcs, so that the budgets count from the block's earliest and latest
# registers. Then with propagated clocks and the top's registers clocked at
# the block's mean register arrival, from which the block's constraints count
# the budgets.
constrain 0
set ideal [slacks]
set_propagated_clock [all_clocks]
constrain 1
set balanced [slacks]

set interfaces {element elem_* llr llr_* register {s_axi_* irq}}
proc interface {port} {
    foreach {name patterns} $::interfaces {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                return $name
            }
        }
    }
    return other
}

set csv [open $out/$corner.csv w]
puts $csv "# written by flow/top_check.tcl from the views of final.odb, $corner corner, func"
puts $csv "carrier,port,direction,clock,budget_ps,setup_ideal_ps,hold_ideal_ps,setup_ps,hold_ps,block_setup_ps,block_hold_ps,setup_difference_ps,hold_difference_ps"
set worst [dict create]
set untimed {}
foreach entry $checked {
    lassign $entry port direction clock delays
    if {![dict exists $block $port]} {
        lappend failures "$port is not in block_$corner.csv"
        continue
    }
    set own [dict get $block $port]
    foreach {prefix instance} $carriers {
        set values {}
        foreach found [list $ideal $balanced] {
            foreach side {max min} {
                lappend values [dict get $found $instance $port $side]
            }
        }
        lappend values [dict get $own setup_slack_ps] [dict get $own hold_slack_ps]
        if {[lsort -unique $values] eq {{}}} {
            lappend untimed $instance/$port
            continue
        }
        if {"" in $values} {
            lappend failures "$instance $port is timed only in part (ideal, balanced, block): $values"
            continue
        }
        lassign $values ideal_setup ideal_hold setup hold own_setup own_hold
        lappend values [expr {$setup - $own_setup}] [expr {$hold - $own_hold}]
        puts $csv [join [list $instance $port $direction $clock [expr {[lindex $delays 1] * 1000}] {*}[lmap value $values {format %.1f $value}]] ,]

        set key [list [interface $port] $direction]
        set names {ideal_setup ideal_hold setup hold own_setup own_hold}
        foreach name $names value [lrange $values 0 5] {
            if {![dict exists $worst $key $name] || $value < [dict get $worst $key $name]} {
                dict set worst $key $name $value
            }
        }
        foreach name {setup_difference hold_difference} value [lrange $values 6 7] {
            if {![dict exists $worst $key $name] || abs($value) > abs([dict get $worst $key $name])} {
                dict set worst $key $name $value
            }
        }
    }
}
close $csv

set corner_name [dict get {slow SS fast FF} $corner]
puts "top check at $corner_name: [llength $checked] ports of each of two blocks, mean register arrival clk [dict get $arrival clk] ps, aclk [dict get $arrival aclk] ps"
puts [format "  %-9s %-6s | %17s | %17s | %17s | %17s" "" "" "ideal clocks" "balanced top" "block" "difference"]
puts [format "  %-9s %-6s | %8s %8s | %8s %8s | %8s %8s | %8s %8s" interface dir setup hold setup hold setup hold setup hold]
dict for {key values} $worst {
    puts [format "  %-9s %-6s | %8.1f %8.1f | %8.1f %8.1f | %8.1f %8.1f | %+8.1f %+8.1f" {*}$key \
        {*}[lmap name {ideal_setup ideal_hold setup hold own_setup own_hold setup_difference hold_difference} {dict get $values $name}]]
}
puts "  worst slack in ps of each interface and direction, and the difference of the balanced top from the block with the largest magnitude"
puts "  timed neither at the top nor in the block (unread inputs, constant outputs): [join $untimed {, }]"
puts "  without a budget, so not constrained at the top: [llength $skipped] ports ([join [lsort -unique [lmap port $skipped {regsub {\[[0-9]+\]$} $port ""}]] {, }])"

# pins
# the abstract's pins against the floorplan's placement and the pin plan of
# the floorplan chapter: edge, layer, position and order along each edge
proc edge {box width height} {
    lassign $box x0 y0 x1 y1
    if {$x0 <= 0} { return west }
    if {$x1 >= $width} { return east }
    if {$y0 <= 0} { return south }
    if {$y1 >= $height} { return north }
    return inside
}

proc pin_places {shapes width height} {
    set places {}
    dict for {name boxes} $shapes {
        set faces [lsort -unique [lmap entry $boxes {edge [lindex $entry 1] $width $height}]]
        set layers [lsort -unique [lmap entry $boxes {lindex $entry 0}]]
        lassign [lindex $boxes 0 1] x0 y0 x1 y1
        set along [expr {[lindex $faces 0] in {west east} ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
        dict set places $name [list [join $faces /] [join $layers /] [format %.3f $along]]
    }
    return $places
}

if {$corner eq "slow"} {
    set unit [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set shapes [dict create]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict lappend shapes [$mterm getName] [list [[$box getTechLayer] getName] \
                    [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $unit}}]]
            }
        }
    }
    set abstract [pin_places $shapes [expr {[$master getWidth] / $unit}] [expr {[$master getHeight] / $unit}]]

    set plan_db [odb::dbDatabase_create]
    odb::read_db $plan_db $build/floorplan.odb
    set plan_block [[$plan_db getChip] getBlock]
    set plan_unit [expr {double([$plan_block getDbUnitsPerMicron])}]
    set die [$plan_block getDieArea]
    set shapes [dict create]
    foreach bterm [$plan_block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend shapes [$bterm getName] [list [[$box getTechLayer] getName] \
                    [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $plan_unit}}]]
            }
        }
    }
    set placed [pin_places $shapes [expr {[$die dx] / $plan_unit}] [expr {[$die dy] / $plan_unit}]]

    set mismatches {}
    foreach name [lsort -unique [concat [dict keys $abstract] [dict keys $placed]]] {
        if {![dict exists $abstract $name]} {
            lappend mismatches "$name: placed at the floorplan, not in the LEF"
        } elseif {![dict exists $placed $name]} {
            lappend mismatches "$name: in the LEF, not placed at the floorplan"
        } elseif {[dict get $abstract $name] ne [dict get $placed $name]} {
            lappend mismatches "$name: LEF [dict get $abstract $name], floorplan [dict get $placed $name]"
        }
    }

    # the plan: edge, layer and the order of the groups south to north or
    # west to east, each bus in bit order
    set plan [list \
        west $::env(PIN_LAYER_WEST) {scan_in s_axi_aw s_axi_w s_axi_b rst_n clk aclk aresetn s_axi_ar s_axi_r irq scan_en scan_out} \
        south $::env(PIN_LAYER_NORTH_SOUTH) {elem_data elem_valid elem_first elem_ready} \
        north $::env(PIN_LAYER_NORTH_SOUTH) {llr_data llr_valid llr_last llr_ready}]
    set counts [dict create]
    set planned [dict create]
    foreach {face layer groups} $plan {
        set members {}
        dict for {name place} $abstract {
            set group [lsearch -exact $groups $name]
            if {$group < 0} {
                set group [lsearch -exact $groups [regsub {\[[0-9]+\]$} $name ""]]
            }
            if {$group < 0} {
                foreach prefix [lsearch -all -inline -glob $groups s_axi_*] {
                    if {[string match ${prefix}* $name]} {
                        set group [lsearch -exact $groups $prefix]
                    }
                }
            }
            if {$group < 0} {
                continue
            }
            dict set planned $name 1
            if {[lrange $place 0 1] ne [list $face $layer]} {
                lappend mismatches "$name: [lrange $place 0 1] in the LEF, $face $layer in the plan"
            }
            set bus $name
            set bit -1
            regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit
            lappend members [list [lindex $place 2] $group $bus $bit $name]
        }
        set previous {}
        foreach member [lsort -real -index 0 $members] {
            lassign $member along group bus bit name
            if {$previous ne ""} {
                lassign $previous - last_group last_bus last_bit last_name
                if {$group < $last_group || ($bus eq $last_bus && $bit < $last_bit)} {
                    lappend mismatches "$name: follows $last_name along the $face edge, against the plan's order"
                }
            }
            set previous $member
        }
        dict set counts $face [llength $members]
    }
    foreach name [dict keys $abstract] {
        if {![dict exists $planned $name]} {
            lappend mismatches "$name: in the LEF, in no group of the plan"
        }
    }

    # obstructions over the core on every signal layer
    set core [$plan_block getCoreArea]
    set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / $plan_unit}}]
    set covered [dict create]
    foreach box [$master getObstructions] {
        set extent [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $unit}}]
        lassign $extent x0 y0 x1 y1
        lassign $core_box cx0 cy0 cx1 cy1
        if {$x0 <= $cx0 && $y0 <= $cy0 && $x1 >= $cx1 && $y1 >= $cy1} {
            dict set covered [[$box getTechLayer] getName] $extent
        }
    }
    set top_layer [[ord::get_db_tech] findLayer $::env(TOP_SIGNAL_LAYER)]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
            continue
        }
        if {![dict exists $covered [$layer getName]]} {
            lappend mismatches "[$layer getName]: no obstruction over the core in the LEF"
        }
    }

    set face_counts [lmap face {west south north} {format "%s %d" $face [dict get $counts $face]}]
    puts "pins: [dict size $abstract] signal pins in the LEF ([join $face_counts {, }]), [dict size $placed] at the floorplan"
    dict for {layer extent} $covered {
        puts [format "  obstruction on %s: %.3f %.3f %.3f %.3f um (die %.3f x %.3f um)" $layer {*}$extent \
            [expr {[$master getWidth] / $unit}] [expr {[$master getHeight] / $unit}]]
    }
    foreach mismatch $mismatches {
        puts "  MISMATCH $mismatch"
    }
    puts "pins: [llength $mismatches] mismatches"
    if {[llength $mismatches]} {
        lappend failures "[llength $mismatches] pin or obstruction mismatches"
    }
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "top check at $corner_name: FAIL"
    exit 1
}
puts "top check at $corner_name: PASS"
