source [file dirname [info script]]/setup.tcl
source $root/flow/settings.tcl

read_design netlist
read_constraints
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# OUTLINE
set die_width [expr {$core_width + 2 * $die_margin_x}]
set die_height [expr {$core_height + 2 * $die_margin_y}]
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin_x $die_margin_y [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]
source $platform/make_tracks.tcl

set core_left $die_margin_x
set core_right [expr {$die_margin_x + $core_width}]
set core_bottom $die_margin_y
set core_top [expr {$die_margin_y + $core_height}]
set core_middle_x [expr {$die_margin_x + $core_width / 2.0}]
set core_middle_y [expr {$die_margin_y + $core_height / 2.0}]

proc snap {value pitch {offset 0.0}} {
    return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}

# SRAMS
# Lane L owns the SRAM under g_lane[L]. Lanes 0-3 form the north row and 4-7
# the south row, both in lane order from west to east. Unrotated, the SRAMs
# of a row take most of the core width, so each row stands against its core
# edge with narrow routing gaps between the SRAMs, and the central region
# between the rows holds the logic.
set srams {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $sram && [regexp {^g_lane\[(\d)\]\.} $name -> lane]} {
        set sram_of($lane) $inst
        lappend srams $inst
    }
}
if {[llength $srams] != 8} {
    utl::error FLW 10 "expected eight SRAMs under g_lane\[0-7\], found [llength $srams]"
}
set master [[lindex $srams 0] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]

set inner_gap [expr {($core_width - 2 * $edge_gap - 4 * $sram_width) / 3.0}]
if {$inner_gap < 2 * $sram_keepout} {
    utl::error FLW 18 [format "gaps of %.2f um between SRAMs leave no routing channel" $inner_gap]
}

# North row: its south edge on the 6.9 um grid, at least the outer channel
# below the core edge.
set edge_step [expr {floor(($core_top - $outer_channel_min(north) - $sram_height - $sram_edge_offset) / $sram_edge_pitch)}]
set north_bottom [expr {$sram_edge_pitch * $edge_step + $sram_edge_offset}]
set north_top [expr {$north_bottom + $sram_height}]

# South row, mirrored: its north edge, which holds the R0 south edge's pins,
# the same distance below a grid line, so that the gcell row at that edge is
# mostly SRAM and the keep-out's row above it is free. With the edge 0.8 um
# above the line, as for the north row, that row held 6.1 um of free
# keep-out, which routes ran along and left on the one track that the router
# gives each pin there: all 31 overflows of a first global route (runs/r27).
set edge_step [expr {ceil(($core_bottom + $outer_channel_min(south) + $sram_height + $sram_edge_offset) / $sram_edge_pitch)}]
set south_top [expr {$sram_edge_pitch * $edge_step - $sram_edge_offset}]
set south_bottom [expr {$south_top - $sram_height}]

for {set lane 0} {$lane < 8} {incr lane} {
    set column [expr {$lane % 4}]
    set row [expr {$lane < 4 ? "north" : "south"}]
    set x [snap [expr {$core_left + $edge_gap + $column * ($sram_width + $inner_gap)}] 0.46 $core_left]
    set y [expr {$row eq "north" ? $north_bottom : $south_bottom}]
    set inst $sram_of($lane)
    $inst setOrient $sram_orient($row)
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set sram_left($lane) $x
    set sram_right($lane) [expr {$x + $sram_width}]
}
set central_bottom [expr {$south_top + $sram_keepout}]
set central_top [expr {$north_bottom - $sram_keepout}]
set central_middle [expr {($central_bottom + $central_top) / 2.0}]

check_macros

# ROUTING OBSTRUCTIONS
# The SRAM's abstract leaves openings in its met3 and met4 obstructions, and
# routes laid through them short to the SRAM's own wiring. Each SRAM is
# obstructed on met1 to met4 over all of its area but a thin ring along its
# edges, where its pins lie.
set inset [expr {round($sram_obstruction_inset * $dbu)}]
foreach inst $srams {
    set box [$inst getBBox]
    foreach layer_name {met1 met2 met3 met4} {
        odb::dbObstruction_create $block [$tech findLayer $layer_name] \
            [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
    }
}

# KEEP-OUTS
# No rows within the keep-out of an SRAM, so nothing is placed there.
cut_rows -halo_width_x $sram_keepout -halo_width_y $sram_keepout

# ROW SPANS
# Rows within the given height are cut at left and right. The pieces outside
# are kept if they are ten sites or more, and the piece inside if keep is 1.
# Rows are removed rather than blocked, because the placer counts every
# blockage inside every fence. Returns the names of the inside pieces.
proc cut_span {left right bottom top keep} {
    global block dbu
    set left [expr {round($left * $dbu)}]
    set right [expr {round($right * $dbu)}]
    set kept {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < round($bottom * $dbu) - 1 || [$box yMax] > round($top * $dbu) + 1
                || [$box xMax] <= $left || [$box xMin] >= $right} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        set x0 [$box xMin]
        set x1 [$box xMax]
        set name [$row getName]
        set orient [$row getOrient]
        set y [$box yMin]
        odb::dbRow_destroy $row
        set cut0 [expr {$x0 + (max(0, $left - $x0) / $site_width) * $site_width}]
        set cut1 [expr {min($x1, $x0 + ((max(0, $right - $x0) + $site_width - 1) / $site_width) * $site_width)}]
        if {$cut0 - $x0 >= 10 * $site_width} {
            odb::dbRow_create $block ${name}_w $site $x0 $y $orient HORIZONTAL [expr {($cut0 - $x0) / $site_width}] $site_width
        }
        if {$x1 - $cut1 >= 10 * $site_width} {
            odb::dbRow_create $block ${name}_e $site $cut1 $y $orient HORIZONTAL [expr {($x1 - $cut1) / $site_width}] $site_width
        }
        if {$keep && $cut1 - $cut0 >= 10 * $site_width} {
            odb::dbRow_create $block ${name}_m $site $cut0 $y $orient HORIZONTAL [expr {($cut1 - $cut0) / $site_width}] $site_width
            lappend kept ${name}_m
        }
    }
    return $kept
}

proc rows_within {bottom top} {
    global block dbu
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= round($bottom * $dbu) - 1 && [$box yMax] <= round($top * $dbu) + 1} {
            lappend rows $row
        }
    }
    return $rows
}

# The gaps beside and between the SRAMs carry the far-side nets and the
# side pins (addr0[7:1], csb0 and web0 on the west, addr1[3:1] on the east)
# to the central region, and hold no cells. The cut takes in the rows that
# straddle a keep-out's edge, whose pieces in the gaps would have no rails.
set gaps [list [list $sram_right(3) $core_right]]
for {set column 0} {$column < 3} {incr column} {
    lappend gaps [list $sram_right($column) $sram_left([expr {$column + 1}])]
}
set row_height 2.72
foreach gap $gaps {
    lassign $gap left right
    cut_span $left $right [expr {$south_bottom - $sram_keepout - $row_height}] [expr {$south_top + $sram_keepout + $row_height}] 0
    cut_span $left $right [expr {$north_bottom - $sram_keepout - $row_height}] [expr {$north_top + $sram_keepout + $row_height}] 0
}

# EDGE ROWS
# The detailed placer's check indexes rows by their height in the core and
# stops (vector::_M_range_check) when some heights have no row, as they would
# beside the SRAM rows. So the pieces that the keep-outs leave between the
# west core edge and the first SRAMs stay, under a hard blockage, and hold
# only their taps. flow/power_grid.tcl gives them a strap pair of their own.
# The blockage leaves each row's first site free for its tap, since the
# check counts a cell on a blocked site as out of its row.
set edge_right [expr {$sram_left(0) - $sram_keepout}]
foreach {bottom top} [list $core_bottom $central_bottom $central_top $core_top] {
    odb::dbBlockage_create $block [expr {round(($core_left + 0.46) * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($edge_right * $dbu)}] [expr {round($top * $dbu)}]
}

# OUTER CHANNELS
# They carry the far-side nets (dout1, clk1, csb1, addr1[0]) to the gaps.
# Their rows beyond the keep-out are repeater strips, for the drivers of the
# read data and of clk1 beside their pins, but for 120 um at the middle of
# the north channel, which holds the clock switch under the clock pins.
# Global placement does not see the strips (flow/global_place.tcl hides
# them), so only repair and the tree put cells there.
set switch_left [expr {$core_middle_x - $switch_width / 2.0}]
set switch_right [expr {$core_middle_x + $switch_width / 2.0}]
set north_outer [list [expr {$north_top + $sram_keepout}] $core_top]
set south_outer [list $core_bottom [expr {$south_bottom - $sram_keepout}]]
set switch_rows [cut_span $switch_left $switch_right {*}$north_outer 1]
set strip_rows {}
foreach span [list $north_outer $south_outer] {
    foreach row [rows_within {*}$span] {
        if {[$row getName] in $switch_rows} continue
        set box [$row getBBox]
        lappend strip_rows [list [$row getName] [$box xMin] [$box yMin] [$row getOrient] [$row getSiteCount]]
    }
}

# The strips' rows are kept in the database for the stages that hide them.
odb::dbStringProperty_create $block repeater_strip_rows $strip_rows
utl::info FLW 14 [format "%d repeater strip rows in the outer channels, %d switch rows, central region y %.2f to %.2f um" \
    [llength $strip_rows] [llength $switch_rows] $central_bottom $central_top]

# REGIONS
# Every register and SRAM belongs to the unit that its name gives. A gate
# joins a unit when it lies only in the fan-in cones of that unit's registers
# and SRAM, and gates shared by several units are placed freely.
proc unit_of {name} {
    if {[regexp {^g_lane\[(\d)\]\.u_lane\.} $name -> lane]} {
        return lane_$lane
    } elseif {[regexp {^u_output_stage\.g_lane\[(\d)\]\.} $name -> lane]} {
        return output_$lane
    } elseif {[regexp {^u_input_stage\.(event_cluster|event_spad|event_time|valid_q)\[(\d+)\]} $name -> field bit]} {
        return input_[expr {$bit / [dict get {event_cluster 8 event_spad 4 event_time 14 valid_q 1} $field]}]
    } elseif {[string match u_threshold_unit.* $name]} {
        return threshold
    }
    return ""
}

proc is_storage {master} {
    return [expr {[$master isBlock] || [$master isSequential] || [string match *lclkp* [$master getName]]}]
}

array set owners {}
set frontier {}
foreach inst [$block getInsts] {
    set unit [unit_of [string map {\\ {}} [$inst getName]]]
    if {$unit eq ""} {
        continue
    }
    set owners([$inst getId]) [list $unit]
    if {[is_storage [$inst getMaster]]} {
        lappend frontier $inst $unit
    }
}

array set driver {}
while {[llength $frontier]} {
    set next {}
    foreach {inst unit} $frontier {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] in {CLK GATE clk0 clk1}} {
                continue
            }
            set key [$net getId]
            if {![info exists driver($key)]} {
                set driver($key) ""
                foreach candidate [$net getITerms] {
                    if {[$candidate isOutputSignal]} {
                        set driver($key) [$candidate getInst]
                    }
                }
            }
            set source $driver($key)
            if {$source eq "" || [is_storage [$source getMaster]]} {
                continue
            }
            set id [$source getId]
            if {![info exists owners($id)]} {
                set owners($id) [list $unit]
            } elseif {$unit ni $owners($id)} {
                lappend owners($id) $unit
                continue
            } else {
                continue
            }
            lappend next $source $unit
        }
    }
    set frontier $next
}

array set members {}
foreach inst [$block getInsts] {
    set id [$inst getId]
    if {![[$inst getMaster] isBlock] && [info exists owners($id)] && [llength $owners($id)] == 1} {
        lappend members([lindex $owners($id) 0]) $inst
    }
}

proc add_region {name boxes members} {
    global block dbu
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    set area 0.0
    foreach box $boxes {
        lassign $box left bottom right top
        odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
            [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
        set area [expr {$area + ($right - $left) * ($top - $bottom)}]
    }
    set group [odb::dbGroup_create $region $name]
    set cells 0.0
    foreach inst $members {
        $group addInst $inst
        set master [$inst getMaster]
        set cells [expr {$cells + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
    utl::info FLW 11 [format "region %s: %d instances, %.0f um2 of cells in %.0f um2" $name [llength $members] $cells $area]
}

# Each lane has a region against its own SRAM row, with its input
# registers, alignment queue and output registers, the four columns sharing
# the width east of the west strip equally. Fenced together in the strip,
# the input registers drove wires of up to 1.3 mm to the far lanes' windows
# within the register-to-register cycle (runs/r23). With their lane, that
# wire lies on the input path instead, which has only the port buffer and
# the wire in the cycle less the input delay. With the output stage in one
# 240 um fence at the east end, that fence and its inputs took four fifths of
# the global route's overflow (15,554, runs/r20). The lane regions guide
# global placement only: flow/global_place.tcl removes them before
# legalization, so that repair and tree cells can join their lanes. Their
# names are kept in a property.
set strip_right(west) [expr {$core_left + $strip_width(west)}]
set lane_regions {}
set column_width [expr {($core_right - $strip_right(west)) / 4.0}]
for {set lane 0} {$lane < 8} {incr lane} {
    set column [expr {$lane % 4}]
    set left [expr {$strip_right(west) + $column * $column_width + ($column > 0) * $lane_margin / 2.0}]
    set right [expr {$strip_right(west) + ($column + 1) * $column_width - ($column < 3) * $lane_margin / 2.0}]
    if {$lane < 4} {
        set box [list $left [expr {$central_top - $lane_height}] $right $central_top]
    } else {
        set box [list $left $central_bottom $right [expr {$central_bottom + $lane_height}]]
    }
    add_region lane_$lane [list $box] [concat $members(input_$lane) $members(lane_$lane) $members(output_$lane)]
    lappend lane_regions lane_$lane
}
# The threshold unit and the shared logic are not fenced. The placer treats
# every region as a fence, and with a fenced threshold band the cells left
# outside all fences had only 12 um strips between the regions, and global
# placement diverged (GPL-0305). They now have the band between the two lane
# rows to themselves.
set band_height [expr {$central_top - $central_bottom - 2 * $lane_height}]
if {$band_height < $band_min} {
    utl::error FLW 19 [format "lane regions leave a band of %.1f um between them" $band_height]
}
utl::info FLW 15 [format "lane regions %.0f x %.0f um, band %.1f um high" $column_width $lane_height $band_height]
odb::dbStringProperty_create $block placement_guides $lane_regions

# PINS
# Lanes in lane order on the west and east edges, lane 0 northmost, within
# the central region's height. Each lane has one eighth of it, with its pins
# spread evenly over it.
proc port_bits {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

proc place_column {names edge_x layer bottom top} {
    set step [expr {($top - $bottom) / ([llength $names] + 1)}]
    set y $top
    foreach name $names {
        set y [expr {$y - $step}]
        place_pin -pin_name $name -layer $layer -location [list $edge_x [snap $y 0.68 0.34]] \
            -pin_size {1.0 0.3} -force_to_die_boundary
    }
}

set slot_height [expr {($central_top - $central_bottom) / 8.0}]
for {set lane 0} {$lane < 8} {incr lane} {
    set slot_top [expr {$central_top - $lane * $slot_height}]
    set slot_bottom [expr {$slot_top - $slot_height}]
    set west {}
    if {$lane == 0} {
        lappend west tdc_ready tdc_cfg
    }
    lappend west tdc_valid\[$lane\]
    foreach {bus width} {tdc_cluster 8 tdc_spad 4 tdc_time 14} {
        for {set bit [expr {$width * $lane + $width - 1}]} {$bit >= $width * $lane} {incr bit -1} {
            lappend west $bus\[$bit\]
        }
    }
    place_column $west 0 met3 $slot_bottom $slot_top

    set east [list hist_valid\[$lane\]]
    foreach {bus width} {hist_cluster 8 hist_time 14 hist_count 3} {
        for {set bit [expr {$width * $lane + $width - 1}]} {$bit >= $width * $lane} {incr bit -1} {
            lappend east $bus\[$bit\]
        }
    }
    place_column $east $die_width met3 $slot_bottom $slot_top
}

# North edge: the clock pins at the middle over the switch, then select,
# resets and test, all above the centre gap. The scan inputs and status lie
# above the western gap and the scan outputs above the eastern one, so that
# each reaches the central region down a gap.
proc place_row {names centre pitch} {
    global die_height
    set x [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
    foreach name $names {
        place_pin -pin_name $name -layer met2 -location [list [snap $x 0.46 0.23] $die_height] -pin_size {0.3 1.0} -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}
place_row {test_mode clk_rst_n clk_sel clk_ref clk_pll scan_clk clk_sel_ack core_rst_n scan_en} $core_middle_x 5.52
place_row [concat [port_bits {scan_in[*]}] [port_bits {stat_error[*]}]] [expr {($sram_right(0) + $sram_left(1)) / 2.0}] 2.76
place_row [port_bits {scan_out[*]}] [expr {($sram_right(2) + $sram_left(3)) / 2.0}] 2.76

# Every port must have been placed by the lists above.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 12 "port [$bterm getName] has no place on the edge"
    }
}

# REPORT
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        set row_area [expr {$row_area - [$box getDX] * double([$box getDY]) / $dbu / $dbu}]
    }
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
}
utl::info FLW 13 [format "core %.2f x %.2f um, placeable %.0f um2, cells %.0f um2 before scan (%.1f%%), SRAM rows at y %.2f and %.2f, gaps %.2f um" \
    $core_width $core_height $row_area $cell_area [expr {100 * $cell_area / $row_area}] $south_bottom $north_bottom $inner_gap]

write_db $build/2_floorplan.odb
