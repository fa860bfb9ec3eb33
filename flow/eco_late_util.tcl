# PROCEDURES OF THE SECOND ECO ROUND
# Read after flow/eco_util.tcl by flow/eco_late.tcl.
#
# The first round puts each diode at the origin of the cell whose pin it
# serves. For an SRAM pin that is the macro's corner: in runs/r28 ten of the
# first round's 92 diodes stood 22 to 566 um from the nearest gate pin of
# their nets, nine of them on SRAM pin nets, and the wires to three of them
# left the net of lane 4's csb1 over the antenna ratio (met3 side area
# 14,937 times the gate's, where its diodes allow 5,565). This round moves
# every such diode of an ECO round to the nearest gate pin of its net, new
# ones included, so that the legalization puts it beside that pin and the
# net is routed again, and routes only changed nets after its own route.

set eco_diode_reach 20.0    ;# um from a diode to the nearest gate pin of its net

# The nearest input pin of another cell on a diode's net: its place in DBU
# and its distance in microns, or an empty list.
proc eco_diode_pin {inst} {
    set diode [$inst findITerm DIODE]
    set net [$diode getNet]
    if {$net eq "NULL"} {
        return {}
    }
    lassign [$inst getLocation] dx dy
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst || [$iterm getIoType] ne "INPUT"} continue
        if {[[[$iterm getInst] getMaster] getName] eq [[$inst getMaster] getName]} continue
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} continue
        set distance [expr {double(abs($x - $dx) + abs($y - $dy)) / $dbu}]
        if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $x $y $distance]
        }
    }
    return $best
}

# Each diode moves once: the legalization may leave it further than the
# reach, beside an SRAM pin outside the macro's keep-out, and a diode moved
# again in each antenna repair had its net routed again each time.
proc eco_move_diodes_to_pins {} {
    global eco_diode_reach eco_diodes_moved
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match eco_*_diode_* [$inst getName]] || [dict exists $eco_diodes_moved [$inst getName]]} continue
        set pin [eco_diode_pin $inst]
        if {$pin eq "" || [lindex $pin 2] <= $eco_diode_reach} continue
        $inst setPlacementStatus PLACED
        $inst setLocation [lindex $pin 0] [lindex $pin 1]
        dict set eco_diodes_moved [$inst getName] 1
        incr moved
    }
    return $moved
}
set eco_diodes_moved [dict create]

rename eco_pin_diodes eco_pin_diodes_at_cells
proc eco_pin_diodes {stage report} {
    set count [eco_pin_diodes_at_cells $stage $report]
    set moved [eco_move_diodes_to_pins]
    utl::info FLW 150 "$moved diodes of the ECO rounds moved to the gate pins of their nets"
    return $count
}

# ROUTES OF THE ANTENNA REPAIRS
# The round's own route takes the trunk and band nets again whole, as the
# first round does, but a repair after it routes only the nets whose pins
# changed, since it moves no cell but its diodes.
#
# The round's own route also takes again each net at an SRAM output pin over
# the pin's capacitance limit, which the first round leaves alone, as it
# reads an SRAM pin's own limits for slew only. In runs/r28 the detailed
# route took the net from lane 0's dout1[27] to its buffer 16 um above on a
# loop of about 340 um along the SRAM's edge (52 fF against 27.56 fF).
rename eco_strip_changed eco_strip_changed_with_trunks
proc eco_strip_changed {before} {
    global eco_trunks_routed
    if {!$eco_trunks_routed} {
        set eco_trunks_routed 1
        set changed [eco_strip_changed_with_trunks $before]
        foreach name [eco_sram_capacitance_nets] {
            if {$name in $changed} continue
            set wire [[[ord::get_db_block] findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            lappend changed $name
            lappend ::eco_direct_nets $name
            utl::info FLW 151 "$name: over the capacitance limit of its SRAM pin, routed again"
        }
        return $changed
    }
    set block [ord::get_db_block]
    set changed {}
    dict for {name entries} [eco_net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $entries} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend changed $name
    }
    return $changed
}
set eco_trunks_routed 0
set eco_direct_nets {}

# GUIDES OF THE SRAM PIN NETS ROUTED AGAIN
# The incremental global route gives the net from lane 0's dout1[27] the
# same loop each time: east on met1 along the SRAM's north edge to the
# channel at x = 497 um and back on the rows above, about 340 um for a pin
# 16 um below its buffer. In trials on the first round's layout, each a
# fresh session that removed only this net's wires, it took the straight
# column (met4 from the pin, met2 down to the buffer) once the buffer stood
# a row lower or was mirrored in place, which moves its input pin 0.34 um;
# what in the global router makes the loop was not found. After each
# incremental global route, a net of eco_direct_nets without wires whose
# guides leave the gcells of its pins, with one gcell round them, gets those
# gcells as its guides on li1 to met4, and the detailed route takes it there.
proc eco_direct_guides {} {
    global eco_direct_nets
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid [$block getGCellGrid]
    set die [$block getDieArea]
    foreach name $eco_direct_nets {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} continue
        set boxes {}
        foreach iterm [$net getITerms] {
            lappend boxes [$iterm getBBox]
        }
        lassign [eco_boxes_bbox $boxes] x0 y0 x1 y1
        lassign [eco_gcell_span [$grid getGridX] $x0 $x1 [$die xMax]] gx0 gx1
        lassign [eco_gcell_span [$grid getGridY] $y0 $y1 [$die yMax]] gy0 gy1
        set boxes {}
        foreach guide [$net getGuides] {
            lappend boxes [$guide getBox]
        }
        lassign [eco_boxes_bbox $boxes] bx0 by0 bx1 by1
        if {$bx0 eq ""} {
            utl::error FLW 154 "$name has no guides after the global route"
        }
        set inside [expr {$bx0 >= $gx0 && $by0 >= $gy0 && $bx1 <= $gx1 && $by1 <= $gy1}]
        if {$inside} continue
        $net clearGuides
        foreach layer_name {li1 met1 met2 met3 met4} {
            set layer [$tech findLayer $layer_name]
            odb::dbGuide_create $net $layer $layer [odb::new_Rect $gx0 $gy0 $gx1 $gy1] 0
        }
        set dbu [$block getDbUnitsPerMicron]
        utl::info FLW 153 [format "%s: the global route's guides span %.1f x %.1f um; guided in %.1f x %.1f um round its pins" \
            $name [expr {double($bx1 - $bx0) / $dbu}] [expr {double($by1 - $by0) / $dbu}] [expr {double($gx1 - $gx0) / $dbu}] [expr {double($gy1 - $gy0) / $dbu}]]
    }
}

# The bounding box of odb rectangles, as x0 y0 x1 y1, or empty values.
proc eco_boxes_bbox {boxes} {
    lassign {} x0 y0 x1 y1
    foreach box $boxes {
        if {$x0 eq "" || [$box xMin] < $x0} { set x0 [$box xMin] }
        if {$y0 eq "" || [$box yMin] < $y0} { set y0 [$box yMin] }
        if {$x1 eq "" || [$box xMax] > $x1} { set x1 [$box xMax] }
        if {$y1 eq "" || [$box yMax] > $y1} { set y1 [$box yMax] }
    }
    return [list $x0 $y0 $x1 $y1]
}

# The gcell lines round the span from low to high, one gcell wider on each
# side, within 0 and the die's edge.
proc eco_gcell_span {lines low high edge} {
    set lines [lsort -integer $lines]
    set first 0
    set last [llength $lines]
    for {set i 0} {$i < [llength $lines]} {incr i} {
        if {[lindex $lines $i] <= $low} { set first $i }
        if {[lindex $lines $i] >= $high && $last == [llength $lines]} { set last $i }
    }
    set first [expr {max(0, $first - 1)}]
    set last [expr {$last + 1}]
    set from [lindex $lines $first]
    set to [expr {$last < [llength $lines] ? [lindex $lines $last] : $edge}]
    return [list $from $to]
}

rename global_route eco_global_route_stock
proc global_route {args} {
    eco_global_route_stock {*}$args
    if {"-end_incremental" in $args} {
        eco_direct_guides
    }
}

# Nets at SRAM output pins over the pins' capacitance limits, from the
# check's own report.
proc eco_sram_capacitance_nets {} {
    utl::teeStringBegin
    report_check_types -max_capacitance -violators
    set text [utl::teeStringEnd]
    set nets {}
    foreach line [split $text \n] {
        if {[string first VIOLATED $line] < 0} continue
        if {![regexp {^(\S+)\s} $line -> pin_name]} {
            utl::error FLW 152 "a violation line that this script does not read: $line"
        }
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {![[[$iterm getInst] getMaster] isBlock] || [$iterm getIoType] ne "OUTPUT"} continue
        lappend nets [[$iterm getNet] getName]
    }
    return [lsort -unique $nets]
}
