source [file dirname [info script]]/setup.tcl
source $root/flow/settings.tcl

read_design 7_place
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# CHAIN FLOPS
# Every scan flop on clk_core goes on a chain, except the ones with an
# asynchronous clear or set. Those are the clock select, acknowledge and core
# reset synchronizers, whose first stages must never end a chain. The spare
# flops keep their tied pins and stay off the chains.
foreach cell [all_registers -clock clk_core -cells -edge_triggered] {
    set on_core([[sta::sta_to_db_inst $cell] getName]) 1
}
set chain_flops {}
set off_chain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm SCD] eq "NULL" || [string match *lclkp* [$master getName]]
            || [string match ${spare_prefix}* [$inst getName]]} {
        continue
    }
    if {[$master findMTerm RESET_B] ne "NULL" || [$master findMTerm SET_B] ne "NULL"} {
        lappend off_chain $inst
    } elseif {[info exists on_core([$inst getName])]} {
        lappend chain_flops $inst
    } else {
        utl::error FLW 40 "[$inst getName] is a scan flop outside clk_core"
    }
}

# Off the chains, SCD takes the same net as D, so the flop behaves as a plain
# one whatever scan_en does.
foreach inst $off_chain {
    [$inst findITerm SCD] connect [[$inst findITerm D] getNet]
}
utl::info FLW 41 "[llength $chain_flops] flops go on chains, [llength $off_chain] stay off: [lmap inst $off_chain {$inst getName}]"

# CHAIN ORDER
# The flops are cut into 16 strips of equal count from west to east, chain 0
# westmost, to match the order of the scan pins on the north edge. Each strip
# is cut again into an even number of columns of equal count, walked south and
# north in turn, so both ends of a chain lie at its north end. The column count
# that gives the least wire is kept for each strip.
proc serpentine {strip columns} {
    set length [llength $strip]
    set order {}
    set start 0
    for {set column 0} {$column < $columns} {incr column} {
        set count [expr {$length / $columns + ($column < $length % $columns)}]
        set points [lrange $strip $start [expr {$start + $count - 1}]]
        incr start $count
        if {$column % 2} {
            lappend order {*}[lsort -integer -increasing -index 2 $points]
        } else {
            lappend order {*}[lsort -integer -decreasing -index 2 $points]
        }
    }
    return $order
}

proc wire_length {order} {
    set wire 0
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
        set wire [expr {$wire + abs([lindex $from 1] - [lindex $to 1]) + abs([lindex $from 2] - [lindex $to 2])}]
    }
    return $wire
}

set chain_count 16
set points {}
foreach inst $chain_flops {
    set box [$inst getBBox]
    lappend points [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set points [lsort -integer -index 1 $points]
set total [llength $points]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    set strip [lrange $points $start [expr {$start + $length - 1}]]
    incr start $length
    set best {}
    foreach columns {2 4 6 8 10 12} {
        set candidate [serpentine $strip $columns]
        set wire [wire_length $candidate]
        if {$best eq "" || $wire < [lindex $best 0]} {
            set best [list $wire $columns $candidate]
        }
    }
    lassign $best wire columns candidate
    set order($chain) [lmap point $candidate {lindex $point 0}]
    utl::info FLW 44 [format "chain %2d: %d flops in %d columns, %.0f um between flops" \
        $chain $length $columns [expr {double($wire) / $dbu}]]
}

# STITCHING
proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_q.[$inst getName]"]
        $q connect $net
    }
    return $net
}

set record [open $build/7_scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$port getNet]
    foreach inst $order($chain) {
        set scd [$inst findITerm SCD]
        if {[$scd getNet] ne "NULL"} {
            utl::error FLW 42 "[$inst getName]/SCD is already connected"
        }
        $scd connect $previous
        set previous [output_net $inst]
    }

    # The first flop is reached through a port buffer, like every other input.
    lassign [$port getFirstPinLocation] found x y
    set core [$block getCoreArea]
    set y [expr {min($y, [$core yMax] - 5 * $dbu)}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [[$port getNet] getName] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name scan_in_${chain}_port

    # The scan_out port buffer loses its tie input. The tie cell goes only
    # when nothing else is left on it, because synthesis shares one tie among
    # all constant nets of the same value.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set buffer ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || [$buffer findITerm A] eq "NULL"} {
        utl::error FLW 43 "scan_out\[$chain\] is not driven by a port buffer"
    }
    set buffer_input [$buffer findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
    set tie_loads 0
    foreach iterm [$tie_net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr tie_loads
        }
    }
    if {$tie_loads == 0} {
        foreach iterm [$tie_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
    }

    puts $record "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order($chain)]"
    foreach inst $order($chain) {
        puts $record [string map {\\ {}} [$inst getName]]
    }
}
close $record

# REPAIR AND LEGALIZATION
# The scan pins sit at the middle of the north edge and most strips do not,
# so the port nets are long and get buffers here.
estimate_parasitics -placement
repair_design
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {800 800}
check_placement -verbose
check_timing_setup

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $build/7_scan.odb
write_verilog $build/7_scan.v
