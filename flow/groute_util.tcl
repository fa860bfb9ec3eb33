# GLOBAL ROUTE SESSION
# The placed or routed stage timed as sign-off times it, with the router's
# capacity settings. Capacity is held back from the router on each layer.
# With 0.3 on met1 the route planned 937 mm of met1 through the cell rows,
# and the detailed router left 29,000 met1 shorts after two passes
# (runs/r15), so met1 carries local wiring only. The mended RTL's placement
# overflowed horizontally across the lanes of the two middle SRAM columns,
# where the west-east traffic passes the lanes' own wiring, and routed with
# 0.4 on met1 and 0.1 on met3 and nothing over (runs/r28).
proc open_groute_session {stage} {
    global signal_layers clock_layers
    read_design $stage
    set ::clock_tree_built 1
    read_constraints
    unset_case_analysis [get_ports scan_en]
    set_input_delay 0.0 {*}[at_mean_arrival clk_core] [get_ports scan_en]
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} {met1 0.4 met2 0.35 met3 0.1 met4 0.15} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
}
