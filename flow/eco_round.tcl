source [file dirname [info script]]/setup.tcl
source $root/flow/settings.tcl
source $root/flow/eco_util.tcl
source $root/flow/place_util.tcl

# One ECO round on the routed layout, read with its own extraction. The
# Makefile runs at most two, each from the one before. A round that finds
# setup, hold, slew and capacitance inside its margins writes the layout
# through unchanged.
set source_stage $::env(FLOW_ECO_SOURCE)
set stage $::env(FLOW_ECO_STAGE)
eco_open $source_stage
eco_report $stage before
eco_require_clean_route $build/reports/$::env(FLOW_ECO_ROUTE_REPORT)

set before_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set before_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# NETS OF SLEW AND CAPACITANCE MISSES
# Read from the check's own report against 90% of the SDC's slew limit, so
# that every corner counts and the next extraction keeps a margin.
set_max_transition [expr {$eco_slew_share * 1.0}] [current_design]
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
    # SDC's: such a pin counts only for slew over the round's share.
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        if {$section ne "slew" || $value <= $eco_slew_share} continue
    }
    dict set nets [get_full_name [get_nets -of_objects $pin]] [get_nets -of_objects $pin]
}
set before_antennas [check_antennas -report_file $build/reports/${stage}_antennas_before.rpt]
utl::info FLW 130 [format "before the round: setup %.3f ns, hold %.3f ns, %d nets over %.0f%% of the slew or capacitance limits, %d over the antenna ratio" \
    $before_setup $before_hold [dict size $nets] [expr {100 * $eco_slew_share}] $before_antennas]

if {$before_setup >= $eco_setup_margin && $before_hold >= $eco_hold_margin && ![dict size $nets] && $before_antennas == 0} {
    utl::info FLW 131 "nothing to repair: the layout passes through unchanged"
    eco_write_record $stage [list setup_before $before_setup hold_before $before_hold nets_changed 0 \
        nets_rerouted 0 neighbours_moved 0 cells_added 0 cells_resized 0 antenna_nets_before 0]
    write_db $build/$stage.odb
    exit
}

# EDITS
# Unchanged cells are locked, so that only new and resized cells move.
remove_fillers
write_def $build/${stage}_start.def
set before [eco_net_pins]
set masters_before [eco_masters]
set before_cells [placed_cells]
set locked [eco_lock_placed]
global_route -start_incremental

# A driver with a stronger cell of its function is raised to the strongest
# one. Any other net gets a repeater half way between the driver and the
# centroid of the loads beyond half the net's reach.
set raised 0
set split 0
dict for {name net} $nets {
    set result [eco_mend_net $stage $net $split]
    if {$result eq "raised"} {
        incr raised
    } elseif {$result eq "split"} {
        incr split
    }
}
utl::info FLW 132 "$raised drivers raised, $split nets split by a repeater"

# The flow's extraction and sign-off's differ by some tens of picoseconds,
# so setup is mended to a margin above zero.
lassign [eco_mend_paths $stage $eco_setup_margin $eco_path_slew 4] path_raised path_split
utl::info FLW 143 "paths under the margin: $path_raised cells raised, $path_split nets split"
repair_timing -hold -hold_margin $eco_hold_margin -repair_tns 100

# ANTENNAS
# Diodes go in before the edits are routed, so that their nets are routed
# in the same call: at each pin that the check of the routed wires lists,
# and where the resizer's repair finds the global route's estimate over the
# ratio with a margin, since the nets of the edits are routed anew.
if {$before_antennas > 0} {
    eco_pin_diodes $stage $build/reports/${stage}_antennas_before.rpt
    hold_sram_pin_nets 0
    repair_antennas -ratio_margin 10
    hold_sram_pin_nets 1
}

# LEGALIZATION
# Only added and resized cells move: in runs/r28 a legalization with every
# cell free moved neighbours as well, and the round routed 227 nets again.
set moving [eco_unlock_changed $masters_before]
move_off_macros $before_cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {800 800}
eco_unlock $locked
check_placement -verbose
utl::info FLW 144 "$moving added or resized cells legalized among locked neighbours"

# REROUTE
set changed [eco_strip_changed $before]
utl::info FLW 110 "[llength $changed] nets routed again"
set channel [open $build/${stage}_changed.txt w]
puts $channel [join $changed \n]
close $channel
global_route -end_incremental
detailed_route -droute_end_iter 64 -output_drc $build/reports/${stage}_drc.rpt -verbose 1
set left [eco_repair_antennas $stage 3]
utl::info FLW 111 "$left antenna nets left"
write_def $build/${stage}_routed.def

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
estimate_parasitics -global_routing
eco_report $stage after

# RECORD
# Nets whose wires differ between the start and the end of the round, from
# the two DEFs: those the round changed and the neighbours the router moved.
set compare [exec $::env(FLOW_PYTHON) $root/flow/route_diff.py $build/${stage}_start.def $build/${stage}_routed.def \
    $build/${stage}_changed.txt]
if {![regexp {ROUTES rerouted (\d+) changed (\d+) neighbours (\d+)} $compare -> rerouted changed_rerouted neighbours]} {
    utl::error FLW 133 "route_diff.py printed no count: $compare"
}
lassign [eco_cell_changes $masters_before] added resized
eco_write_record $stage [list setup_before $before_setup hold_before $before_hold nets_changed [llength $changed] \
    nets_rerouted $rerouted neighbours_moved $neighbours cells_added $added cells_resized $resized \
    drivers_raised $raised nets_split $split path_cells_raised $path_raised path_nets_split $path_split antenna_nets_before $before_antennas antenna_nets_left $left]
file delete $build/${stage}_start.def $build/${stage}_routed.def

write_db $build/$stage.odb
