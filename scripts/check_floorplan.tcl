set root [file normalize [file dirname [info script]]/..]
source $root/flow/settings.tcl

# The placed database and the settings to judge; the defaults are the flow's.
set odb $root/build/flow/6_global_place.odb
if {[info exists ::env(CHECK_ODB)]} {
    set odb $::env(CHECK_ODB)
}
if {[info exists ::env(CHECK_SETTINGS)]} {
    source $::env(CHECK_SETTINGS)
}

read_db $odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failed 0

proc verdict {ok name text} {
    global failed
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
    if {!$ok} {
        set failed 1
    }
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^g_lane\\?\[(\d)\\?\]\.} [$inst getName] -> lane]} {
        set sram_of($lane) $inst
        lappend srams $inst
    }
}
verdict [expr {[llength $srams] == 8}] srams "[llength $srams] SRAMs, one under each g_lane\[0-7\]"

# UTILIZATION
# Standard-cell area over the placeable area: the rows, which the floorplan
# cut around each SRAM keep-out, less hard blockages. Taps are not counted.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        set row_area [expr {$row_area - [um [$box getDX]] * [um [$box getDY]]}]
    }
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match *tapvpwrvgnd* [$master getName]]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set utilization [expr {$cell_area / $row_area}]
lassign $utilization_band low high
verdict [expr {$utilization >= $low && $utilization <= $high}] utilization \
    [format "%.1f%% of %.0f um2 placeable (band %.0f%% to %.0f%%)" [expr {100 * $utilization}] $row_area [expr {100 * $low}] [expr {100 * $high}]]

# KEEP-OUTS
# No row and no cell within the keep-out ring of an SRAM.
set intruders {}
foreach sram $srams {
    set box [$sram getBBox]
    set ring [odb::new_Rect [expr {[$box xMin] - round($sram_keepout * $dbu)}] [expr {[$box yMin] - round($sram_keepout * $dbu)}] \
        [expr {[$box xMax] + round($sram_keepout * $dbu)}] [expr {[$box yMax] + round($sram_keepout * $dbu)}]]
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $ring]} {
            lappend intruders "row [$row getName]"
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [$inst isPlaced] && [overlaps [$inst getBBox] $ring]} {
            lappend intruders [$inst getName]
        }
    }
}
verdict [expr {![llength $intruders]}] keep_outs "[llength $intruders] rows or cells within $sram_keepout um of an SRAM [lrange $intruders 0 4]"

# SRAM ORIENTATION AND CHANNELS
# The south edge in R0 (port 0 data, din0) faces the central region, the
# port 1 read data (dout1) the outer channel, and port 0 select (csb0) the
# west. The
# edge that faces the central region lies 0.8 um from a line of the 6.9 um
# grid, on the SRAM's side of it.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
proc side {inst pin} {
    set pin_box [[$inst findITerm $pin] getBBox]
    set box [$inst getBBox]
    set gaps [dict create west [expr {[$pin_box xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin_box xMax]}] \
        south [expr {[$pin_box yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin_box yMax]}]]
    return [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
}
set faults {}
set central_bottom -1e12
set central_top 1e12
for {set lane 0} {$lane < 8 && [info exists sram_of($lane)]} {incr lane} {
    set inst $sram_of($lane)
    set box [$inst getBBox]
    set north [expr {[$box yMin] > $middle}]
    set central_side [expr {$north ? "south" : "north"}]
    set outer_side [expr {$north ? "north" : "south"}]
    if {$north != ($lane < 4)} {
        lappend faults "lane $lane SRAM in the wrong row"
    }
    if {$lane % 4 > 0 && [[$sram_of([expr {$lane - 1}]) getBBox] xMax] >= [$box xMin]} {
        lappend faults "lane $lane SRAM not east of lane [expr {$lane - 1}]"
    }
    foreach {pin wanted} [list din0\[0\] $central_side dout1\[0\] $outer_side csb0 west] {
        if {[side $inst $pin] ne $wanted} {
            lappend faults "lane $lane $pin faces [side $inst $pin] ([$inst getOrient])"
        }
    }
    # Gaps to the neighbours or the core edge on both sides, and the outer channel
    foreach {edge neighbour} [list west [expr {$lane % 4 == 0 ? "" : $lane - 1}] east [expr {$lane % 4 == 3 ? "" : $lane + 1}]] {
        if {$neighbour eq ""} {
            set gap [um [expr {$edge eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]]
            set wanted [expr {$edge_gap - 0.5}]
        } else {
            set other [$sram_of($neighbour) getBBox]
            set gap [um [expr {$edge eq "west" ? [$box xMin] - [$other xMax] : [$other xMin] - [$box xMax]}]]
            set wanted [expr {2 * $sram_keepout + 10.0}]
        }
        if {$gap < $wanted} {
            lappend faults [format "lane %d %s gap %.1f um, under %.1f" $lane $edge $gap $wanted]
        }
    }
    set outer_channel [um [expr {$north ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]]
    if {$outer_channel < $outer_channel_min([expr {$north ? "north" : "south"}])} {
        lappend faults [format "lane %d outer channel %.1f um" $lane $outer_channel]
    }
    set inner_edge [um [expr {$north ? [$box yMin] : [$box yMax]}]]
    set offset [expr {fmod($inner_edge, $sram_edge_pitch)}]
    set wanted_offset [expr {$north ? $sram_edge_offset : $sram_edge_pitch - $sram_edge_offset}]
    if {abs($offset - $wanted_offset) > 0.01} {
        lappend faults [format "lane %d inner edge %.2f um is %.2f above the %.1f um grid" $lane $inner_edge $offset $sram_edge_pitch]
    }
    if {$north} {
        set central_top [expr {min($central_top, [um [$box yMin]] - $sram_keepout)}]
    } else {
        set central_bottom [expr {max($central_bottom, [um [$box yMax]] + $sram_keepout)}]
    }

    # Routing obstructions over the SRAM on every signal layer
    set covered {}
    foreach obstruction [$block getObstructions] {
        set obstruction_box [$obstruction getBBox]
        if {[$obstruction_box xMin] >= [$box xMin] && [$obstruction_box xMax] <= [$box xMax]
                && [$obstruction_box yMin] >= [$box yMin] && [$obstruction_box yMax] <= [$box yMax]
                && [$obstruction_box getDX] >= [$box getDX] - round(2 * $sram_obstruction_inset * $dbu) - 1
                && [$obstruction_box getDY] >= [$box getDY] - round(2 * $sram_obstruction_inset * $dbu) - 1} {
            lappend covered [[$obstruction_box getTechLayer] getName]
        }
    }
    foreach layer {met1 met2 met3 met4} {
        if {$layer ni $covered} {
            lappend faults "lane $lane SRAM not obstructed on $layer"
        }
    }
}
verdict [expr {![llength $faults]}] sram_orientation "[llength $faults] faults [lrange $faults 0 3]"

# ROUTING-ONLY CHANNELS
# No row beside an SRAM or in the gaps, and in the outer channels only the
# switch rows and the repeater strips.
set strip_property [odb::dbStringProperty_find $block repeater_strip_rows]
set strip_names [expr {$strip_property eq "NULL" ? {} : [lmap row [$strip_property getValue] {lindex $row 0}]}]
set faults {}
set switch_area 0.0
set edge_rows 0
set west_sram [tcl::mathfunc::min {*}[lmap sram $srams {[$sram getBBox] xMin}]]
set edge_right [expr {$west_sram - round($sram_keepout * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    set bottom [um [$box yMin]]
    set top [um [$box yMax]]
    if {$bottom >= $central_bottom - 0.01 && $top <= $central_top + 0.01} continue
    if {[$box xMax] <= $edge_right + 100} {
        # Edge rows west of the first SRAMs hold only taps, under a hard blockage.
        set blocked 0
        foreach blockage [$block getBlockages] {
            set blockage_box [$blockage getBBox]
            if {![$blockage isSoft] && [$blockage_box xMin] <= [$box xMin] + 460 && [$blockage_box xMax] >= [$box xMax] - 100
                    && [$blockage_box yMin] <= [$box yMin] && [$blockage_box yMax] >= [$box yMax]} {
                set blocked 1
            }
        }
        set partly_central [expr {$top > $central_bottom + 0.01 && $bottom < $central_top - 0.01}]
        if {!$blocked && !$partly_central && [$row getName] ni $strip_names} {
            lappend faults "edge row [$row getName] not blocked"
        }
        incr edge_rows
        continue
    }
    if {$bottom < $central_top && $top > $central_bottom} {
        lappend faults "row [$row getName] beside an SRAM row"
    } elseif {[$row getName] in $strip_names} {
        continue
    } elseif {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$core xMin] + [$core xMax]) / 2.0) <= round($switch_width / 2.0 * $dbu) + 1
            && [um [$box dx]] <= $switch_width + 1.0 && $bottom > [um $middle]} {
        set switch_area [expr {$switch_area + [um [$box dx]] * [um [$box dy]]}]
    } else {
        lappend faults "row [$row getName] in an outer channel"
    }
}
if {![llength $strip_names]} {
    lappend faults "no repeater strip rows"
}
verdict [expr {![llength $faults]}] channels \
    [format "%d faults %s, %.0f um2 of switch rows, %d strip rows, %d blocked edge rows" [llength $faults] [lrange $faults 0 3] $switch_area [llength $strip_names] $edge_rows]

# REGIONS
# The lane guides are gone after global placement, and each lane's
# registers, its input registers among them, must lie in its own row, at
# least nine tenths of them within its column's share of the central region.
set faults {}
foreach region [$block getRegions] {
    if {[string match lane_* [$region getName]]} {
        lappend faults "guide [$region getName] left after global placement"
    }
}
proc is_input_register {name lane} {
    if {![regexp {^u_input_stage\.(event_cluster|event_spad|event_time|valid_q)\[(\d+)\]} $name -> field bit]} {
        return 0
    }
    return [expr {$bit / [dict get {event_cluster 8 event_spad 4 event_time 14 valid_q 1} $field] == $lane}]
}
set strip_right [expr {[um [$core xMin]] + $strip_width(west)}]
set column_width [expr {([um [$core xMax]] - $strip_right) / 4.0}]
set lane_report {}
for {set lane 0} {$lane < 8} {incr lane} {
    set left [expr {$strip_right + ($lane % 4) * $column_width}]
    set right [expr {$left + $column_width}]
    set count 0
    set inside 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![[$inst getMaster] isSequential]} continue
        if {![string match "g_lane?$lane?.u_lane.*" $name] && ![is_input_register $name $lane]} continue
        incr count
        lassign [$inst getLocation] x y
        set x [um $x]
        set y [um $y]
        if {$x >= $left - $lane_margin && $x <= $right + $lane_margin && ($lane < 4 ? $y > [um $middle] : $y < [um $middle])} {
            incr inside
        }
    }
    set share [expr {$count ? double($inside) / $count : 0.0}]
    lappend lane_report [format "%d:%.0f%%" $lane [expr {100 * $share}]]
    if {$share < 0.9} {
        lappend faults [format "lane %d has %d of %d registers in its column" $lane $inside $count]
    }
}
verdict [expr {![llength $faults]}] regions "[llength $faults] faults [lrange $faults 0 3], lane registers in their columns [join $lane_report { }]"

# PINS
# Lanes on the west (tdc_*) and east (hist_*) edges in lane order with lane 0
# northmost, within the central region's height; everything else on the
# north edge, with the clocks in the middle.
proc edge_of {bterm} {
    global die
    set box [$bterm getBBox]
    foreach {name distance} [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]] {
        if {$distance <= 0} {
            return $name
        }
    }
    return inside
}
set widths {tdc_valid 1 tdc_cluster 8 tdc_spad 4 tdc_time 14 hist_valid 1 hist_cluster 8 hist_time 14 hist_count 3}
set faults {}
array set lowest {}
array set highest {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set edge [edge_of $bterm]
    regexp {^(\w+)(?:\[(\d+)\])?$} $name -> bus bit
    if {[string match tdc_* $bus]} {
        set wanted west
    } elseif {[string match hist_* $bus]} {
        set wanted east
    } else {
        set wanted north
    }
    if {$edge ne $wanted} {
        lappend faults "$name on the $edge edge"
        continue
    }
    if {[dict exists $widths $bus]} {
        set lane [expr {$bit / [dict get $widths $bus]}]
        set y [[$bterm getBBox] yMin]
        if {[um $y] < $central_bottom || [um $y] > $central_top} {
            lappend faults [format "%s at y %.1f um, outside the central region" $name [um $y]]
        }
        set key $wanted,$lane
        set lowest($key) [expr {[info exists lowest($key)] ? min($lowest($key), $y) : $y}]
        set highest($key) [expr {[info exists highest($key)] ? max($highest($key), $y) : $y}]
    }
    if {$bus in {clk_pll clk_ref scan_clk}} {
        set x [expr {([[$bterm getBBox] xMin] - [$die xMin]) / double([$die dx])}]
        if {$x < 0.4 || $x > 0.6} {
            lappend faults [format "%s at %.0f%% of the north edge" $name [expr {100 * $x}]]
        }
    }
}
foreach edge {west east} {
    for {set lane 1} {$lane < 8} {incr lane} {
        set above $edge,[expr {$lane - 1}]
        if {![info exists lowest($above)] || ![info exists highest($edge,$lane)] || $highest($edge,$lane) >= $lowest($above)} {
            lappend faults "$edge lane $lane not below lane [expr {$lane - 1}]"
        }
    }
}
verdict [expr {![llength $faults]}] pins "[llength $faults] faults [lrange $faults 0 3]"

# ROUTING LAYERS
# Signals on met1 to met4, supplies on met1 rails and met4 and met5 straps.
set layers [split $signal_layers -]
verdict [expr {[lindex $layers 1] eq "met4" && [lindex [split $clock_layers -] 1] eq "met4"}] routing_layers \
    "signals $signal_layers, clocks $clock_layers"
set stray {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            # Pads that fill out a via stack are part of the via.
            if {![$wire isVia] && [$wire getWireShapeType] ne "DRCFILL" && [[$wire getTechLayer] getName] ni $supply_layers} {
                lappend stray "[$net getName] [[$wire getTechLayer] getName]"
            }
        }
    }
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        foreach shape [[$net getWire] getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 4} {
                lappend stray "[$net getName] above met4"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] ni {POWER GROUND} && [[$box getTechLayer] getRoutingLevel] > 4} {
                lappend stray "pin [$bterm getName] on $layer"
            }
        }
    }
}
verdict [expr {![llength $stray]}] supply_layers "[llength $stray] wires or pins off their layers [lrange [lsort -unique $stray] 0 3]"

# SCAN FLOPS
# Every flop but the ten on the switch's source clocks is a scan flop. The
# chains are not stitched yet, so their order and length are not judged.
set plain {}
set scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(s?e?)df} $master -> prefix]} {
        if {[string match s* $prefix]} {
            incr scan
        } else {
            lappend plain [$inst getName]
        }
    }
}
set source_side [lsearch -all -inline -regexp $plain {^u_clock_switch\.(pll_enable|ref_enable|u_pll_|u_ref_)}]
verdict [expr {$scan > 0 && [llength $source_side] == [llength $plain] && [llength $plain] == 10}] scan_flops \
    "$scan scan flops, [llength $plain] plain flops on clk_pll and clk_ref [lrange [lsort [lmap name $plain {expr {$name in $source_side ? {} : $name}}]] 0 3]"

puts "not checked yet: scan chain order and length, routing congestion"
if {$failed} {
    puts "FLOORPLAN CHECK FAILED"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
