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

# DIODES AT THE LISTED PINS
# Each pin that the antenna check of the routed wires lists with a violation
# gets a diode_2 on its net, placed at its cell for the legalization. The
# resizer's repair_antennas judges the global route's estimate of the wires
# instead: in runs/r28 its rounds left two nets over the ratio three times,
# each through a route of its own (met3 side area 2,651 and 560 times the
# gate's, against 400, with no diode on the net). Returns the diodes added.
proc eco_pin_diodes {stage report} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set net_name ""
    set pin_name ""
    set pins [dict create]
    foreach line $lines {
        if {[regexp {^Net:\s+(\S+)} $line -> net_name]} {
            set pin_name ""
            continue
        }
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} continue
        if {[string first VIOLATED $line] >= 0} {
            if {$net_name eq "" || $pin_name eq ""} {
                utl::error FLW 145 "$report: a violation outside a net's pin: $line"
            }
            dict set pins $pin_name $net_name
        }
    }
    set count 0
    dict for {pin_name net_name} $pins {
        set net [$block findNet $net_name]
        set iterm [$block findITerm $pin_name]
        if {$net eq "NULL" || $iterm eq "NULL"} {
            utl::error FLW 146 "$report names $pin_name on $net_name, which this layout does not hold"
        }
        set inst [odb::dbInst_create $block $master eco_${stage}_diode_[incr ::eco_diode_index]]
        [$inst findITerm DIODE] connect $net
        lassign [[$iterm getInst] getLocation] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr count
    }
    utl::info FLW 147 "$count diodes at [dict size $pins] pins over the antenna ratio"
    return $count
}
set ::eco_diode_index 0

# Diodes at the listed pins and a route, repeated while the check still
# counts a violation, at most `rounds` times. Returns the nets left.
proc eco_repair_antennas {stage rounds} {
    global build
    set report $build/reports/${stage}_antennas.rpt
    set round 0
    while {[set left [check_antennas -report_file $report]] > 0 && $round < $rounds} {
        incr round
        utl::info FLW 102 "antenna repair $round of $rounds: $left nets over the ratio"
        global_route -start_incremental
        set before [eco_net_pins]
        set locked [eco_lock_placed]
        eco_pin_diodes $stage $report
        set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
        detailed_placement -max_displacement {800 800}
        eco_unlock $locked
        check_placement -verbose
        set changed [eco_strip_changed $before]
        utl::info FLW 148 "[llength $changed] nets routed again for the diodes"
        global_route -end_incremental
        detailed_route -droute_end_iter 64 -output_drc $build/reports/${stage}_drc.rpt -verbose 1
    }
    return $left
}

# The smallest cell of the same function and pins with at least twice the
# drive, else the strongest one above it, or "" where the family has none.
proc eco_doubled {master_name} {
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} $master_name -> family drive]} {
        return ""
    }
    set doubled ""
    set doubled_drive 0
    set strongest ""
    set strongest_drive $drive
    foreach lib_cell [get_lib_cells */${family}_*] {
        set name [get_name $lib_cell]
        if {![regexp "^${family}_(\\d+)\$" $name -> other] || [get_property $lib_cell dont_use] || $other <= $drive} continue
        if {$other >= 2 * $drive && ($doubled eq "" || $other < $doubled_drive)} {
            set doubled $name
            set doubled_drive $other
        }
        if {$other > $strongest_drive} {
            set strongest $name
            set strongest_drive $other
        }
    }
    return [expr {$doubled ne "" ? $doubled : $strongest}]
}

# PATHS UNDER THE SETUP MARGIN
# The resizer's own setup repair on the routed layout changes few cells: it
# weighs its moves on estimated wires where the timing reads the extraction,
# and in runs/r28 it resized 7 cells and left the worst slack at -0.205 ns
# of -0.207 ns. Here the extracted timing chooses. On the worst path to each
# endpoint under the margin, a driving cell whose output slew is over
# `slew_floor` gets twice the drive, or the strongest of its family. Where
# the family has none stronger, a logic cell gets a buf_8 beside it that
# takes over all its loads; a buffer or an inverter is left. Each net is
# split once, since the extraction no longer describes a split net. A trial
# that split again in each round, buffers at their strongest too, took the
# worst slack from -0.207 ns to -0.473 ns after one round and to -1.261 ns
# after four, in chains of repeaters. A resized cell keeps its net's
# extracted wires, so
# rounds repeat on the new timing. Clock tree cells, SRAM pins and held
# nets are left alone. Returns the counts of cells raised and nets split.
set eco_path_slew 0.4    ;# ns at a driver on a path under the setup margin
proc eco_mend_paths {stage margin slew_floor rounds} {
    set raised 0
    set split 0
    set split_pins [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $margin -sort_by_slack]
        utl::info FLW 140 [format "path mend round %d: %d endpoints under %.2f ns, worst %.3f ns" $round \
            [llength $ends] $margin [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : 0.0}]]
        if {![llength $ends]} break
        set seen [dict create]
        set acted 0
        foreach end $ends {
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                set pin_name [get_full_name $pin]
                if {[get_property $pin direction] ne "output" || [dict exists $seen $pin_name]} continue
                dict set seen $pin_name 1
                set slew [get_property $pin slew_max]
                if {$slew < $slew_floor || [dict exists $split_pins $pin_name]} continue
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm eq "NULL"} continue
                set inst [$iterm getInst]
                set net [$iterm getNet]
                if {[[$inst getMaster] isBlock] || [string match "clk_*" [$inst getName]] || [$net isDoNotTouch]} continue
                set master [[$inst getMaster] getName]
                set target [eco_doubled $master]
                if {$target ne ""} {
                    replace_cell [get_cells [$inst getName]] $target
                    utl::info FLW 141 [format "%s: %s to %s, output slew %.3f ns" [$inst getName] $master $target $slew]
                    incr raised
                    incr acted
                    continue
                }
                # A buffer or inverter at its strongest drives its wire as
                # well as a repeater beside it would.
                if {[regexp {__(buf|clkbuf|inv|clkinv)_} $master]} continue
                set sta_net [get_nets -of_objects $pin]
                set loads [get_pins -of_objects $sta_net -filter "direction == input"]
                lassign [eco_pin_xy $pin] x y
                dict set split_pins $pin_name 1
                insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $sta_net -load_pins $loads -location [list $x $y] \
                    -buffer_name eco_${stage}_path_buffer_$split -net_name eco_${stage}_path_net_$split
                utl::info FLW 142 [format "%s: %s at its strongest, buf_8 beside it before %d loads, output slew %.3f ns" \
                    [$inst getName] $master [llength $loads] $slew]
                incr split
                incr acted
            }
        }
        if {!$acted} break
    }
    return [list $raised $split]
}

# Cells that a round added or resized move in the legalization, and every
# other cell stays locked, so that only their nets are routed again.
proc eco_unlock_changed {before} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "LOCKED"} continue
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            $inst setPlacementStatus PLACED
            incr count
        }
    }
    return $count
}
