source [file dirname [info script]]/setup.tcl
source $root/flow/settings.tcl

read_design 12_fill
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_input_delay 0.0 {*}[at_mean_arrival clk_core] [get_ports scan_en]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef -corner ss $build/spef/12_fill_ss.spef
read_spef -corner ff $build/spef/12_fill_ff.spef

file mkdir $build/reports
proc report_stage {name} {
    global build
    utl::redirectFileBegin $build/reports/13_eco_$name.rpt
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    utl::redirectFileEnd
}
report_stage before

# PIN SNAPSHOT
# Every signal net's pins and their places, so that a net whose pins change
# loses its old wires and is routed again.
proc net_pins {} {
    set block [ord::get_db_block]
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set entries {}
        foreach iterm [$net getITerms] {
            lappend entries "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
        }
        dict set pins [$net getName] [lsort $entries]
    }
    return $pins
}

set worst_setup [sta::worst_slack_cmd max]
set worst_hold [sta::worst_slack_cmd min]
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
utl::info FLW 70 [format "before the ECO: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" \
    [sta::time_sta_ui $worst_setup] [sta::time_sta_ui $worst_hold] $slew_violations $cap_violations]

# An ECO edits a clean route only. While the router still leaves
# violations, the layout passes through unchanged.
set route_report [open $build/reports/11_route_drc.rpt]
set router_violations [regexp -all -line {^violation type} [read $route_report]]
close $route_report
if {$router_violations == 0 && [file size $build/reports/11_route_drc.rpt] > 0} {
    utl::warn FLW 63 "11_route_drc.rpt is not empty but lists no violation in a form this script reads"
    set router_violations -1
}
utl::info FLW 72 "$router_violations router violations in the routed layout"

if {$router_violations == 0 && ($worst_setup < 0 || $worst_hold < 0 || $slew_violations > 0 || $cap_violations > 0)} {
    set before [net_pins]

    # REPAIR
    # Unchanged cells are locked, so only new and resized cells move.
    remove_fillers
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    # The flow's extraction and sign-off's differ by some tens of
    # picoseconds, so setup is repaired with a margin.
    repair_timing -setup -setup_margin 0.05 -repair_tns 100
    repair_timing -hold -hold_margin 0.02 -repair_tns 100
    foreach inst $locked {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement -max_displacement {800 800}
    check_placement -verbose

    # REROUTE
    set after [net_pins]
    set changed 0
    dict for {name entries} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $entries} {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr changed
        }
    }
    utl::info FLW 71 "$changed nets changed by the ECO and are routed again"
    # The trunk and band nets carry the double-width rule. Left with their
    # wires, three band nets came out of the ECO's route with pins not
    # reached (DRT-0206), after the router's first passes had ripped up
    # around them, so they are routed again whole from their guides.
    set trunk_nets 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr trunk_nets
        }
    }
    utl::info FLW 73 "$trunk_nets nets with the trunk rule are routed again"
    global_route -end_incremental
    detailed_route -droute_end_iter 64 \
        -output_drc $build/reports/13_eco_drc.rpt -verbose 1
    check_antennas -report_file $build/reports/13_eco_antennas.rpt
    filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    global_connect
    check_placement -verbose
    estimate_parasitics -global_routing
    report_stage after
}

write_db $build/13_eco.odb
