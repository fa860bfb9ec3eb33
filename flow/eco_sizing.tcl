source [file dirname [info script]]/setup.tcl
source $root/flow/settings.tcl

# SECOND ECO ROUND: SIZING ON THE EXTRACTED ECO LAYOUT
# The first round repairs on the routed layout's parasitics, but the
# repeaters it inserts have none: it sized them by wire load models
# (EST-0027), and one clkbuf_1 was left driving 327 fF over 1,500 um, with a
# 6 ns slew and a 3 ns setup miss at an SRAM address pin at sign-off
# (runs/r21). This round reads the first round's layout extracted, and
# raises every driver of a slew or capacitance miss to the strongest cell of
# its function, with no new cell, before setup and hold are repaired again.
read_design 13_eco
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_input_delay 0.0 {*}[at_mean_arrival clk_core] [get_ports scan_en]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef -corner ss $build/spef/13_eco_ss.spef
read_spef -corner ff $build/spef/13_eco_ff.spef

file mkdir $build/reports
proc report_stage {name} {
    global build
    utl::redirectFileBegin $build/reports/14_eco_$name.rpt
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    utl::redirectFileEnd
}
report_stage before

set route_report [open $build/reports/13_eco_drc.rpt]
set router_violations [regexp -all -line {^violation type} [read $route_report]]
close $route_report
if {$router_violations == 0 && [file size $build/reports/13_eco_drc.rpt] > 0} {
    utl::error FLW 74 "13_eco_drc.rpt is not empty but lists no violation in a form this script reads"
}
if {$router_violations > 0} {
    utl::error FLW 75 "the first ECO round left $router_violations router violations"
}

# DRIVERS OF SLEW AND CAPACITANCE MISSES
# Read from the check's own report, so that every corner's limits count.
# A violating input pin names its net's driver.
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set violators [utl::teeStringEnd]
set block [ord::get_db_block]
set drivers [dict create]
foreach line [split $violators \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        utl::error FLW 76 "the violation report names $pin_name, which is no pin here"
    }
    if {[get_property $pin direction] eq "output"} {
        set driver $pin
    } else {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    foreach driver_pin $driver {
        dict set drivers [get_full_name [get_cells -of_objects $driver_pin]] 1
    }
}
utl::info FLW 77 "[dict size $drivers] drivers of slew or capacitance misses"

# The strongest cell of the same function and pins: the kit names a cell's
# drive strength after its last underscore.
proc strongest {master_name} {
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
proc net_pins {} {
    set block [ord::get_db_block]
    set pins [dict create]
    foreach net [$block getNets] {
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

# Unchanged cells are locked, so only the resized and new cells move.
remove_fillers
set before [net_pins]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set resized 0
global_route -start_incremental
dict for {name _} $drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [string match "clk_*" $name]} continue
    set target [strongest $master]
    if {$target ne "" && $target ne $master} {
        replace_cell $name $target
        utl::info FLW 78 "$name: $master to $target"
        incr resized
    }
}
utl::info FLW 79 "$resized drivers raised to the strongest cell of their function"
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
# The trunk-rule nets are routed again whole too (see flow/eco.tcl).
set after [net_pins]
set changed 0
dict for {name entries} $after {
    set net [$block findNet $name]
    if {![dict exists $before $name] || [dict get $before $name] ne $entries || [$net getNonDefaultRule] ne "NULL"} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr changed
    }
}
utl::info FLW 80 "$changed nets routed again"
global_route -end_incremental
detailed_route -droute_end_iter 64 -output_drc $build/reports/14_eco_drc.rpt -verbose 1

# ANTENNAS
# The rerouted nets are checked, and repaired once by diodes and a route.
if {[check_antennas -report_file $build/reports/14_eco_antennas.rpt]} {
    repair_antennas -ratio_margin 10
    detailed_route -droute_end_iter 64 -output_drc $build/reports/14_eco_drc.rpt -verbose 1
    check_antennas -report_file $build/reports/14_eco_antennas.rpt
}
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_stage after

write_db $build/14_eco.odb
