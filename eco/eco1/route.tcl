source [file dirname [info script]]/../../flow/setup.tcl
source $root/flow/settings.tcl

# ECO 1: ROUTE OF THE CHANGED NETS
# The placed ECO is read from its DEF. Every net that keeps its wires is
# made special, with its shapes as special wires, so that the router treats
# them as fixed and routes the changed nets alone.
set out $::env(ECO_OUT)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_views/$sram.lef
read_def $out/eco1_placed.def
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

set touched_file [open $out/eco1_touched.txt]
set touched [dict create]
foreach name [split [string trim [read $touched_file]] \n] {
    dict set touched $name 1
}
close $touched_file

# NEW CELLS
# The new cells stand on sites that were filler, and wires of other nets
# may cross them on li1 to met2. Those nets are routed again as well, since
# the new pins cannot be reached under them.
set cells_file [open $out/eco1_cells.txt]
set cell_boxes {}
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
foreach name [split [string trim [read $cells_file]] \n] {
    set box [[$block findInst $name] getBBox]
    lappend cell_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
close $cells_file
set near_layers {li1 met1 met2 mcon via}

proc over_new_cells {x1 y1 x2 y2} {
    global cell_boxes
    foreach box $cell_boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
            return 1
        }
    }
    return 0
}

# HELD NETS
set held 0
set boxes 0
set crossing {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $net setSpecial
        incr held
        continue
    }
    set shapes {}
    set crosses 0
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[set via [$shape getTechVia]] ne "NULL" || [set via [$shape getVia]] ne "NULL"} {
                lassign [$shape getViaXY] x y
                lappend shapes [list via $via $x $y]
                set layer [[$via getBottomLayer] getName]
            } else {
                lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                set layer [[$shape getTechLayer] getName]
            }
            if {!$crosses && $layer in $near_layers && [over_new_cells [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                set crosses 1
            }
        }
    }
    if {$crosses} {
        lappend crossing [$net getName]
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    foreach item $shapes {
        if {[lindex $item 0] eq "via"} {
            lassign $item kind via x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            lassign $item kind layer x1 y1 x2 y2
            odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
foreach name $crossing {
    odb::dbWire_destroy [[$block findNet $name] getWire]
    dict set touched $name 1
}
utl::info FLW 320 "$held nets held as special wiring, $boxes shapes; [llength $crossing] nets that cross the new cells routed again: $crossing"
set routed_file [open $out/eco1_routed.txt w]
puts $routed_file [join [lsort [dict keys $touched]] \n]
close $routed_file

# ROUTE
global_route -verbose
file mkdir $out/reports
detailed_route -droute_end_iter 64 -output_drc $out/reports/eco1_drc.rpt -verbose 1
set report [open $out/reports/eco1_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
if {$violations > 0} {
    utl::error FLW 321 "the changed nets end their route with $violations violations"
}
set left [check_antennas -report_file $out/reports/eco1_antennas.rpt]
if {$left > 0} {
    utl::error FLW 322 "$left changed nets break the antenna ratio: see $out/reports/eco1_antennas.rpt"
}
utl::info FLW 323 "[dict size $touched] nets routed, no router violation, no antenna violation"
write_def $out/eco1_scratch.def
