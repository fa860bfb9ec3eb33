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

proc snap {value pitch {offset 0.0}} {
    return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}

# SRAMS
# Lane L owns the SRAM under g_lane[L]. Lanes 0-3 form the north row and 4-7
# the south row, both in lane order from west to east.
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
set sram_width [expr {[$master getHeight] / double($dbu)}]    ;# rotated, so west to east
set sram_height [expr {[$master getWidth] / double($dbu)}]

set row_width [expr {4 * $sram_width + 3 * $column_channel}]
set side_zone [snap [expr {($core_width - $row_width) / 2.0}] 0.46]

# North row: top edge on the 6.9 um grid, at least the outer channel below the core edge.
set edge_step [expr {floor(($core_top - $outer_channel_min - $sram_edge_offset) / $sram_edge_pitch)}]
set north_top [expr {$sram_edge_pitch * $edge_step + $sram_edge_offset}]
set north_bottom [expr {$north_top - $sram_height}]

# South row: top edge on the same grid, outer channel at least as wide.
set edge_step [expr {ceil(($core_bottom + $outer_channel_min + $sram_height - $sram_edge_offset) / $sram_edge_pitch)}]
set south_top [expr {$sram_edge_pitch * $edge_step + $sram_edge_offset}]
set south_bottom [expr {$south_top - $sram_height}]

for {set lane 0} {$lane < 8} {incr lane} {
    set column [expr {$lane % 4}]
    set row [expr {$lane < 4 ? "north" : "south"}]
    set x [expr {$core_left + $side_zone + $column * ($sram_width + $column_channel)}]
    set y [expr {$row eq "north" ? $north_bottom : $south_bottom}]
    set inst $sram_of($lane)
    $inst setOrient $sram_orient($row)
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set sram_left($lane) $x
    set sram_right($lane) [expr {$x + $sram_width}]
}

check_macros

# KEEP-OUTS
# No rows within the keep-out of an SRAM, so nothing is placed there.
cut_rows -halo_width_x $sram_keepout -halo_width_y $sram_keepout

# Gaps narrower than a tapped row are blocked outright.
set gaps [list \
    [list $core_left [expr {$sram_left(0) - $sram_keepout}]] \
    [list [expr {$sram_right(3) + $sram_keepout}] $core_right]]
for {set column 0} {$column < 3} {incr column} {
    lappend gaps [list [expr {$sram_right($column) + $sram_keepout}] [expr {$sram_left([expr {$column + 1}]) - $sram_keepout}]]
}
foreach gap $gaps {
    lassign $gap left right
    if {$right > $left && $right - $left < $short_channel} {
        foreach {bottom top} [list $south_bottom $south_top $north_bottom $north_top] {
            odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round(($bottom - $sram_keepout) * $dbu)}] \
                [expr {round($right * $dbu)}] [expr {round(($top + $sram_keepout) * $dbu)}]
        }
    }
}
# ROUTING-ONLY AREAS
# The outer channels and the far ends of the column channels carry wires
# only. Their rows are removed rather than blocked, because the placer counts
# every blockage inside every fence. The centre channel also keeps rows under
# the north edge, where the clock switch sits below the clock pins.
proc remove_rows {left right bottom top} {
    global block dbu
    set left [expr {round($left * $dbu)}]
    set right [expr {round($right * $dbu)}]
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
        set cut1 [expr {$x0 + ((max(0, $right - $x0) + $site_width - 1) / $site_width) * $site_width}]
        if {$cut0 - $x0 >= 10 * $site_width} {
            odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL [expr {($cut0 - $x0) / $site_width}] $site_width
        }
        if {$x1 - $cut1 >= 10 * $site_width} {
            odb::dbRow_create $block ${name}_east $site $cut1 $y $orient HORIZONTAL [expr {($x1 - $cut1) / $site_width}] $site_width
        }
    }
}

set rows_left [expr {$sram_left(0) - $sram_keepout}]
set rows_right [expr {$sram_right(3) + $sram_keepout}]
foreach {outer_low outer_high} [list $core_bottom [expr {$south_bottom - $sram_keepout}] [expr {$north_top + $sram_keepout}] $core_top] {
    if {$outer_high > $outer_low && $outer_high - $outer_low < $short_channel} {
        remove_rows $rows_left $rows_right $outer_low $outer_high
    }
}
# Beyond that depth a column channel keeps only a repeater strip along each
# SRAM edge, so that the repeaters of the data pins far from the central
# region sit beside their pins. Global placement does not see these rows
# (flow/global_place.tcl hides them), so only repair puts cells there.
set strip_rows {}
for {set column 0} {$column < 3} {incr column} {
    set left [expr {$sram_right($column) + $sram_keepout}]
    set right [expr {$sram_left([expr {$column + 1}]) - $sram_keepout}]
    set inner_left [expr {$left + $repeater_strip}]
    set inner_right [expr {$right - $repeater_strip}]
    set far [list [list [expr {$south_bottom - $sram_keepout}] [expr {$south_top - $channel_row_depth}]]]
    remove_rows $inner_left $inner_right {*}[lindex $far 0]
    if {$column == 1} {
        remove_rows $inner_left $inner_right [expr {$north_bottom + $channel_row_depth}] [expr {$north_top - $switch_rows}]
        lappend far [list [expr {$north_bottom + $channel_row_depth}] [expr {$north_top - $switch_rows}]]
    } else {
        remove_rows $inner_left $inner_right [expr {$north_bottom + $channel_row_depth}] [expr {$north_top + $sram_keepout}]
        lappend far [list [expr {$north_bottom + $channel_row_depth}] [expr {$north_top + $sram_keepout}]]
    }
    foreach span $far {
        lassign $span bottom top
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] >= round($bottom * $dbu) - 1 && [$box yMax] <= round($top * $dbu) + 1
                    && [$box xMin] >= round($left * $dbu) - 1 && [$box xMax] <= round($right * $dbu) + 1} {
                lappend strip_rows [list [$row getName] [$box xMin] [$box yMin] [$row getOrient] [$row getSiteCount]]
            }
        }
    }

    # A spine down the middle of each channel carries the wires between the
    # central region and the SRAM pins further out, clear of cell pins.
    set middle [expr {($left + $right) / 2.0}]
    set spine_left [expr {$middle - $channel_spine / 2.0}]
    set spine_right [expr {$middle + $channel_spine / 2.0}]
    set spine_top [expr {$column == 1 ? $north_top - $switch_rows : $north_top + $sram_keepout}]
    remove_rows $spine_left $spine_right [expr {$south_bottom - $sram_keepout}] $south_top
    remove_rows $spine_left $spine_right $north_bottom $spine_top
}

# The strips' rows are kept in the database for the stages that hide them.
odb::dbStringProperty_create $block repeater_strip_rows $strip_rows
utl::info FLW 14 "[llength $strip_rows] repeater strip rows in the column channels"

# CHANNEL MOUTHS
# Logic packed at the ends of a column channel overflows global routing there.
for {set column 0} {$column < 3} {incr column} {
    set left [expr {$sram_right($column) + $sram_keepout}]
    set right [expr {$sram_left([expr {$column + 1}]) - $sram_keepout}]
    foreach {bottom top} [list \
            $south_bottom [expr {$south_bottom + $mouth_depth}] \
            [expr {$south_top - $mouth_depth}] $south_top \
            $north_bottom [expr {$north_bottom + $mouth_depth}] \
            [expr {$north_top - $mouth_depth}] $north_top] {
        set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
            [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
        $blockage setSoft
    }
}

# REGIONS
# Every register and SRAM belongs to the unit that its name gives. A gate
# joins a unit when it lies only in the fan-in cones of that unit's registers
# and SRAM, and gates shared by several units are placed freely. A fence must
# hold all of its unit's logic and be one rectangle, because the placer takes
# a fence as its bounding box. So only the strips and the band are fenced, and
# each lane is kept beside its SRAM by its pins alone.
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

set band_bottom [expr {($south_top + $north_bottom) / 2.0 - $band_height / 2.0}]
set band_top [expr {$band_bottom + $band_height}]
set strip_right(west) [expr {$core_left + $strip_width(west)}]
set strip_left(east) [expr {$core_right - $strip_width(east)}]
set slot_height [expr {$core_height / 8.0}]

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

# The port registers of all lanes share a strip on their own edge, where
# their pins keep them in lane order.
set inputs {}
set outputs {}
for {set lane 0} {$lane < 8} {incr lane} {
    lappend inputs {*}$members(input_$lane)
    lappend outputs {*}$members(output_$lane)
}
add_region input_strip [list [list $core_left $core_bottom $strip_right(west) $core_top]] $inputs
add_region output_strip [list [list $strip_left(east) $core_bottom $core_right $core_top]] $outputs

add_region threshold [list [list [expr {$core_left + $side_zone}] $band_bottom [expr {$core_right - $side_zone}] $band_top]] \
    $members(threshold)

# PINS
# Lanes in lane order on the west and east edges, lane 0 northmost. Each lane
# has one eighth of the edge, with its pins spread evenly over it.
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

for {set lane 0} {$lane < 8} {incr lane} {
    set slot_top [expr {$core_top - $lane * $slot_height}]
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
# resets and test, and the scan ports and status further out.
set centre {clk_ref clk_pll scan_clk}
set inner_west {test_mode clk_rst_n clk_sel}
set inner_east {clk_sel_ack core_rst_n scan_en}
set outer_west [concat [port_bits {scan_in[*]}] [port_bits {stat_error[*]}]]
set outer_east [port_bits {scan_out[*]}]
set pitch 5.52
set x [expr {$core_middle_x - $pitch}]
foreach name $centre {
    place_pin -pin_name $name -layer met2 -location [list [snap $x 0.46 0.23] $die_height] -pin_size {0.3 1.0} -force_to_die_boundary
    set x [expr {$x + $pitch}]
}
set x [expr {$core_middle_x - 2 * $pitch}]
foreach name [lreverse $inner_west] {
    place_pin -pin_name $name -layer met2 -location [list [snap $x 0.46 0.23] $die_height] -pin_size {0.3 1.0} -force_to_die_boundary
    set x [expr {$x - $pitch}]
}
set x [expr {$core_middle_x + 2 * $pitch}]
foreach name $inner_east {
    place_pin -pin_name $name -layer met2 -location [list [snap $x 0.46 0.23] $die_height] -pin_size {0.3 1.0} -force_to_die_boundary
    set x [expr {$x + $pitch}]
}
set spread [expr {($sram_width + $column_channel) / 20.0}]
set x [expr {$core_middle_x - $column_channel / 2.0 - $spread}]
foreach name [lreverse $outer_west] {
    place_pin -pin_name $name -layer met2 -location [list [snap $x 0.46 0.23] $die_height] -pin_size {0.3 1.0} -force_to_die_boundary
    set x [expr {$x - $spread}]
}
set x [expr {$core_middle_x + $column_channel / 2.0 + $spread}]
foreach name $outer_east {
    place_pin -pin_name $name -layer met2 -location [list [snap $x 0.46 0.23] $die_height] -pin_size {0.3 1.0} -force_to_die_boundary
    set x [expr {$x + $spread}]
}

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
utl::info FLW 13 [format "core %.2f x %.2f um, placeable %.0f um2, cells %.0f um2 before scan, SRAM rows at y %.2f and %.2f" \
    $core_width $core_height $row_area $cell_area $south_bottom $north_bottom]

write_db $build/2_floorplan.odb
