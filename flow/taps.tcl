source [file dirname [info script]]/setup.tcl
source $root/flow/settings.tcl

read_design 3_power_grid

# WELL TAPS
# Rows are already cut around the SRAM keep-outs, so no halo is given here.
tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# tapcell leaves the 10 um rows of the repeater strips without a tap, so each
# row narrower than the tap distance that has none gets one at its west end.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
array set tapped {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        lassign [$inst getLocation] x y
        lappend tapped($y) $x
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] >= $tap_distance * [$block getDbUnitsPerMicron]} continue
    set found 0
    foreach x [expr {[info exists tapped([$box yMin])] ? $tapped([$box yMin]) : {}}] {
        if {$x >= [$box xMin] && $x < [$box xMax]} {
            set found 1
        }
    }
    if {$found} continue
    set tap [odb::dbInst_create $block $tap_master TAP_ROW_$added]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus FIRM
    incr added
}
utl::info FLW 17 "$added narrow rows tapped at their west end"
global_connect

write_db $build/4_taps.odb
