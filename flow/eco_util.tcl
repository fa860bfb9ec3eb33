# ECO SESSION AND ROUTING EDITS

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

# Nets whose pins changed lose their wires, and their names are returned.
# The trunk-rule clock nets are routed again whole too: left with their
# wires, three band nets ended an ECO's route with pins not reached
# (DRT-0206, runs/r21).
proc eco_strip_changed {before} {
    set block [ord::get_db_block]
    set changed {}
    dict for {name entries} [eco_net_pins] {
        set net [$block findNet $name]
        if {![dict exists $before $name] || [dict get $before $name] ne $entries || [$net getNonDefaultRule] ne "NULL"} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            lappend changed $name
        }
    }
    return $changed
}

# Every cell's master, to count the cells that a round adds or resizes.
proc eco_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc eco_cell_changes {before} {
    set added 0
    set resized 0
    dict for {name master} [eco_masters] {
        if {![dict exists $before $name]} {
            incr added
        } elseif {[dict get $before $name] ne $master} {
            incr resized
        }
    }
    return [list $added $resized]
}

# Places in microns.
proc eco_pin_xy {pin} {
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

# A net over a slew or capacitance limit: its driver is raised to the
# strongest cell of its function, or, where it has none, a buf_8 repeater is
# put half way between the driver and the centroid of the loads beyond half
# the net's reach, and the nearer loads stay on the driver. Returns raised,
# split or kept.
proc eco_mend_net {stage net index} {
    set name [get_full_name $net]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        utl::warn FLW 105 "$name: no single driving cell pin, left as it is"
        return kept
    }
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[string match "clk_*" [$inst getName]]} {
        utl::warn FLW 106 "$name: driven by the clock tree's [$inst getName], left to the tree"
        return kept
    }
    set target ""
    if {![[$inst getMaster] isBlock]} {
        set target [eco_strongest $master]
    }
    if {$target ne "" && $target ne $master} {
        replace_cell $cell $target
        utl::info FLW 107 "$name: driver [$inst getName] $master to $target"
        return raised
    }
    lassign [eco_pin_xy $driver] dx dy
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set reach 0.0
    set distance [dict create]
    foreach load $loads {
        lassign [eco_pin_xy $load] lx ly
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
            lassign [eco_pin_xy $load] lx ly
            set sx [expr {$sx + $lx}]
            set sy [expr {$sy + $ly}]
        }
    }
    set count [llength $far]
    if {!$count} {
        utl::warn FLW 112 "$name: no load beyond half the reach, left as it is"
        return kept
    }
    set x [expr {($dx + $sx / $count) / 2}]
    set y [expr {($dy + $sy / $count) / 2}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $net -load_pins $far -location [list $x $y] \
        -buffer_name eco_${stage}_repeater_$index -net_name eco_${stage}_repeater_net_$index
    utl::info FLW 108 [format "%s: buf_8 repeater at (%.1f, %.1f) um before %d of %d loads, reach %.0f um" \
        $name $x $y $count [llength $loads] $reach]
    return split
}

# The round's figures, one per line, for the run record.
proc eco_write_record {stage figures} {
    global build
    set channel [open $build/reports/${stage}_record.txt w]
    foreach {key value} $figures {
        puts $channel "$key $value"
    }
    close $channel
    utl::info FLW 134 "$stage: $figures"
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
        hold_sram_pin_nets 0
        repair_antennas -ratio_margin $margin
        hold_sram_pin_nets 1
        detailed_route -droute_end_iter 64 -output_drc $build/reports/${stage}_drc.rpt -verbose 1
    }
    return $left
}
