source flow/common.tcl

if {![file exists $::env(CHECK_DB)]} {
    error "no database $::env(CHECK_DB)"
}

set corner $::env(CHECK_CORNER)
set limit 80.0

# the fast corner has the same library list with FF for SS, and read_kit
# reads whichever list SLOW_LIBS holds
switch $corner {
    slow {}
    fast { set ::env(SLOW_LIBS) [string map {_SS_ _FF_} $::env(SLOW_LIBS)] }
    default { error "CHECK_CORNER is '$corner', not slow or fast" }
}
foreach lib $::env(SLOW_LIBS) {
    if {![file exists $lib]} {
        error "no library $lib for the $corner corner"
    }
}
read_kit
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# parasitics
# the kit has one set of extraction rules, so the slow corner's SPEF serves
# the fast corner too.
source scripts/parasitics.tcl

# the clock port of a sink, through buffers, inverters and clock gates. The
# arrival is read for the rising edge, so an inverting path is refused.
proc clock_port {iterm} {
    set net [$iterm getNet]
    set inverted 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {$inverted ? "" : [$bterm getName]}]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            set inverted [expr {!$inverted}]
            set net [[$driver findITerm A] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# sinks by clock and kind. The register list of OpenSTA holds the SRAM
# macros too.
set sinks [dict create]
set lost {}
set register_pins {}
set macro_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend macro_pins $pin
    } else {
        lappend register_pins $pin
    }
}
foreach kind {register macro} pins [list $register_pins $macro_pins] {
    foreach pin $pins {
        set port [clock_port [sta::sta_to_db_pin $pin]]
        set arrival [get_property $pin arrival_max_rise]
        if {$port eq "" || abs($arrival) > 1e6} {
            lappend lost [get_full_name $pin]
            continue
        }
        dict lappend sinks $port,$kind [list $arrival [get_full_name $pin]]
    }
}
if {[llength $lost]} {
    error "[llength $lost] clock sinks have no rising arrival from a clock port, such as [lrange $lost 0 2]"
}
foreach key [dict keys $sinks] {
    if {[lindex [split $key ,] 0] ni {clk aclk}} {
        error "sinks are clocked from the port [lindex [split $key ,] 0], which is neither clk nor aclk"
    }
}

proc spread {entries} {
    set sorted [lsort -real -index 0 $entries]
    lassign [lindex $sorted 0] early early_pin
    lassign [lindex $sorted end] late late_pin
    return [list [expr {$late - $early}] $early $late $early_pin $late_pin]
}

puts "clock skew at the $corner corner, propagated clocks, $parasitics, late arrivals at the rising edge"
set failed 0
foreach clock {clk aclk} {
    foreach kind {register macro} {
        if {![dict exists $sinks $clock,$kind]} {
            dict set sinks $clock,$kind {}
        }
    }
    set registers [dict get $sinks $clock,register]
    set macros [dict get $sinks $clock,macro]
    if {![llength $registers]} {
        error "no register is clocked by $clock"
    }
    foreach kind {registers macros together} entries [list $registers $macros [concat $registers $macros]] {
        if {![llength $entries]} {
            puts [format "  %-4s %-9s none" $clock $kind]
            continue
        }
        lassign [spread $entries] skew early late early_pin late_pin
        puts [format "  %-4s %-9s %6d sinks, arrival %6.1f to %6.1f ps, skew %5.1f ps" \
            $clock $kind [llength $entries] $early $late $skew]
        if {$kind eq "registers"} {
            puts "       earliest $early_pin, latest $late_pin"
            if {$skew > $limit} {
                puts [format "FAIL %s register skew %.1f ps at the %s corner, limit %g ps" $clock $skew $corner $limit]
                set failed 1
            }
        }
    }
}
puts "clock skew ($corner, registers of each clock): [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
