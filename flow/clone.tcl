source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] edit.tcl]

read_kit
read_db $build/place.odb
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set limit $::env(OPERAND_LOADS_MAX)

# the loads of a net are the input pins that it reaches through buffers. A
# buffer counts as wire, so a register cannot meet the limit by repair
# buffering alone. Scan inputs are counted apart, as scan links.
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend found {*}[loads [[$inst findITerm Y] getNet]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

proc scan_links {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
        } elseif {[$iterm isInputSignal] && [is_buffer $inst]} {
            lappend found {*}[scan_links [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

proc operand_register {inst} {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        return 0
    }
    foreach pattern $::env(OPERAND_REGISTERS) {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

estimate_parasitics -placement
puts "before cloning:"
report_worst_slack -max -digits 1
report_tns -digits 1

# operand registers and their loads at placement
set registers [lmap inst [$block getInsts] {
    expr {[operand_register $inst] ? $inst : [continue]}
}]
if {![llength $registers]} {
    error "no register matches OPERAND_REGISTERS ($::env(OPERAND_REGISTERS))"
}

# cloning
# the loads of a register over the limit are sorted along the long axis and cut
# into groups of equal size, each driven by its own copy placed at the group's
# centre. A copy shares clock, data and scan enable with its original and is
# stitched into the chain right behind it, so every driver keeps one scan link
# and every copy is shifted. Its output net is named apart from the instance,
# since a SPEF reads a node name:N as a pin of instance name.
set record [open $build/clones.csv w]
puts $record "register,loads_before,copies,loads_after"
set cloned 0
set added 0
foreach register $registers {
    set name [$register getName]
    set output [[$register findITerm QN] getNet]
    set found [loads $output]
    set count [llength $found]

    # the scan link counts against the limit on every driver
    set links [scan_links $output]
    set link [llength $links]
    if {$count + $link <= $limit} {
        puts $record "\"$name\",[expr {$count + $link}],1,[expr {$count + $link}]"
        continue
    }
    if {$link == 0} {
        error "$name ends its chain, so no copy can be stitched behind it"
    }
    set room [expr {$limit - $link}]
    set copies [expr {($count + $room - 1) / $room}]
    set sorted [lsort -integer -index 1 [lmap iterm $found {
        list $iterm [lindex [[$iterm getInst] getLocation] 0]
    }]]
    set after {}
    set chain $output
    for {set copy 0} {$copy < $copies} {incr copy} {
        set first [expr {$copy * $count / $copies}]
        set last [expr {($copy + 1) * $count / $copies - 1}]
        set group [lmap entry [lrange $sorted $first $last] {lindex $entry 0}]
        if {$copy == 0} {
            set driver $register
            set net $output
        } else {
            set driver [odb::dbInst_create $block [$register getMaster] "${name}_clone$copy"]
            foreach pin {CLK D SE} {
                [$driver findITerm $pin] connect [[$register findITerm $pin] getNet]
            }
            [$driver findITerm SI] connect $chain
            set net [odb::dbNet_create $block "${name}_clone${copy}_q"]
            [$driver findITerm QN] connect $net
            set chain $net
            incr added
        }
        set x 0
        set y 0
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
            $iterm disconnect
            $iterm connect $net
        }
        $driver setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $driver setPlacementStatus PLACED
        lappend after [expr {[llength $group] + ($copy == $copies - 1 ? $link : 1)}]
    }

    # the original's next links move behind its last copy
    foreach iterm $links {
        $iterm disconnect
        $iterm connect $chain
    }
    puts $record "\"$name\",[expr {$count + $link}],$copies,[join $after /]"
    incr cloned
}
close $record
puts "operand registers: [llength $registers], cloned: $cloned, copies added: $added"

# buffers left without loads
puts "buffers removed: [remove_unloaded_buffers]"

# repair and legalisation
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# a copy is a one-drive flop with a dozen loads spread over two lanes, which
# the buffer trees of placement had hidden, so the copies and their drivers
# are sized again on placed timing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
detailed_placement
check_placement -verbose
global_connect
check_supplies clone
check_constrained clone

estimate_parasitics -placement
puts "after cloning:"
report_worst_slack -max -digits 1
report_tns -digits 1
write_checkpoint clone
