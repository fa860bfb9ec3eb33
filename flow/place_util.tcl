# REPEATERS OVER THE SRAMS
# A buffer that repair puts on a Steiner point over an SRAM is legalized to
# the nearest free row, which is often the outer channel on the SRAM's far
# side: on release 1.0's layout 100 such repeaters added 60.7 mm of detour,
# up to 1.4 mm on one net of a worst path (runs/r27). Before legalization,
# each new cell over an SRAM or its keep-out is moved straight across the
# SRAM's edge to the side where most of its nets' other pins lie. The
# argument names the cells that were there before the repair, which stay.
proc placed_cells {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

proc move_off_macros {before} {
    global sram_keepout
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set keepout [expr {round($sram_keepout * $dbu)}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
                [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
        }
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        foreach box $boxes {
            lassign $box left bottom right top
            if {$x < $left || $x > $right || $y < $bottom || $y > $top} continue
            set sum 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                foreach other [$net getITerms] {
                    if {[$other getInst] eq $inst} continue
                    lassign [[$other getInst] getLocation] other_x other_y
                    set sum [expr {$sum + $other_y}]
                    incr count
                }
            }
            if {!$count} break
            if {$sum / $count > ($bottom + $top) / 2.0} {
                set y [expr {$top + $row_height}]
            } else {
                set y [expr {$bottom - 2 * $row_height}]
            }
            $inst setLocation $x $y
            incr moved
            break
        }
    }
    utl::info FLW 40 "$moved new cells moved off the SRAMs to the side of their nets"
}

# SRAM PIN NETS
# The short nets between the SRAMs' edge pins and their own buffers
# (flow/repair_place.tcl) are kept from timing repair by dont_touch, which
# also stops antenna repair from putting a diode on them (ODB-0373). They
# are released around each antenna repair and held again after it.
proc hold_sram_pin_nets {hold} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
            if {![string match *_buffer* [join [lmap other [$net getITerms] {[$other getInst] getName}]]]} continue
            $net setDoNotTouch $hold
            incr count
        }
    }
    return $count
}
