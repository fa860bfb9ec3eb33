set root [file normalize [file dirname [info script]]/..]
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram sky130_sram_1kbyte_1rw1r_32x256_8
set sram_views $root/build/macros

# Runs repeat exactly only at a fixed thread count.
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
# Setup is repaired at ss and hold at ff, each with the SRAM's own view.
define_corners ss ff
read_liberty -corner ss $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner ss $sram_views/${sram}_TT_1p8V_25C.lib
read_liberty -corner ff $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner ff $sram_views/${sram}_TT_1p8V_25C.lib

# ESTIMATES ON THE GLOBAL ROUTE
# The platform's routed-layer RC, scaled to the kit's extraction at the slow
# corner. On release 1.0's layout the extracted signal wires had about 1.08
# times the capacitance and 1.8 times the resistance per micron of the
# platform's values, and the global route read setup 0.34 ns better than the
# extracted route; scaled, it read within 0.04 ns of it (runs/r27). The
# single-layer RC of placement estimates is set before this and keeps the
# platform's values.
set layer_rc_scale {capacitance 1.08 resistance 1.8}

proc scale_layer_rc {} {
    global platform layer_rc_scale
    set channel [open $platform/setRC.tcl]
    set text [read $channel]
    close $channel
    foreach layer {met1 met2 met3 met4} {
        if {![regexp "set_layer_rc -layer $layer -capacitance (\\S+) -resistance (\\S+)" $text -> capacitance resistance]} {
            utl::error FLW 6 "setRC.tcl gives no RC for $layer in a form that this script reads"
        }
        set_layer_rc -layer $layer -capacitance [expr {$capacitance * [dict get $layer_rc_scale capacitance]}] \
            -resistance [expr {$resistance * [dict get $layer_rc_scale resistance]}]
    }
}

proc read_design {stage} {
    global build platform
    if {$stage eq "netlist"} {
        global sram sram_views
        read_lef $platform/lef/sky130_fd_sc_hd.tlef
        read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
        read_lef $sram_views/$sram.lef
        read_verilog $build/1_synth.v
        link_design alnilam_cf
    } else {
        read_db $build/$stage.odb
    }
    source $platform/setRC.tcl
    scale_layer_rc

    # Probe cells carry shapes on every metal layer, and the lpflow cells
    # belong to other supply schemes.
    set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_8 */sky130_fd_sc_hd__probec_p_8 */sky130_fd_sc_hd__lpflow_*}]
}

# Every name in the SDC must match, so the read fails on any warning that says otherwise.
proc read_constraints {} {
    global root
    set sdc $root/constraints/alnilam_cf.sdc
    if {[info exists ::env(FLOW_SDC)]} {
        set sdc $::env(FLOW_SDC)
    }
    utl::teeStringBegin
    read_sdc $sdc
    set log [utl::teeStringEnd]
    set unmatched [regexp -all -line -inline {^\[WARNING STA-\d+\].*(not found|no valid|ignored|unknown).*$} $log]
    if {[llength $unmatched]} {
        utl::error FLW 1 "the SDC names objects that do not exist:\n[join $unmatched \n]"
    }
}

# Nothing may be left untimed. Scan inputs that the chains have not reached
# yet, asynchronous pins that a set_max_delay bounds, and clock pins that a
# tie cell holds (the spare flops') are the only exceptions.
proc check_timing_setup {} {
    set faults {}
    set unstitched 0
    foreach {kind flags} {
        input_delay {1 0 0 0 0 0 0}  output_delay {0 1 0 0 0 0 0}  multiple_clocks {0 0 1 0 0 0 0}
        no_clock {0 0 0 1 0 0 0}  endpoints {0 0 0 0 1 0 0}  loops {0 0 0 0 0 1 0}  generated_clocks {0 0 0 0 0 0 1}
    } {
        foreach finding [sta::check_timing_cmd {*}$flags] {
            foreach name [lrange $finding 1 end] {
                if {$kind eq "input_delay"} {
                    set ends [find_timing_paths -from [get_ports $name] -path_delay max]
                } elseif {$kind eq "endpoints"} {
                    set pin [get_pins -quiet $name]
                    if {$pin ne "" && [regexp {/SCD$} $name] && [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
                        incr unstitched
                        continue
                    }
                    if {$pin eq ""} {
                        set pin [get_ports -quiet $name]
                    }
                    set ends [find_timing_paths -to $pin -path_delay max]
                } elseif {$kind eq "no_clock" && [sta::pin_sim_logic_value [get_pins $name]] in {0 1}} {
                    continue
                } else {
                    set ends {}
                }
                if {![llength $ends] || ![[lindex $ends 0] is_path_delay]} {
                    lappend faults "$kind $name"
                }
            }
        }
    }
    utl::info FLW 5 "$unstitched scan inputs wait for their chains"
    if {[llength $faults]} {
        utl::error FLW 2 "[llength $faults] unconstrained or unclocked pins: [lrange $faults 0 19]"
    }
}

# Each SRAM must be fixed inside the core, on the manufacturing grid, clear of
# the others, in an orientation its LEF allows.
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        set symmetry [list [[$inst getMaster] getSymmetryX] [[$inst getMaster] getSymmetryY] [[$inst getMaster] getSymmetryR90]]
        if {[string match *R90 [$inst getOrient]] && ![lindex $symmetry 2]} {
            lappend faults "$name is rotated, which its LEF does not allow"
        }
        foreach other $macros {
            if {$other ne $inst} {
                set a [$inst getBBox]
                set b [$other getBBox]
                if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                    lappend faults "$name overlaps [$other getName]"
                }
            }
        }
    }
    if {[llength $faults]} {
        utl::error FLW 3 "illegal macro placement: [join $faults {; }]"
    }
    utl::info FLW 4 "[llength $macros] macros fixed, inside the core and clear of each other"
}
