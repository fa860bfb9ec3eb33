source [file dirname [info script]]/setup.tcl
source $root/flow/settings.tcl

# A trial of the stock tree builder on the placed design, to measure the
# insertion delay and skew of clk_core against their budgets. The trunk and
# H-tree of the plan replace it later.
read_design 7_place
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK TREE
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement
estimate_parasitics -placement

# INSERTION DELAY AND SKEW
# Latency of every clk_core register and SRAM clock pin from the clk_pll pin, at ss.
file mkdir $build/reports
set latencies {}
foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
        lappend latencies [list $arrival [get_full_name $pin]]
    }
}
set latencies [lsort -real -index 0 $latencies]
set earliest [lindex $latencies 0]
set latest [lindex $latencies end]
set sum 0.0
foreach entry $latencies {
    set sum [expr {$sum + [lindex $entry 0]}]
}
utl::redirectFileBegin $build/reports/cts_trial.rpt
puts [format "clk_core sinks %d at ss (high mode, clk_pll)" [llength $latencies]]
puts [format "insertion delay: earliest %.3f ns (%s), latest %.3f ns (%s), mean %.3f ns" \
    [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1] [expr {$sum / [llength $latencies]}]]
puts [format "skew over all sinks %.3f ns" [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
report_clock_skew -setup -corner ss
puts [format "switch output u_clock_switch.u_core_nand/Y at %s ns" [get_property [get_pins u_clock_switch.u_core_nand/Y] arrival_max_rise]]
report_clock_latency -clock clk_core
report_worst_slack -max
report_tns
report_worst_slack -min
utl::redirectFileEnd

write_db $build/8_cts_trial.odb
