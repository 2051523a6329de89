set_thread_count $::env(THREADS)
set build $::env(BUILD)

proc read_kit {} {
    suppress_message STA 1212
    suppress_message ORD 2011
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

# one corner alone, slow (SS) or fast (FF), for sessions that must not mix
# the two. The SRAMs' typical view serves both.
proc read_kit_corner {corner} {
    switch $corner {
        slow { set libs $::env(SLOW_LIBS) }
        fast { set libs $::env(FAST_LIBS) }
        default { error "the corner is '$corner', not slow or fast" }
    }
    suppress_message STA 1212
    suppress_message ORD 2011
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib [concat $libs $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

# the stages after placement repair setup at SS and hold at SS and FF. The
# SRAM macros have a typical view only, which serves both corners.
proc read_kit_corners {} {
    suppress_message STA 1212
    suppress_message ORD 2011
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    define_corners slow fast
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner fast $lib
    }
}

# a name in the SDC that matches nothing is only a warning in OpenSTA. Read the
# constraints with the messages captured and stop on any such warning.
proc read_constraints {{mode func}} {
    set ::env(MODE) $mode
    sta::redirect_string_begin
    set failed [catch {read_sdc $::env(SDC)} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$failed} {
        error "reading $::env(SDC): $message"
    }
    set unmatched [regexp -all -line -inline {^.*(not found|no valid|ignored|unknown).*$} $log]
    if {[llength $unmatched]} {
        error "the SDC names objects that do not exist:\n[join $unmatched \n]"
    }
}

# every endpoint timed, no loop and no unclocked register
proc check_constrained {stage} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks
    set log [sta::redirect_string_end]
    set report [open $::build/$stage.check_setup.txt w]
    puts -nonewline $report $log
    close $report
    if {[string trim $log] ne ""} {
        puts -nonewline $log
        error "check_setup is not clean after $stage, see $::build/$stage.check_setup.txt"
    }
    puts "check_setup: clean"
}

proc write_checkpoint {name} {
    write_db $::build/$name.odb
}

# every macro lies inside the core, on the site rows and the manufacturing
# grid, upright (R0 or MY), fixed, and clear of every other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set grid [expr {max(1, int(round([[ord::get_db_tech] getManufacturingGrid])))}]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            lappend faults "$name is oriented [$inst getOrient]"
        }
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {$x0 % $grid || $y0 % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {($x0 - [$core xMin]) % [$site getWidth] || ($y0 - [$core yMin]) % [$site getHeight]} {
            lappend faults "$name is off the site rows"
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }
    if {[llength $faults]} {
        error "illegal macros:\n[join $faults \n]"
    }
    puts "macros: [expr {[llength $boxes] / 5}] legal"
}

proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
}

# every supply pin of every cell and macro on its net
proc check_supplies {stage} {
    set block [ord::get_db_block]
    set wanted [dict create POWER 0 GROUND 0]
    set pins [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![dict exists $pins $master]} {
            dict set pins $master [lmap mterm [$master getMTerms] {
                expr {[$mterm getSigType] in {POWER GROUND} ? [$mterm getSigType] : [continue]}
            }]
        }
        foreach type [dict get $pins $master] {
            dict incr wanted $type
        }
    }
    foreach type {POWER GROUND} net {VDD VSS} {
        set found [llength [[$block findNet $net] getITerms]]
        if {$found != [dict get $wanted $type]} {
            error "[expr {[dict get $wanted $type] - $found}] $type pins are not connected to $net after $stage"
        }
    }
    puts "supplies: every pin on its net"
}

# the grid of each supply reaches every placed cell and macro from the block
# pins.
proc check_grid {stage} {
    foreach net {VDD VSS} {
        if {![check_power_grid -net $net -error_file $::build/$stage.$net.grid.rpt]} {
            error "the $net grid is not connected after $stage, see $::build/$stage.$net.grid.rpt"
        }
    }
}
