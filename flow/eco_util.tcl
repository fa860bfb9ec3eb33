# ECO SESSION AND ROUTING EDITS
# Procedures of an ECO round on the routed database. The third round
# (flow/eco_final.tcl) uses them; the first two rounds (flow/eco.tcl and
# flow/eco_sizing.tcl) still hold their own copies of the same steps, since
# editing them would redo their rounds, and move here when they next change.

# The routed stage with its own extraction at ss and ff, timed as sign-off
# times it: propagated clocks, scan enable held low in the functional modes.
proc eco_open {stage} {
    global build signal_layers clock_layers
    read_design $stage
    set ::clock_tree_built 1
    read_constraints
    unset_case_analysis [get_ports scan_en]
    set_input_delay 0.0 {*}[at_mean_arrival clk_core] [get_ports scan_en]
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    read_spef -corner ss $build/spef/${stage}_ss.spef
    read_spef -corner ff $build/spef/${stage}_ff.spef
}

proc eco_report {stage name} {
    global build
    file mkdir $build/reports
    utl::redirectFileBegin $build/reports/${stage}_$name.rpt
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    utl::redirectFileEnd
}

# An ECO edits a clean route only: the router's report of the stage before
# must list no violation, and an unreadable report stops the round.
proc eco_require_clean_route {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set violations [regexp -all -line {^violation type} $text]
    if {$violations == 0 && [string length $text] > 0} {
        utl::error FLW 100 "$report is not empty but lists no violation in a form this script reads"
    }
    if {$violations > 0} {
        utl::error FLW 101 "$report lists $violations router violations"
    }
}

# The strongest cell of the same function and pins: the kit names a cell's
# drive strength after its last underscore.
proc eco_strongest {master_name} {
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} $master_name -> family]} {
        return ""
    }
    set best ""
    set best_drive 0
    foreach lib_cell [get_lib_cells */${family}_*] {
        set name [get_name $lib_cell]
        if {[regexp "^${family}_(\\d+)\$" $name -> drive] && $drive > $best_drive && ![get_property $lib_cell dont_use]} {
            set best $name
            set best_drive $drive
        }
    }
    return $best
}

# Every signal net's pins, with their cells' masters and places, so that a
# net whose pins change loses its wires and is routed again.
proc eco_net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set entries {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend entries "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
        }
        dict set pins [$net getName] [lsort $entries]
    }
    return $pins
}

# Unchanged cells are locked while the resizer works, so only resized and
# new cells move; the returned list unlocks them again.
proc eco_lock_placed {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc eco_unlock {locked} {
    foreach inst $locked {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}

# Nets whose pins changed lose their wires. The trunk-rule clock nets are
# routed again whole too: left with their wires, three band nets ended an
# ECO's route with pins not reached (DRT-0206, runs/r21).
proc eco_strip_changed {before} {
    set block [ord::get_db_block]
    set changed 0
    dict for {name entries} [eco_net_pins] {
        set net [$block findNet $name]
        if {![dict exists $before $name] || [dict get $before $name] ne $entries || [$net getNonDefaultRule] ne "NULL"} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr changed
        }
    }
    return $changed
}

# Diodes and a route, repeated while the checker still counts a violation,
# at most `rounds` times. Returns the nets left.
proc eco_repair_antennas {stage rounds margin} {
    global build
    set report $build/reports/${stage}_antennas.rpt
    set round 0
    while {[set left [check_antennas -report_file $report]] > 0 && $round < $rounds} {
        incr round
        utl::info FLW 102 "antenna repair $round of $rounds: $left nets over the ratio"
        repair_antennas -ratio_margin $margin
        detailed_route -droute_end_iter 64 -output_drc $build/reports/${stage}_drc.rpt -verbose 1
    }
    return $left
}
