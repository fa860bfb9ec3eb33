source [file dirname [info script]]/setup.tcl
source $root/flow/settings.tcl

read_design 2_floorplan
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SRAM SUPPLY BARS
# Rotated, each SRAM has two met4 bars of each supply running west to east
# along its north and south edges. Bars of one row share their heights.
set bars {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        foreach shape [$iterm getGeometries] {
            lassign $shape layer box
            if {[$layer getName] eq "met4" && [$box dx] > [$box dy]} {
                lappend bars [list $net [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
        }
    }
}
set bars [lsort -unique -real -index 1 $bars]
if {[llength $bars] != 8} {
    utl::error FLW 20 "expected four bar heights in each of two SRAM rows, found [llength $bars]"
}

# Regular met5 straps alternate VDD and VSS every half pitch. Their offset,
# which pdngen takes to the strap's centre line, is the one that keeps every
# bar strap furthest from them.
set half_pitch [expr {$strap_pitch(met5) / 2.0}]
set best_offset -1
set best_clearance -1
for {set step 0} {$step < round($half_pitch / 0.1)} {incr step} {
    set offset [expr {$step * 0.1}]
    set clearance 1e9
    foreach bar $bars {
        lassign $bar net low high
        set phase [expr {fmod($low - $core_bottom - $offset + 100 * $half_pitch, $half_pitch)}]
        set below [expr {$phase - $strap_width(met5) / 2.0}]
        set above [expr {$half_pitch - $phase - ($high - $low) - $strap_width(met5) / 2.0}]
        set clearance [expr {min($clearance, $below, $above)}]
    }
    if {$clearance > $best_clearance} {
        set best_clearance $clearance
        set best_offset $offset
    }
}
if {$best_clearance < 1.6} {
    utl::error FLW 21 "no met5 offset keeps the regular straps 1.6 um from the SRAM bars (best [format %.2f $best_clearance] um)"
}
utl::info FLW 22 [format "met5 straps at offset %.1f um, %.2f um clear of the SRAM bars" $best_offset $best_clearance]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width(met4) -pitch $strap_pitch(met4) \
    -offset [expr {$strap_pitch(met4) / 4.0}]
add_pdn_stripe -grid core -layer met5 -width $strap_width(met5) -pitch $strap_pitch(met5) -offset $best_offset \
    -extend_to_boundary

# One met5 strap over each bar, across the whole core, so that every bar is
# joined by via4 over its length and reaches the met4 straps in the channels.
foreach bar $bars {
    lassign $bar net low high
    add_pdn_stripe -grid core -layer met5 -nets $net -width [expr {$high - $low}] \
        -offset [expr {($low + $high) / 2.0 - $core_bottom}] -pitch $core_height -number_of_straps 1 -extend_to_boundary
}
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
define_pdn_grid -name sram -macro -cells $sram -halo [list $sram_keepout $sram_keepout $sram_keepout $sram_keepout] \
    -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# pdngen keeps only one of two opposite straps this close together (the bars
# of a pair are 1.66 um apart), so the strap of the other bar is drawn here,
# exactly over the bar, with a via4 column wherever it crosses met4 of its net.
set met4 [[ord::get_db_tech] findLayer met4]
set met5 [[ord::get_db_tech] findLayer met5]
set via [[ord::get_db_tech] findVia M4M5_PR]
set die [$block getDieArea]
set via_pitch 3200
set added 0
foreach bar $bars {
    lassign $bar net_name low high
    set net [$block findNet $net_name]
    set bottom [expr {round($low * $dbu)}]
    set top [expr {round($high * $dbu)}]
    set covered 0
    set crossings {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box yMin] > $bottom || [$box yMax] < $top} {
                continue
            }
            if {[$box getTechLayer] eq $met5 && [$box getDX] > [$box getDY]} {
                set covered 1
            } elseif {[$box getTechLayer] eq $met4 && [$box getDY] > [$box getDX]} {
                lappend crossings [list [$box xMin] [$box xMax]]
            }
        }
    }
    if {$covered} {
        continue
    }
    set swire [lindex [$net getSWires] 0]
    odb::dbSBox_create $swire $met5 [$die xMin] $bottom [$die xMax] $top STRIPE
    set middle [expr {($bottom + $top) / 2}]
    foreach crossing $crossings {
        lassign $crossing left right
        odb::dbSBox_create $swire $via [expr {($left + $right) / 2}] $middle STRIPE
    }
    # Along each SRAM bar of this net and height
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne $net} {
                continue
            }
            foreach shape [$iterm getGeometries] {
                lassign $shape layer box
                if {$layer ne $met4 || [$box yMin] != $bottom || [$box yMax] != $top} {
                    continue
                }
                for {set x [expr {[$box xMin] + $via_pitch / 2}]} {$x < [$box xMax] - $via_pitch / 4} {incr x $via_pitch} {
                    odb::dbSBox_create $swire $via $x $middle STRIPE
                }
            }
        }
    }
    incr added
}
utl::info FLW 24 "$added SRAM bar straps drawn beside pdngen's"

# CHECKS
# An SRAM or a row left off the grid stops the flow here.
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $floating]} {
    utl::error FLW 23 "supply pins without a net: [lrange $floating 0 9]"
}

write_db $build/3_power_grid.odb
