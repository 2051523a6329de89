source [file join [file dirname [info script]] common.tcl]

read_kit
read_verilog $build/synth.v
link_design $::env(TOP)
set db [ord::get_db]
set block [ord::get_db_block]
read_constraints
check_constrained floorplan

# scan flops
# every DFFHQN becomes the SDFH of the same drive and flavour, with its name,
# so that placement sizes the core with scan in. Scan inputs stay open until
# the chains are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
        continue
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped"

# core size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach lib [$db getLibs] {
    if {[$lib findSite asap7sc7p5t] ne "NULL"} {
        set site [$lib findSite asap7sc7p5t]
    }
}
set site_width [expr {[$site getWidth] / double([$block getDbUnitsPerMicron])}]
set row_height [expr {[$site getHeight] / double([$block getDbUnitsPerMicron])}]

# the outline was fixed at RTL freeze from the synthesized area at the
# starting utilisation, and never grows
lassign $::env(CORE_SIZE) core_width core_height
set rows [expr {int(round($core_height / $row_height))}]
set margin $::env(CORE_MARGIN)

# macro pins sit on M4 tracks only where the macro's origin is a multiple of
# the M4 pitch, which meets the site rows every eighth row. The core gets up
# to seven more rows so that the memory bank can be flush with its north edge.
set micron [$block getDbUnitsPerMicron]
set track [[[ord::get_db_tech] findLayer M4] getPitch]
set bank_height [[$db findMaster fakeram_256x128] getHeight]
proc on_track {y step} {
    while {$y % $::track} {
        incr y $step
    }
    return $y
}
set origin [expr {round($margin * $micron)}]
set row [expr {round($row_height * $micron)}]
while {1} {
    set top [expr {$origin + $rows * $row}]
    set bank_bottom [on_track [expr {$origin + ($top - $bank_height - $origin) / $row * $row}] -$row]
    if {$top - $bank_bottom - $bank_height < $row} {
        break
    }
    incr rows
}
set height [expr {$rows * $row_height}]
set sites [expr {int(round($core_width / $site_width))}]
set width [expr {$sites * $site_width}]
puts [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%d rows), utilisation %.1f%%" $cell_area $macro_area \
    $width $height $rows [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# regions, west to east
lassign $::env(REGION_SHARES) interface_share bank_share qr_share lane_share
set halo $::env(MACRO_HALO)
set channel $::env(PIN_CHANNEL)
set bank_west [expr {$margin + $width * $interface_share / 100.0}]
set bank_macro [$db findMaster fakeram_256x128]
set bank_macro_width [expr {[$bank_macro getWidth] / double([$block getDbUnitsPerMicron])}]
set pair_width [expr {2 * $bank_macro_width + $channel}]

# the bank is never narrower than its three pairs with their halos. What it
# needs beyond its share comes out of the lane zone.
set bank_width [expr {max($width * $bank_share / 100.0, 3 * ($pair_width + 2 * $halo))}]
set qr_west [expr {$bank_west + $bank_width}]
set lane_west [expr {$qr_west + $width * $qr_share / 100.0}]
set lane_centre [expr {($lane_west + $margin + $width) / 2}]
set core_top [expr {$margin + $height}]

proc snap {value step origin} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc macros {master pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != $count} {
        error "expected $count instances of $master matching $pattern, found [llength $found]: $found"
    }
    return [lsort -dictionary $found]
}

# memory bank
# three pairs, G0 G1, G2 G3 and C0 C1 from west to east, so that the channel
# SRAMs sit next to the QR unit that reads them. The west macro of a pair is
# mirrored, so both face their pins into the channel between them.
set grid [macros fakeram_256x128 $::env(MACRO_GRID) 4]
set estimate [macros fakeram_256x128 $::env(MACRO_CHANNEL) 2]
set pairs [list [lrange $grid 0 1] [lrange $grid 2 3] $estimate]
set slot [expr {$bank_width / 3}]
set bank_bottom [expr {$bank_bottom / double($micron)}]
if {$bank_bottom - $margin < $::env(TAPPED_BAND)} {
    error [format "the band below the memory bank is %.2f um, less than %s um" [expr {$bank_bottom - $margin}] $::env(TAPPED_BAND)]
}
foreach pair $pairs index {0 1 2} {
    set west [snap [expr {$bank_west + $index * $slot + ($slot - $pair_width) / 2}] $site_width $margin]
    set east [snap [expr {$west + $bank_macro_width + $channel}] $site_width $margin]
    place_macro -macro_name [lindex $pair 0] -location [list $west $bank_bottom] -orientation MY -exact
    place_macro -macro_name [lindex $pair 1] -location [list $east $bank_bottom] -orientation R0 -exact
}

# R queues
# Q_A at the south edge and Q_B flush with the north edge, in one column at
# the east end of the QR zone, both mirrored to face the lane zone.
set queue_a [macros fakeram7_64x256 $::env(MACRO_QUEUE_A) 1]
set queue_b [macros fakeram7_64x256 $::env(MACRO_QUEUE_B) 1]
set queue_macro [$db findMaster fakeram7_64x256]
set queue_width [expr {[$queue_macro getWidth] / double([$block getDbUnitsPerMicron])}]
set queue_height [expr {[$queue_macro getHeight] / double([$block getDbUnitsPerMicron])}]
set queue_west [snap [expr {$lane_west - $halo - $queue_width}] $site_width $margin]
set queue_a_bottom [expr {[on_track $origin $row] / double($micron)}]
set queue_b_bottom [expr {[on_track [expr {$origin + ($top - [$queue_macro getHeight] - $origin) / $row * $row}] -$row] / double($micron)}]
place_macro -macro_name $queue_a -location [list $queue_west $queue_a_bottom] -orientation MY -exact
place_macro -macro_name $queue_b -location [list $queue_west $queue_b_bottom] -orientation MY -exact

# pins
# west: scan and bus pins at both ends, clocks and resets in the middle. South:
# element port under the memory bank. North: LLR port above the lane zone's
# centre. Pins are spread evenly over their span and put on the layer's tracks.
proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
    }
    return $names
}

proc place_edge {names edge from to} {
    set die [[ord::get_db_block] getDieArea]
    set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set die_width [expr {[$die xMax] / $micron}]
    set die_height [expr {[$die yMax] / $micron}]
    set layer [expr {$edge eq "west" ? $::env(PIN_LAYER_WEST) : $::env(PIN_LAYER_NORTH_SOUTH)}]
    set pitch [expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / $micron}]
    set offset 0.012
    set step [expr {($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        set along [expr {$offset + round(($from + ($index + 0.5) * $step - $offset) / $pitch) * $pitch}]
        switch $edge {
            west { place_pin -pin_name $name -layer $layer -location [list 0.12 $along] -pin_size {0.24 0.024} -placed_status }
            south { place_pin -pin_name $name -layer $layer -location [list $along 0.12] -pin_size {0.024 0.24} -placed_status }
            north { place_pin -pin_name $name -layer $layer -location [list $along [expr {$die_height - 0.12}]] -pin_size {0.024 0.24} -placed_status }
        }
        incr index
    }
}

set west_pins [concat \
    [ports {scan_in[*]}] \
    [ports {s_axi_awaddr[*] s_axi_awvalid s_axi_awready s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_bready}] \
    [ports {rst_n clk aclk aresetn}] \
    [ports {s_axi_araddr[*] s_axi_arvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid s_axi_rready irq}] \
    [ports {scan_en scan_out[*]}]]
place_edge $west_pins west [expr {$margin + 1}] [expr {$core_top - 1}]
place_edge [ports {elem_data[*] elem_valid elem_first elem_ready}] south $bank_west [expr {$bank_west + $bank_width}]
set lane_width [expr {$margin + $width - $lane_west}]
place_edge [ports {llr_data[*] llr_valid llr_last llr_ready}] north [expr {$lane_centre - $lane_width / 4}] [expr {$lane_centre + $lane_width / 4}]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a side: $unplaced"
}

# taps
# the halo is the keep-out around every macro. Row segments narrower than
# ROW_MIN_WIDTH, such as the gaps between two pairs of the memory bank, are
# removed, so that no cell is stranded between two macros.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(ROW_MIN_WIDTH)

check_macros
report_design_area
write_checkpoint floorplan
