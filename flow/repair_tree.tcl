source [file dirname [info script]]/setup.tcl
source $root/flow/settings.tcl

read_design 8_cts
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# SCAN ENABLE
# The SDC holds scan_en at its mode's value, which would leave the shift
# paths without hold repair and scan_en without buffers. The flow times it
# free in the high-rate mode, and sign-off holds it again in each mode.
# scan_en changes only between shift and capture at the scan clock's 50 ns,
# so its port delay is taken as 0 here, which leaves the buffer tree a whole
# cycle.
unset_case_analysis [get_ports scan_en]
set_input_delay 0.0 {*}[at_mean_arrival clk_core] [get_ports scan_en]
set_propagated_clock [all_clocks]

# SCAN ENABLE TREE
# repair_design strings a chain of buffers along a net with thousands of
# loads (scan_en reached its last clock gate after 49 stages and 20.7 ns),
# so the net gets a tree of its own first.
source $root/flow/tree_util.tcl
set scan_buffers [build_buffer_tree scan_en sky130_fd_sc_hd__buf_8 24 scan_en_tree]
utl::info FLW 90 "$scan_buffers buffers in the scan_en tree"
estimate_parasitics -placement

# DESIGN RULES
source $root/flow/place_util.tcl
set before [placed_cells]
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10

# SETUP AND HOLD
# Setup binds at ss and hold at ff. The hold margin covers the change from
# placement estimates to extracted wires.
repair_timing -setup -setup_margin $setup_margin(tree) -repair_tns 100
repair_timing -hold -hold_margin $hold_margin(tree) -repair_tns 100

# LEGALIZATION
move_off_macros $before
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# Repeaters over an SRAM or in a routing-only channel lie far from a row.
detailed_placement -max_displacement {800 800}
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
write_db $build/9_repair.odb

file mkdir $build/reports
utl::redirectFileBegin $build/reports/9_repair.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
utl::redirectFileEnd
