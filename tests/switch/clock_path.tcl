set root [file normalize [file dirname [info script]]/../..]
set threads 4
if {[info exists ::env(FLOW_THREADS)]} {
    set threads $::env(FLOW_THREADS)
}
set_thread_count $threads

set corner $::env(SIGNOFF_CORNER)
set ::env(SIGNOFF_MODE) high
set odb $::env(SWITCH_ODB)
set spef $::env(SWITCH_SPEF)
set work $::env(SWITCH_WORK)
set leaf_pin $::env(SWITCH_LEAF)
foreach file [list $odb {*}[expr {$spef eq "placement" ? {} : $spef}]] {
    if {![file exists $file]} {
        puts "CLOCK PATH FAIL missing $file"
        exit 1
    }
}
file mkdir $work

# LAYOUT AND DELAYS
set kit $::env(PDK_ROOT)/sky130A
read_liberty $kit/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $kit/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_db $odb
if {$spef eq "placement"} {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef $spef
}
set ::clock_tree_built 1
read_sdc $root/constraints/alnilam_cf.sdc
set_propagated_clock [all_clocks]
write_sdf -digits 4 $work/final.sdf

set block [ord::get_db_block]

proc clean_name {name} {
    return [regsub -all {[^A-Za-z0-9_]} $name _]
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# The cell that drives an input pin, or the port name.
proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [list inst [$other getInst] [[$other getMTerm] getName]]
        }
    }
    return ""
}

# The port behind a clock pin and the buffers on the way.
proc clock_source {iterm what} {
    set buffers {}
    for {set depth 0} {$depth < 20} {incr depth} {
        lassign [driver_of $iterm] kind driver
        if {$kind ne "inst"} break
        if {[llength [signal_inputs $driver]] != 1} {
            puts "CLOCK PATH FAIL [$driver getName] drives the $what clock and is not a buffer"
            exit 1
        }
        lappend buffers $driver
        set iterm [lindex [signal_inputs $driver] 0]
    }
    if {$kind ne "port"} {
        puts "CLOCK PATH FAIL the clock of $what does not come from a pin"
        exit 1
    }
    return [list $driver $buffers]
}

# PATH CELLS
# The switch's gates and balanced OR, anything between the source pins and
# the gates, and the tree from the OR to one leaf register.
set switch_cells {u_gate_pll u_gate_ref u_gate_scan u_inv_pll u_inv_ref u_inv_scan u_core_nand}
set kept {}
foreach name $switch_cells {
    set inst [$block findInst u_clock_switch.$name]
    if {$inst eq "NULL"} {
        puts "CLOCK PATH FAIL no instance u_clock_switch.$name"
        exit 1
    }
    lappend kept $inst
}
set nand [$block findInst u_clock_switch.u_core_nand]

foreach gate {u_gate_pll u_gate_ref u_gate_scan} {
    lassign [clock_source [[$block findInst u_clock_switch.$gate] findITerm CLK] $gate] source buffers
    dict set gate_source $gate $source
    lappend kept {*}$buffers
}

# SOURCE ENABLES
# The GATE of each functional source gate is followed back through its logic
# to the one enable register, whose D becomes a port of the path. Mode pins on
# the way are tied to their functional values.
set mode_values {test_mode 1'b0 scan_en 1'b0}
set enable_data {}
set enable_probe {}
set enable_cells {}
foreach {gate data} {u_gate_pll pll_enable_next u_gate_ref ref_enable_next} {
    set frontier [list [[$block findInst u_clock_switch.$gate] findITerm GATE]]
    set registers {}
    set logic {}
    for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
        set next {}
        foreach iterm $frontier {
            lassign [driver_of $iterm] kind driver pin
            if {$kind eq "port" && [dict exists $mode_values $driver]} continue
            if {$kind ne "inst"} {
                puts "CLOCK PATH FAIL the $gate enable depends on [expr {$kind eq "port" ? "pin $driver" : "an undriven net"}]"
                exit 1
            }
            if {[[$driver getMaster] isSequential]} {
                lappend registers [list $driver $pin]
                continue
            }
            if {$driver ni $logic} {
                lappend logic $driver
                lappend next {*}[signal_inputs $driver]
            }
        }
        set frontier $next
    }
    set registers [lsort -unique $registers]
    if {[llength $frontier] || [llength $registers] != 1} {
        puts "CLOCK PATH FAIL the $gate enable does not come from one register within 6 levels"
        exit 1
    }
    lassign [lindex $registers 0] register pin
    set clock [$register findITerm CLK]
    if {$clock eq "NULL"} {
        puts "CLOCK PATH FAIL the $gate enable register [$register getName] has no CLK pin"
        exit 1
    }
    lassign [clock_source $clock "$gate enable register"] source buffers
    if {$source ne [dict get $gate_source $gate]} {
        puts "CLOCK PATH FAIL the $gate enable register is clocked from $source, the gate from [dict get $gate_source $gate]"
        exit 1
    }
    lappend kept $register {*}$buffers {*}$logic
    dict set enable_data [$register getName] $data
    dict set enable_probe $gate [list $register $pin]
    lappend enable_cells "$gate [$register getName] and [llength $logic] cells"
}

set leaf_sta_pin [get_pins -quiet $leaf_pin]
if {$leaf_sta_pin eq ""} {
    puts "CLOCK PATH FAIL no leaf clock pin $leaf_pin"
    exit 1
}
set iterm [sta::sta_to_db_pin $leaf_sta_pin]
set leaf [$iterm getInst]
set leaf_name [$leaf getName]
set leaf_clock [[$iterm getMTerm] getName]
set leaf_master [[$leaf getMaster] getName]
set leaf_net [$iterm getNet]
lappend kept $leaf
set tree {}
for {set depth 0} {$depth < 40} {incr depth} {
    lassign [driver_of $iterm] kind driver
    if {$kind ne "inst"} {
        puts "CLOCK PATH FAIL the leaf clock does not lead back to the switch"
        exit 1
    }
    if {$driver eq $nand} break
    lappend kept $driver
    lappend tree [[$driver getMaster] getName]
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
        set inputs [signal_inputs $driver]
        if {[llength $inputs] != 1} {
            puts "CLOCK PATH FAIL [$driver getName] in the tree has no single clock input"
            exit 1
        }
        set iterm [lindex $inputs 0]
    }
}
if {$driver ne $nand} {
    puts "CLOCK PATH FAIL no switch output within 40 tree levels"
    exit 1
}
set kept [lsort -unique $kept]

# NETLIST OF THE PATH
# The testbench plays the switch's handshake on the enable registers' D and
# holds the scan gate's enable. Any other input outside the path is tied:
# clock gates in the tree open (GATE 1), resets inactive, everything else 0.
set ports {clk_pll clk_ref scan_clk pll_enable_next ref_enable_next scan_gate}
set body {}
set names {}
foreach inst $kept {
    if {$inst eq $leaf && ![string match sky130_fd_sc_hd__* $leaf_master]} continue
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            lassign [driver_of $iterm] kind driver
            if {$pin eq "GATE" && [$inst getName] eq "u_clock_switch.u_gate_scan"} {
                set value scan_gate
            } elseif {$pin eq "D" && [dict exists $enable_data [$inst getName]]} {
                set value [dict get $enable_data [$inst getName]]
            } elseif {$kind eq "port" && $driver in $ports} {
                set value $driver
            } elseif {$kind eq "port" && [dict exists $mode_values $driver]} {
                set value [dict get $mode_values $driver]
            } elseif {$kind eq "inst" && $driver in $kept} {
                set value [clean_name [$net getName]]
            } else {
                set value [expr {$pin in {GATE RESET_B SET_B} ? "1'b1" : "1'b0"}]
            }
        } elseif {$net ne "NULL"} {
            set value [clean_name [$net getName]]
        } else {
            set value ""
        }
        lappend connections ".$pin\($value\)"
    }
    set name [clean_name [$inst getName]]
    lappend names [$inst getName] $name
    lappend body "  [[$inst getMaster] getName] $name ([join $connections {, }]);"
}

# A macro leaf (an SRAM clock pin) has no model in the bench. It is written as
# a stand-in that has only the leaf clock pin, which still takes the wire
# delay. The driver's delay in the SDF was computed with the macro's real load.
set load_module ""
if {![string match sky130_fd_sc_hd__* $leaf_master]} {
    set load_module ${leaf_master}_clock_load
    set name [clean_name $leaf_name]
    lappend names $leaf_name "$name load"
    lappend body "  $load_module $name (.$leaf_clock\([clean_name [$leaf_net getName]]\));"
}

set wires {}
foreach line $body {
    foreach {-> wire} [regexp -all -inline {\.\w+\(([A-Za-z_]\w*)\)} $line] {
        if {$wire ni $ports} {
            lappend wires $wire
        }
    }
}

set verilog [open $work/clock_path.v w]
puts $verilog "module clock_path ([join [lmap port $ports {string cat "input " $port}] {, }]);"
foreach wire [lsort -unique $wires] {
    puts $verilog "  wire $wire;"
}
puts $verilog [join $body \n]
puts $verilog "endmodule"
if {$load_module ne ""} {
    puts $verilog "\nmodule $load_module (input $leaf_clock);\nendmodule"
}
close $verilog

set probes [open $work/clock_path.vh w]
puts $probes "`define CORE_PROBE [clean_name [$nand getName]].Y"
puts $probes "`define LEAF_PROBE [clean_name $leaf_name].$leaf_clock"
foreach {gate side} {u_gate_pll PLL u_gate_ref REF} {
    lassign [dict get $enable_probe $gate] register pin
    puts $probes "`define ${side}_GATE_CELL [clean_name u_clock_switch.$gate]"
    puts $probes "`define ${side}_ENABLE_PROBE [clean_name [$register getName]].$pin"
}
close $probes

set map [open $work/clock_path.map w]
foreach {original name} $names {
    puts $map "[string map {\\ {}} $original] $name"
}
close $map
puts "CLOCK PATH [llength $kept] cells, tree [join $tree { > }], leaf $leaf_pin, enables [join $enable_cells {, }]"
