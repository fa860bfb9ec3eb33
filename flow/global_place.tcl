source [file dirname [info script]]/setup.tcl
source $root/flow/settings.tcl

read_design 5_scan
read_constraints
check_macros
check_timing_setup

# CLOCK SWITCH
# The switch's gates, inverters and NAND are the root of the clock tree. They
# are fixed in the north outer channel under the clock pins, each on the
# first free sites of its row, before anything else is placed.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set occupied {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        lappend occupied [$inst getBBox]
    }
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $middle && [$box xMax] > $middle} {
        lappend rows [list [$box yMin] $row]
    }
}
set rows [lsort -integer -decreasing -index 0 $rows]
set placement {
    1 {u_clock_switch.u_gate_ref u_clock_switch.u_gate_pll u_clock_switch.u_gate_scan}
    2 {u_clock_switch.u_inv_ref u_clock_switch.u_inv_pll u_clock_switch.u_core_nand u_clock_switch.u_inv_scan}
}
foreach {row_index names} $placement {
    lassign [lindex $rows $row_index] y row
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set width 0
    foreach name $names {
        incr width [[[$block findInst $name] getMaster] getWidth]
    }
    set x [expr {$origin + (($middle - $width / 2 - $origin) / $site) * $site}]
    foreach name $names {
        set inst [$block findInst $name]
        set cell_width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        while {1} {
            set free 1
            foreach box $occupied {
                if {[$box yMin] < $y + $height && $y < [$box yMax] && [$box xMin] < $x + $cell_width && $x < [$box xMax]} {
                    set free 0
                    set x [expr {$origin + (([$box xMax] - $origin + $site - 1) / $site) * $site}]
                    break
                }
            }
            if {$free} {
                break
            }
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend occupied [$inst getBBox]
        set x [expr {$x + $cell_width}]
    }
}

# GLOBAL PLACEMENT
# Timing-driven at both corners, on the layers that signals may use.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The repeater strips' rows are taken away while the placer spreads the
# logic, and given back for legalization and repair.
set strip_property [odb::dbStringProperty_find $block repeater_strip_rows]
if {$strip_property eq "NULL"} {
    utl::error FLW 15 "2_floorplan.odb lists no repeater strip rows"
}
set strip_rows [$strip_property getValue]
set site [[lindex [$block getRows] 0] getSite]
set hidden 0
foreach row [$block getRows] {
    if {[lsearch -exact -index 0 $strip_rows [$row getName]] >= 0} {
        odb::dbRow_destroy $row
        incr hidden
    }
}
if {$hidden != [llength $strip_rows]} {
    utl::error FLW 16 "found $hidden of [llength $strip_rows] repeater strip rows"
}
global_placement -timing_driven -density $place_density
foreach strip_row $strip_rows {
    lassign $strip_row name x y orient count
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count [$site getWidth]
}
write_db $build/6_global_place_unlegalized.odb
source $root/flow/spare_cells.tcl

# The lane regions guide global placement only. Without them, legalization
# and the later stages keep each lane's repair and tree cells beside it.
set guide_property [odb::dbStringProperty_find $block placement_guides]
if {$guide_property eq "NULL"} {
    utl::error FLW 25 "2_floorplan.odb lists no placement guides"
}
foreach name [$guide_property getValue] {
    set group [$block findGroup $name]
    set region [$block findRegion $name]
    if {$group eq "NULL" || $region eq "NULL"} {
        utl::error FLW 26 "placement guide $name has no region or group"
    }
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
utl::info FLW 27 "placement guides removed: [$guide_property getValue]"

# Legal from here on, so that the floorplan check judges real positions.
# Buffers that the timing-driven placer adds over an SRAM or in a
# routing-only channel can lie further from a row than the default search.
detailed_placement -max_displacement {800 800}
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/6_global_place.odb
