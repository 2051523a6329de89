source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] edit.tcl]

read_kit_corners
read_db $build/clone.odb
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# clock wires are estimated on the layer that the tree is routed on, not with
# the platform's average clock resistance, which is about 2.5 times higher.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# SRAM clock pins
# the tree builder would put the eight macros on a tree of their own, clocked
# well before the registers that read them. Their clock pins leave the net
# before the tree is built and join the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    lappend sram_clocks $inst [$pin getNet]
    $pin disconnect
}

# clock trunk
# the clk port drives a root buffer beside its pin, and a spine of buffers
# runs east from it at the core's mid-height, or just south of the memory
# bank where the macros stand. The spine feeds one tap for the free registers
# of each zone and one feed for each group of clock gates. The builder grows a
# tree below each tap and each gate, and the branches are balanced against
# each other at the spine afterwards.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# a point for a buffer, moved south of a macro that covers it, or north of it
# where the macro stands on the core's south edge
proc free_point {x y} {
    global core dbu macro_boxes
    set margin [expr {2 * $dbu}]
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin} {
            if {$y0 - $margin - [$core yMin] > 2 * $margin} {
                set y [expr {$y0 - $margin}]
            } else {
                set y [expr {$y1 + $margin}]
            }
        }
    }
    return [list [expr {int($x)}] [expr {int($y)}]]
}

set clock_port [[$block findBTerm clk] getNet]
set clock_sinks [lmap iterm [$clock_port getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach iterm $clock_sinks {
    $iterm disconnect
}

lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
set spine [clock_buffer $::env(CLOCK_ROOT_BUFFER) clock_root $clock_port {} [expr {[$core xMin] + $dbu}] $pin_y]
set spine_nets [dict create [$spine getName] [list [$core xMin] $pin_y]]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
if {$::env(CLOCK_TRUNK) eq "spine"} {
    set pitch [expr {$::env(CLOCK_SPINE_PITCH) * $dbu}]
    set index 0
    for {set x [expr {[$core xMin] + $pitch}]} {$x < [$core xMax] - $pitch / 2} {set x [expr {$x + $pitch}]} {
        lassign [free_point $x $middle] spine_x spine_y
        set spine [clock_buffer $::env(CLOCK_SPINE_BUFFER) clock_spine$index $spine {} $spine_x $spine_y]
        dict set spine_nets [$spine getName] [list $spine_x $spine_y]
        incr index
    }
    puts "clock spine: [dict size $spine_nets] nets, $index buffers"
} else {
    # centre-fed trunk
    # the trunk runs from the root to the core centre in CLOCK_TRUNK_STAGES
    # equal steps, and a binary tree of CLOCK_TREE_LEVELS levels spreads from
    # there along the core, so that every end of it is as far from the pin
    # as every other. Only the ends feed taps and gates.
    set width [expr {[$core xMax] - [$core xMin]}]
    set centre [expr {[$core xMin] + $width / 2}]
    set stages $::env(CLOCK_TRUNK_STAGES)
    for {set index 1} {$index <= $stages} {incr index} {
        set x [expr {[$core xMin] + ($centre - [$core xMin]) * $index / $stages}]
        lassign [free_point $x $middle] trunk_x trunk_y
        set spine [clock_buffer $::env(CLOCK_SPINE_BUFFER) clock_trunk$index $spine {} $trunk_x $trunk_y]
    }
    set level_nets [list $spine]
    for {set level 1} {$level <= $::env(CLOCK_TREE_LEVELS)} {incr level} {
        set count [expr {1 << $level}]
        set next {}
        for {set index 0} {$index < $count} {incr index} {
            set x [expr {[$core xMin] + $width * (2 * $index + 1) / (2 * $count)}]
            lassign [free_point $x $middle] level_x level_y
            lappend next [clock_buffer $::env(CLOCK_SPINE_BUFFER) clock_level${level}_$index [lindex $level_nets [expr {$index / 2}]] {} $level_x $level_y]
        }
        set level_nets $next
    }
    set spine_nets [dict create]
    foreach net $level_nets {
        dict set spine_nets [$net getName] [[driver_inst $net] getLocation]
    }
    puts "clock trunk: $stages buffers to the centre, [llength $level_nets] ends after $::env(CLOCK_TREE_LEVELS) levels"
}

# the spine net whose driver is nearest to a point
proc spine_net {x y} {
    global block spine_nets
    set best ""
    set best_distance inf
    dict for {name point} $spine_nets {
        lassign $point spine_x spine_y
        set distance [expr {abs($spine_x - $x) + abs($spine_y - $y)}]
        if {$distance < $best_distance} {
            set best [$block findNet $name]
            set best_distance $distance
        }
    }
    return $best
}

# taps: the free registers of each zone
set gates {}
set registers {}
foreach iterm $clock_sinks {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    } elseif {![[$inst getMaster] isBlock]} {
        lappend registers $iterm
    }
}
# the interface and the memory bank form the first zone. Below a centre-fed
# trunk each end of the tree takes the free registers nearest to it.
lassign $::env(REGION_SHARES) interface_share bank_share qr_share
set bounds [list [expr {$interface_share + $bank_share}] [expr {$interface_share + $bank_share + $qr_share}]]
set zone_sinks [dict create]
set ends [expr {1 << $::env(CLOCK_TREE_LEVELS)}]
foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set share [expr {100.0 * ($x - [$core xMin]) / ([$core xMax] - [$core xMin])}]
    if {$::env(CLOCK_TRUNK) eq "spine"} {
        set zone [expr {$share < [lindex $bounds 0] ? 0 : ($share < [lindex $bounds 1] ? 1 : 2)}]
    } else {
        set zone [expr {min($ends - 1, int($share * $ends / 100.0))}]
    }
    dict lappend zone_sinks $zone $iterm
}
set tree_nets {}
dict for {zone sinks} $zone_sinks {
    lassign [free_point {*}[centre $sinks]] x y
    set net [clock_buffer $::env(CLOCK_TAP_BUFFER) clock_tap$zone [spine_net $x $y] $sinks $x $y]
    lappend tree_nets $net
    puts "clock tap $zone: [llength $sinks] registers at [expr {$x / $dbu}] [expr {$y / $dbu}] um"
}

# feeds: each clock gate moves to the centre of its registers, and gates
# within CLOCK_FEED_RADIUS of each other share a feed buffer. Synthesis maps
# every gate to the smallest cell, which took 37 ps at SS in run 29 to drive
# the first buffer of its tree: CLOCK_GATE_CELL, when set, replaces it.
set feeds {}
foreach gate $gates {
    if {$::env(CLOCK_GATE_CELL) ne ""} {
        $gate swapMaster [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
    }
    set gated [[$gate findITerm GCLK] getNet]
    set loads [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    lassign [free_point {*}[centre $loads]] x y
    $gate setLocation $x $y
    lappend tree_nets $gated
    set found 0
    for {set group 0} {$group < [llength $feeds]} {incr group} {
        lassign [lindex $feeds $group] group_x group_y members
        if {abs($group_x - $x) + abs($group_y - $y) <= $::env(CLOCK_FEED_RADIUS) * $dbu} {
            lset feeds $group 2 [concat $members $gate]
            set found 1
            break
        }
    }
    if {!$found} {
        lappend feeds [list $x $y [list $gate]]
    }
}
set index 0
foreach feed $feeds {
    lassign $feed x y members
    set pins [lmap gate $members {$gate findITerm CLK}]
    lassign [free_point {*}[centre $pins]] x y
    clock_buffer $::env(CLOCK_FEED_BUFFER) clock_feed$index [spine_net $x $y] $pins $x $y
    incr index
}
puts "clock gates: [llength $gates] on $index feeds"

# ribs
# a spine net that also carried taps and feeds was drawn by the global router
# round those loads, through the channels beside the macros on M2 to M4: in a
# trial with a pitch of 100 um, 112 ps at SS from one spine buffer to the
# next, where the root's net, with one load, went straight over the macros on
# M6 in 16 ps. Each spine net therefore drives the next spine buffer and one
# rib buffer, of CLOCK_RIB_BUFFER, beside its own driver, which takes its other
# loads over. A rib at the centre of those loads drew the spine net round by
# them again (+82 ps at global route over the estimate). An empty
# CLOCK_RIB_BUFFER leaves the spine as it was.
if {$::env(CLOCK_TRUNK) eq "spine" && $::env(CLOCK_RIB_BUFFER) ne ""} {
    set index 0
    dict for {name point} $spine_nets {
        set net [$block findNet $name]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![string match clock_spine* [[$iterm getInst] getName]]} {
                lappend loads $iterm
            }
        }
        if {![llength $loads]} {
            continue
        }
        lassign [free_point {*}$point] x y
        clock_buffer $::env(CLOCK_RIB_BUFFER) clock_rib$index $net $loads $x $y
        incr index
    }
    puts "clock ribs: $index"
}

# clock trees
# clk below its taps and gates, and aclk from its port
lappend tree_nets [[$block findBTerm aclk] getNet]
# the builder splits the list at spaces itself, so names are not quoted
clock_tree_synthesis \
    -clk_nets [join [lmap net $tree_nets {$net getName}]] \
    -root_buf $::env(CLOCK_ROOT_BUFFER) \
    -buf_list $::env(CLOCK_BUFFERS) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) \
    -apply_ndr none
write_checkpoint cts_tree

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        return [list $x $y]
    }
    return {0 0}
}

# clock leaves split at the macros
# the builder clusters sinks by distance alone, and one of its leaves in run
# 17 took registers on both sides of a channel memory. The global router
# keeps only the nets above the leaves on the clock layers, which cross the
# macros on M5 to M7, and routes a leaf like a signal. That leaf went round
# the macro's foot on M2 and M3 (97 um, 4.5 kOhm), and its far registers saw
# 106 ps of slew at TT, where the placement estimate gave 49. Registers that
# a macro separates from their leaf driver get a buffer of their own, of the
# driver's size and fed from the driver's input, and a leaf that still spans
# more than CLOCK_LEAF_SPAN is halved along its long side. The new buffers
# stand at the leaf's level, and leaf balancing evens them out.
proc separated {x0 y0 x1 y1} {
    global macro_boxes
    foreach box $macro_boxes {
        lassign $box left bottom right top
        if {$y0 > $bottom && $y0 < $top && $y1 > $bottom && $y1 < $top
            && (($x0 <= $left && $x1 >= $right) || ($x1 <= $left && $x0 >= $right))} {
            return 1
        }
    }
    return 0
}

# loads that reach the driver, or each other, without crossing a macro form
# one group. The driver's group comes first.
proc macro_groups {driver loads} {
    set points [list [$driver getLocation]]
    foreach iterm $loads {
        lappend points [[$iterm getInst] getLocation]
    }
    set count [llength $points]
    set group [lrepeat $count -1]
    set groups {}
    for {set start 0} {$start < $count} {incr start} {
        if {[lindex $group $start] >= 0} {
            continue
        }
        set index [llength $groups]
        set members {}
        lset group $start $index
        set queue [list $start]
        while {[llength $queue]} {
            set queue [lassign $queue point]
            if {$point > 0} {
                lappend members [lindex $loads [expr {$point - 1}]]
            }
            for {set other 0} {$other < $count} {incr other} {
                if {[lindex $group $other] < 0 && ![separated {*}[lindex $points $point] {*}[lindex $points $other]]} {
                    lset group $other $index
                    lappend queue $other
                }
            }
        }
        lappend groups $members
    }
    return $groups
}

proc span {loads} {
    set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
    list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# the loads farther from the driver along the long side of a leaf
proc far_half {driver loads} {
    lassign [span $loads] width height
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [[$iterm getInst] getLocation] $axis]}]]
    set half [expr {[llength $sorted] / 2}]
    set low [lmap pair [lrange $sorted 0 [expr {$half - 1}]] {lindex $pair 0}]
    set high [lmap pair [lrange $sorted $half end] {lindex $pair 0}]
    set position [lindex [$driver getLocation] $axis]
    set middle [lindex $sorted $half 1]
    expr {$position < $middle ? $high : $low}
}

set leaves {}
foreach net [$block getNets] {
    set driver [driver_inst $net]
    if {[$net getSigType] ne "CLOCK" || $driver eq "" || ![string match clkbuf_* [$driver getName]]} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength [lmap iterm $loads {expr {[is_buffer [$iterm getInst]] ? [continue] : $iterm}}]]} {
        lappend leaves [list $driver $loads]
    }
}
set split_macro 0
set split_span 0
set span_limit [expr {$::env(CLOCK_LEAF_SPAN) * $dbu}]
foreach leaf $leaves {
    lassign $leaf driver loads
    set input [[$driver findITerm A] getNet]
    set master [[$driver getMaster] getName]
    set groups [macro_groups $driver $loads]
    foreach members [lrange $groups 1 end] {
        lassign [free_point {*}[centre $members]] x y
        clock_buffer $master clock_split[expr {$split_macro + $split_span}] $input $members $x $y
        incr split_macro
    }
    set kept [lindex $groups 0]
    if {[llength $kept] > 1 && [tcl::mathop::+ {*}[span $kept]] > $span_limit} {
        set members [far_half $driver $kept]
        lassign [free_point {*}[centre $members]] x y
        clock_buffer $master clock_split[expr {$split_macro + $split_span}] $input $members $x $y
        incr split_span
    }
}
puts "clock leaves: [llength $leaves], split $split_macro times at macros and $split_span times by span"

# each SRAM gets a buffer of its own beside its clock pin, fed from the net
# that feeds the nearest clk leaf, so that it is clocked with that leaf's
# registers. On the leaf itself its 25 fF pin and the wire to it slowed the
# leaf's edges to over 150 ps after routing.
set clock_leaf_nets [dict create]
foreach iterm $registers {
    set net [$iterm getNet]
    dict set clock_leaf_nets [$net getName] $net
}
set index 0
set sram_leaves {}
foreach {inst net} $sram_clocks {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best_distance inf
    foreach leaf [dict values $clock_leaf_nets] {
        lassign [driver_location $leaf] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set driver [driver_inst $best]
    set feed $best
    if {$driver ne "" && [is_buffer $driver]} {
        set feed [[$driver findITerm A] getNet]
    }
    clock_buffer $::env(SRAM_CLOCK_BUFFER) sram_clock$index $feed [list $pin] $pin_x $pin_y
    lappend sram_leaves [$block findInst sram_clock$index] $best
    puts "[$inst getName] clock from [$feed getName]"
    incr index
}

# scan chains by clock leaf
# the chains were cut by location after placement. Each keeps its flops, so
# the balance stays, and is linked again leaf by leaf, in the order in which
# the leaves first appear along it, so that most links join two flops on the
# same leaf and see no skew between subtrees in shift mode. The last flop
# stays last, since placement chose it clear of the synchronizers.
# the next flop of a chain, behind buffers that placement may have added
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $inst
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
            set found [next_flop [[$inst findITerm Y] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

proc chain_flops {chain} {
    global block
    set flops {}
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    while {[set next [next_flop $net]] ne ""} {
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    return $flops
}

for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set flops [chain_flops $chain]
    set leaves {}
    foreach flop [lrange $flops 0 end-1] {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set ordered [concat {*}[dict values $leaves] [lindex $flops end]]
    set output [[$block findBTerm scan_out\[$chain\]] getNet]
    set driver [lindex [lmap iterm [$output getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    foreach flop $ordered {
        [$flop findITerm SI] disconnect
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous
    puts "scan chain $chain: [llength $ordered] flops on [dict size $leaves] clock leaves"
}

# buffers that only carried a link before
puts "buffers left without loads: [remove_unloaded_buffers] removed"

# propagated clocks and the port budgets against the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# branch balancing
# each tap and each clock gate carries a tree of its own, and the branches
# nearer the root and those with shallower trees reach their registers early.
# Delay buffers ahead of the early taps and gates bring the latest leaf of
# each branch within CLOCK_BRANCH_BALANCE_PS of the latest of all, before
# single leaves are balanced below.
proc input_pin {inst} {
    expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}
}

# a chain of delay buffers ahead of the clock input of a buffer or gate,
# standing at its place
proc delay_input {inst count} {
    global delayed
    set pin [input_pin $inst]
    lassign [$inst getLocation] x y
    set net [$pin getNet]
    for {set index 0} {$index < $count} {incr index} {
        set net [clock_buffer $::env(CLOCK_CHAIN_BUFFER) clock_delay$delayed $net [list $pin] $x $y]
        incr delayed
    }
}

proc branch_of {net} {
    global branches_by_net
    set name [$net getName]
    if {[dict exists $branches_by_net $name]} {
        return [dict get $branches_by_net $name]
    }
    set branch ""
    set driver [driver_inst $net]
    if {$driver ne "" && ([regexp {^clock_tap[0-9]+$} [$driver getName]] || [string match ICG* [[$driver getMaster] getName]])} {
        set branch $driver
    } elseif {$driver ne "" && [is_buffer $driver]} {
        set branch [branch_of [[input_pin $driver] getNet]]
    }
    dict set branches_by_net $name $branch
    return $branch
}

# the latest leaf mean below each branch, since the builder's trees spread
# their leaves over up to 60 ps and the latest leaves set the target below
proc branch_arrivals {} {
    global branches_by_net
    set branches_by_net [dict create]
    set latest [dict create]
    dict for {name values} [clock_register_leaves] {
        set branch [branch_of [[ord::get_db_block] findNet $name]]
        if {$branch eq ""} {
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set key [$branch getName]
        if {![dict exists $latest $key] || $mean > [dict get $latest $key]} {
            dict set latest $key $mean
        }
    }
    return $latest
}

# the arrivals after a round's delay buffers are legalised, and the delay
# that a buffer added on average, for the next round's count
proc settle_delays {moved measure added} {
    detailed_placement
    estimate_parasitics -placement
    set now [$measure]
    set gained 0.0
    dict for {key entry} $moved {
        set gained [expr {$gained + [dict get $now $key] - [lindex $entry 0]}]
    }
    list $now [expr {max(5.0, $gained / $added)}]
}

# the target stays that of the built tree, so that a branch that overshoots
# by part of a buffer does not move it
set means [branch_arrivals]
set target [tcl::mathfunc::max {*}[dict values $means]]
puts [format "branches: %d, latest leaves %.1f to %.1f ps" [dict size $means] [tcl::mathfunc::min {*}[dict values $means]] $target]
set step 25.0
set delayed 0
for {set round 0} {$round < 3} {incr round} {
    set moved [dict create]
    set added_now 0
    dict for {name mean} $means {
        # rounded down, since a chain cannot be shortened later
        set count [expr {int(($target - $mean) / $step)}]
        if {$target - $mean <= $::env(CLOCK_BRANCH_BALANCE_PS) || $count < 1} {
            continue
        }
        delay_input [$block findInst $name] $count
        dict set moved $name $mean
        incr added_now $count
    }
    if {![dict size $moved]} {
        break
    }
    lassign [settle_delays $moved branch_arrivals $added_now] means step
    puts [format "branch round %d: %d branches delayed by %d buffers, %.1f ps a buffer, latest leaves %.1f to %.1f ps" \
        $round [dict size $moved] $added_now $step [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
}
dict for {name mean} $means {
    puts [format "branch %-24s latest leaf %6.1f ps" $name $mean]
}
puts "branch delay buffers: $delayed"

# leaf balancing
# the builder balances each gated net on its own, so the gated subtrees of
# the front end and the QR unit reached their registers up to 110 ps apart.
# Leaves whose registers arrive more than CLOCK_BALANCE_PS before the latest
# leaf get delay buffers, until they are within it. The SRAMs keep the
# arrival of the leaf beside them. A leaf whose driver clocks only registers
# is delayed ahead of that driver, so that each delay buffer drives one pin:
# in run 29 the delay buffers drove the leaves themselves and took 5.45 mW,
# over half of the clock power. Other leaves are delayed ahead of their
# registers.
proc clock_leaves {} {
    set block [ord::get_db_block]
    set means [dict create]
    dict for {name arrivals} [clock_register_leaves] {
        dict set means [$block findNet $name] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    return $means
}

proc delay_leaf {net count} {
    global delayed
    set driver [driver_inst $net]
    set registers_only [expr {$driver ne "" && ([is_buffer $driver] || [string match ICG* [[$driver getMaster] getName]])}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ([is_buffer $inst] || [string match ICG* [[$inst getMaster] getName]])} {
            set registers_only 0
        }
    }
    if {$registers_only} {
        delay_input $driver $count
        return $net
    }
    set sinks {}
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [is_buffer $inst] || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        lappend sinks $iterm
        lassign [$inst getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
    for {set index 0} {$index < $count} {incr index} {
        set net [clock_buffer $::env(CLOCK_DELAY_BUFFER) clock_delay$delayed $net $sinks $x $y]
        incr delayed
    }
    return $net
}

proc latest_leaf {means} {
    set latest {}
    dict for {net mean} $means {
        if {$latest eq "" || $mean > [lindex $latest 1]} {
            set latest [list $net $mean]
        }
    }
    return $latest
}

# the latest leaf after branch balancing sets the target for every round
estimate_parasitics -placement
set means [clock_leaves]
lassign [latest_leaf $means] latest_net latest
puts [format "clk leaves: %d, mean arrivals %.1f to %.1f ps, latest on %s" [dict size $means] \
    [tcl::mathfunc::min {*}[dict values $means]] $latest [$latest_net getName]]
set floor [expr {$latest - $::env(CLOCK_BALANCE_PS)}]
set target [expr {$latest - $::env(CLOCK_BALANCE_PS) / 2.0}]
set step 25.0
for {set round 0} {$round < 3} {incr round} {
    set moved [dict create]
    set added_now 0
    dict for {net mean} $means {
        if {$mean >= $floor} {
            continue
        }
        set count [expr {max(1, int(round(($target - $mean) / $step)))}]
        dict set moved [delay_leaf $net $count] [list $mean $count]
        incr added_now $count
    }
    if {![dict size $moved]} {
        break
    }

    lassign [settle_delays $moved clock_leaves $added_now] means step
    lassign [latest_leaf $means] latest_net now_latest
    puts [format "round %d: %d leaves delayed by %d buffers, %.1f ps a buffer, mean arrivals %.1f to %.1f ps, latest on %s" \
        $round [dict size $moved] $added_now $step [tcl::mathfunc::min {*}[dict values $means]] $now_latest [$latest_net getName]]
}
puts "clock delay buffers: $delayed"

# each SRAM buffer moves beside the last delay buffer of its leaf, or to the
# delayed input of the leaf's driver, so that the SRAM is still clocked with
# that leaf's registers
proc delayed_net {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match clock_delay* [$inst getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return ""
}

foreach {buffer leaf} $sram_leaves {
    set net $leaf
    while {[set next [delayed_net $net]] ne ""} {
        set net $next
    }
    if {$net ne $leaf || [is_buffer [driver_inst $leaf]]} {
        set feed [[[driver_inst $net] findITerm A] getNet]
    } else {
        continue
    }
    if {$feed ne [[$buffer findITerm A] getNet]} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $feed
        puts "[$buffer getName] now from [$feed getName]"
    }
}

# bus clock insertion
# the aclk tree is small and would reach its registers well before the clk
# tree reaches the core registers. Buffers at its root delay it until the two
# mean insertion delays agree within BUS_CLOCK_MATCH_PS, so that the paths
# between the clocks see no skew between the trees.
proc bus_clock_gap {} {
    return [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow]}]
}

proc delay_bus_clock {count} {
    global block added
    set root [[$block findBTerm aclk] getNet]
    for {set index 0} {$index < $count} {incr index} {
        set loads [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        lassign [driver_location $root] x y
        clock_buffer $::env(BUS_CLOCK_DELAY_BUFFER) aclk_delay$added $root $loads $x $y
        incr added
    }
    estimate_parasitics -placement
    return [bus_clock_gap]
}

# the buffer next to the port leaves the chain
proc shorten_bus_clock {count} {
    global block added
    set root [[$block findBTerm aclk] getNet]
    for {set index 0} {$index < $count} {incr index} {
        incr added -1
        set buffer [$block findInst aclk_delay$added]
        set net [[$buffer findITerm Y] getNet]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        foreach iterm $loads {
            $iterm connect $root
        }
    }
    estimate_parasitics -placement
    return [bus_clock_gap]
}

# the delay of a buffer in the chain is measured on a first guess and the
# count corrected from it, three times at most
set added 0
set gap [bus_clock_gap]
puts [format "clk minus aclk mean insertion: %.1f ps" $gap]
set step 20.0
for {set round 0} {$round < 3 && abs($gap) > $::env(BUS_CLOCK_MATCH_PS)} {incr round} {
    set count [expr {int(round($gap / $step))}]
    if {$count == 0} {
        break
    }
    set before $gap
    if {$count > 0} {
        set gap [delay_bus_clock $count]
    } else {
        set gap [shorten_bus_clock [expr {-$count}]]
    }
    set step [expr {max(1.0, ($before - $gap) / $count)}]
    puts [format "aclk delay buffers: %d, gap %.1f ps, %.1f ps a buffer" $added $gap $step]
}
puts [format "aclk delay buffers: %d, gap now %.1f ps" $added $gap]
detailed_placement
global_connect

# repair after the tree
# setup at SS, then hold at both corners. The scan enable is left free for the
# hold repair, so that shift paths get their hold buffers too.
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 1
set tree_cells [cell_snapshot]
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)
repair_timing -setup -setup_margin [expr {$::env(SETUP_MARGIN_PS) / 1.0}] -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin [expr {$::env(HOLD_MARGIN_PS) / 1.0}] -verbose
set_case_analysis 0 [get_ports scan_en]
legalise_changed $tree_cells

# no mirroring here. optimize_mirroring takes its candidates in the order of
# a hash table keyed by the nets' addresses, and the chained delay buffers of
# the tree give it many nets of equal length, whose order that table decides.
# On one legalised database it mirrored 29,545 to 29,547 cells, depending on
# the session's memory layout, and two builds then parted at global routing.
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
