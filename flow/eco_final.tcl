source [file dirname [info script]]/setup.tcl
source $root/flow/settings.tcl
source $root/flow/eco_util.tcl

# LATE ECO ROUNDS: LONG WIRES AND THE LAST ANTENNAS
# The second round's layout, extracted, left two nets over the SDC's 1 ns
# slew at ss and three antenna nets, in the flow's reading and in sign-off's
# (runs/r22). Neither slew net can be helped by sizing: net1715 is a
# 1,330 um wire from one buf_16 to another (1.03 ns at its end, 1.10 ns of
# wire delay), and net3654 is driven by an sdfxtp_4, the strongest scan
# flop, over 600 um and 36 diodes that the antenna repairs gave it; its
# long met3 is also one of the antenna misses. A round reads slew against
# 90% of the limit, raises each driver of a miss that has a stronger cell of
# its function, and splits each other net with a repeater half way to its
# far loads. Setup and hold are repaired again with the margins of the
# earlier rounds, the changed nets routed, and antennas repaired until the
# checker counts none, at most three times.
#
# The Makefile runs the round several times, each from the extraction of
# the one before, since each round's routes disturb some nets it did not
# edit: the first took event_time[96] over the slew limit through a diode
# that its legalization moved, and the later ones left setup a little short
# on paths from the input stage to lane 6. runs/r23 records what each round
# listed, mended and left.
set source_stage $::env(FLOW_ECO_SOURCE)
set stage $::env(FLOW_ECO_STAGE)
eco_open $source_stage
eco_report $stage before
eco_require_clean_route $build/reports/${source_stage}_drc.rpt

# NETS OF SLEW AND CAPACITANCE MISSES
# Read from the check's own report, so that every corner's limits count.
set_max_transition 0.9 [current_design]
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set violators [utl::teeStringEnd]
set_max_transition 1.0 [current_design]    ;# the SDC's limit again
set nets [dict create]
set section ""
foreach line [split $violators \n] {
    if {[regexp {^max (slew|capacitance)} $line -> section]} continue
    if {[string first VIOLATED $line] < 0} continue
    if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+\s+\(VIOLATED\)$} $line -> pin_name limit value]} {
        utl::error FLW 113 "a violation line that this script does not read: $line"
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        utl::error FLW 103 "the violation report names $pin_name, which is no pin here"
    }
    # An SRAM pin's own limits (40 ps of slew) are the macro's, not the
    # SDC's: such a pin counts only for slew over 90% of the SDC's limit.
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        if {$section ne "slew" || $value <= 0.9} continue
    }
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] $net
}
utl::info FLW 104 "[dict size $nets] nets with slew or capacitance over 90% of the limits"

# Places in microns.
proc pin_xy {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

remove_fillers
set before [eco_net_pins]
set locked [eco_lock_placed]
global_route -start_incremental
set raised 0
set split 0
set repeater_cell sky130_fd_sc_hd__buf_8
dict for {name net} $nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        utl::warn FLW 105 "$name: no single driving cell pin, left as it is"
        continue
    }
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[string match "clk_*" [$inst getName]]} {
        utl::warn FLW 106 "$name: driven by the clock tree's [$inst getName], left to the tree"
        continue
    }
    set target ""
    if {![[$inst getMaster] isBlock]} {
        set target [eco_strongest $master]
    }
    if {$target ne "" && $target ne $master} {
        replace_cell $cell $target
        utl::info FLW 107 "$name: driver [$inst getName] $master to $target"
        incr raised
        continue
    }
    # A repeater half way between the driver and the centroid of the loads
    # beyond half the net's reach; the nearer loads stay on the driver.
    lassign [pin_xy $driver] dx dy
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set reach 0.0
    set distance [dict create]
    foreach load $loads {
        lassign [pin_xy $load] lx ly
        set d [expr {abs($lx - $dx) + abs($ly - $dy)}]
        dict set distance [get_full_name $load] $d
        set reach [expr {max($reach, $d)}]
    }
    set far {}
    set sx 0.0
    set sy 0.0
    foreach load $loads {
        if {[dict get $distance [get_full_name $load]] > $reach / 2} {
            lappend far $load
            lassign [pin_xy $load] lx ly
            set sx [expr {$sx + $lx}]
            set sy [expr {$sy + $ly}]
        }
    }
    set n [llength $far]
    set x [expr {($dx + $sx / $n) / 2}]
    set y [expr {($dy + $sy / $n) / 2}]
    set buffer [insert_buffer -buffer_cell $repeater_cell -net $net -load_pins $far -location [list $x $y] \
        -buffer_name ${stage}_repeater_$split -net_name ${stage}_repeater_net_$split]
    utl::info FLW 108 [format "%s: %s repeater at (%.1f, %.1f) um before %d of %d loads, reach %.0f um" \
        $name $repeater_cell $x $y $n [llength $loads] $reach]
    incr split
}
utl::info FLW 109 "$raised drivers raised, $split nets split by a repeater"

# The flow's extraction and sign-off's differ by some tens of picoseconds,
# so setup is repaired with a margin, 0.05 ns unless the Makefile gives the
# round its own (FLOW_ECO_SETUP_MARGIN): the routes of the third round took
# back 0.062 ns of what its repair had gained (runs/r23).
set setup_margin 0.05
if {[info exists ::env(FLOW_ECO_SETUP_MARGIN)]} {
    set setup_margin $::env(FLOW_ECO_SETUP_MARGIN)
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin 0.02 -repair_tns 100
eco_unlock $locked
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {800 800}
check_placement -verbose

# REROUTE
utl::info FLW 110 "[eco_strip_changed $before] nets routed again"
global_route -end_incremental
detailed_route -droute_end_iter 64 -output_drc $build/reports/${stage}_drc.rpt -verbose 1

# ANTENNAS
# One repair with a 10% margin left three nets in the second round, so the
# repair runs until none is left, at most three times (the first late round
# needed three: 6 nets, then 1, then none).
set left [eco_repair_antennas $stage 3 10]
utl::info FLW 111 "$left antenna nets left"
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
estimate_parasitics -global_routing
eco_report $stage after

write_db $build/$stage.odb
