source [file dirname [info script]]/setup.tcl
source $root/flow/settings.tcl

read_design 9_repair
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_input_delay 0.0 {*}[at_mean_arrival clk_core] [get_ports scan_en]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# LAYER ADJUSTMENTS
# Capacity held back from the router on each layer. With 0.3 on met1 the
# route planned 937 mm of met1 through the cell rows, and the detailed router
# left 29,000 met1 shorts after two passes (runs/r15), so met1 carries local
# wiring only.
foreach {layer adjustment} {met1 0.5 met2 0.35 met3 0.2 met4 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# GLOBAL ROUTE
# The unrotated rows' first route ended its ten extra iterations at an
# overflow of 293, spread one or two a gcell over 250 gcells (runs/r20), so
# the router gets more of them.
file mkdir $build/reports
file delete -force {*}[glob -nocomplain $build/reports/10_congestion*.rpt]
pin_access
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $build/reports/10_congestion.rpt -verbose

# ANTENNAS ON THE GLOBAL ROUTE
# Diodes go in here, before the repair below times the nets with them: put
# in after it, 4,919 diodes loaded long nets that the repair had sized
# without them (runs/r21, r23). The router's passes route them with
# everything else.
source $root/flow/place_util.tcl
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
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/10_congestion_repair.rpt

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
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/10_congestion_final.rpt

# What the repaired nets add is repaired at the start of the detailed route.
global_connect
check_antennas -report_file $build/reports/10_antennas.rpt

estimate_parasitics -global_routing
write_db $build/10_groute.odb

utl::redirectFileBegin $build/reports/10_groute.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
utl::redirectFileEnd
