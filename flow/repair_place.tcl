source [file dirname [info script]]/setup.tcl
source $root/flow/settings.tcl

read_design 6_global_place
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# PORT BUFFERS
# Every port meets a buffer first. buffer_ports leaves out the clock inputs
# and the inputs under case analysis, so those get theirs from insert_buffer,
# placed just inside their pin. A scan input has no load yet and gets its
# buffer when the chains are stitched.
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_2
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} continue
    set loads [$net getITerms]
    if {![llength $loads]} continue
    if {[llength $loads] == 1 && [regexp {__(clk)?buf_\d+$} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {min(max($x, [$core xMin] + 5 * $dbu), [$core xMax] - 5 * $dbu) / double($dbu)}]
    set y [expr {min(max($y, [$core yMin] + 5 * $dbu), [$core yMax] - 5 * $dbu) / double($dbu)}]
    set port [get_ports [string map {[ \[ ] \]} [$bterm getName]]]
    set master [expr {[sta::is_clock [sta::get_port_pin $port]] ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__buf_2"}]
    set name [string trim [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _] _]
    insert_buffer -buffer_cell $master -net [$net getName] -location [list $x $y] -buffer_name ${name}_port
    utl::info FLW 20 "port [$bterm getName] buffered by $master"
}

# SRAM PIN BUFFERS
# The global router takes every gcell row that an SRAM's obstruction reaches
# into as blocked, and gives back one track for each pin on the north and
# south edges. A net that branches or jogs along that row overflows it: the
# write mask register, which synthesis shares between all eight SRAMs, and
# neighbouring data pins left 61 edges one over (runs/r21). Each connected
# pin on those edges therefore gets a buffer of its own straight outside the
# keep-out in front of it, and its net is kept as it is by later repair.
# An output's buffer also takes the read data's long wire off the macro's
# weak driver (30 fF limit on dout1).
#
# The read data leaves the far edge (dout1), which faces the outer channel,
# and must reach the central region down a gap. Global placement sees the
# pin straight above its loads, so the router's search box held no gap for
# the bits in the middle of an SRAM, and 56 of them crossed the SRAMs with
# 2,529 gcell edges over (runs/r28). A relay at the mouth of the nearest gap
# takes each of these nets there by construction.
set keepout [expr {round($sram_keepout * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gap_centres [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend row_edges [[$inst getBBox] yMin] [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
}
dict for {row_bottom edges} $row_edges {
    set edges [lsort -integer [list [$core xMin] {*}$edges [$core xMax]]]
    set centres {}
    foreach {left right} $edges {
        lappend centres [expr {($left + $right) / 2}]
    }
    dict set gap_centres $row_bottom $centres
}
set pin_buffers 0
set relays 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set far_side [expr {[$box yMin] > ([$core yMin] + [$core yMax]) / 2 ? "north" : "south"}]
    set prefix [string trim [regsub -all {[^A-Za-z0-9]+} [$inst getName] _] _]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || $pin in {clk0 clk1}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lassign [$iterm getAvgXY] found x y
        if {abs($y - [$box yMax]) < abs($y - [$box yMin])} {
            set edge_y [expr {[$box yMax] + $keepout + $row_height / 2}]
            set edge_distance [expr {[$box yMax] - $y}]
            set edge north
        } else {
            set edge_y [expr {[$box yMin] - $keepout - $row_height / 2}]
            set edge_distance [expr {$y - [$box yMin]}]
            set edge south
        }
        if {$edge_distance > 5 * $dbu} continue
        set name [string trim [regsub -all {[^A-Za-z0-9]+} $pin _] _]
        set location [list [expr {double($x) / $dbu}] [expr {double($edge_y) / $dbu}]]
        if {[$iterm isOutputSignal]} {
            insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] -location $location \
                -buffer_name ${prefix}_${name}_buffer -net_name ${prefix}_${name}
            if {$edge eq $far_side} {
                set gap_x [lindex [lsort -real -index 1 [lmap centre [dict get $gap_centres [$box yMin]] \
                    {list $centre [expr {abs($centre - $x)}]}]] 0 0]
                insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] \
                    -location [list [expr {double($gap_x) / $dbu}] [expr {double($edge_y) / $dbu}]] \
                    -buffer_name ${prefix}_${name}_relay -net_name ${prefix}_${name}_to_relay
                set_dont_touch [get_nets ${prefix}_${name}_to_relay]
                incr relays
            }
        } else {
            insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [$net getName] -location $location \
                -load_pins [get_pins [$inst getName]/$pin] -buffer_name ${prefix}_${name}_buffer -net_name ${prefix}_${name}
        }
        # Either way the new net is the short one on the SRAM pin.
        set_dont_touch [get_nets -of_objects [get_pins [$inst getName]/$pin]]
        incr pin_buffers
    }
}
utl::info FLW 21 "$pin_buffers SRAM pins on the north and south edges buffered, $relays read data nets relayed at a gap"

# DESIGN RULES
source $root/flow/place_util.tcl
set before [placed_cells]
repair_design

# SETUP
# The worse of the two corners is repaired, which for setup is ss.
repair_timing -setup -setup_margin $setup_margin(place) -repair_tns 100

# LEGALIZATION
move_off_macros $before
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {800 800}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $build/7_place.odb
