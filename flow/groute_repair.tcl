source [file dirname [info script]]/setup.tcl
source $root/flow/settings.tcl

source $root/flow/groute_util.tcl
open_groute_session 10_groute_first

source $root/flow/place_util.tcl

# ANTENNAS ON THE GLOBAL ROUTE
# Diodes go in here, before the repair below times the nets with them: put
# in after it, 4,919 diodes loaded long nets that the repair had sized
# without them (runs/r21, r23). The router's passes route them with
# everything else. In the session of the global route itself, the repair
# routed each diode's net again with the whole congestion schedule (10,195
# nets, over 25 minutes for the first of five iterations, runs/r27); in a
# session of its own it reads the routes and places the diodes.
hold_sram_pin_nets 0
repair_antennas -iterations 5 -ratio_margin 30
hold_sram_pin_nets 1
global_connect
check_placement

# REPAIR ON ROUTED ESTIMATES
# Setup is repaired to a margin, which the detailed route and the
# extraction take back in part.
set before [placed_cells]
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin(groute) -repair_tns 100
repair_timing -hold -hold_margin $hold_margin(groute) -repair_tns 100
global_route -start_incremental
move_off_macros $before
# A repeater that lands in a routing-only channel can lie further from a row
# than the legalizer's default search.
detailed_placement -max_displacement {800 800}
global_route -end_incremental -allow_congestion

# The incremental route moves the repaired nets, and on the unrotated rows
# setup went from -0.003 to -0.41 ns with 28 slew and capacitance misses
# (runs/r20), so the repair runs once more on the new routes.
set before [placed_cells]
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin(groute) -repair_tns 100
repair_timing -hold -hold_margin $hold_margin(groute) -repair_tns 100
global_route -start_incremental
move_off_macros $before
detailed_placement -max_displacement {800 800}
global_route -end_incremental -allow_congestion

# FINAL ROUTE
# The detailed route is to start on a route with no overflow. The
# incremental router's own congestion table cannot tell: after these repairs
# it printed demands of thirty times the capacity (runs/r27). So the repaired
# design is routed again whole, and that route's table is the one read; the
# repair after it changes a few hundred nets at most.
utl::teeStringBegin
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $build/reports/10_congestion_final.rpt -verbose
set final_route [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $final_route -> overflow]} {
    utl::error FLW 46 "the final global route printed no congestion table that this script reads"
}
if {$overflow > 0} {
    utl::warn FLW 45 "the global route ends with an overflow of $overflow, see reports/10_congestion_final.rpt"
}

# The whole route takes other paths than the incremental ones that the
# repair timed: on the repaired design setup fell from +0.35 to -0.25 ns
# (runs/r27). The repair therefore runs once more on it, and only the nets
# that it changes are routed again.
set before [placed_cells]
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin(groute) -repair_tns 100
repair_timing -hold -hold_margin $hold_margin(groute) -repair_tns 100
global_route -start_incremental
move_off_macros $before
detailed_placement -max_displacement {800 800}
global_route -end_incremental -allow_congestion

# What the repaired nets add is repaired at the start of the detailed route.
global_connect
check_antennas -report_file $build/reports/10_antennas.rpt

estimate_parasitics -global_routing
write_db $build/10_groute.odb

utl::redirectFileBegin $build/reports/10_groute.rpt
puts "overflow $overflow"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
utl::redirectFileEnd
