source [file dirname [info script]]/../../flow/setup.tcl
source $root/flow/settings.tcl
source $root/flow/eco_util.tcl

# ECO 1: ERROR FLAGS REPORTED PER FRAME
# The release's four error flags are sticky. The change keeps them as the
# reported set and adds a gathering set beside them: each released flag
# register takes the gathered flags at an obeyed frame start and holds them
# otherwise, and four new scan flops gather the flags of the current period.
# The release's next-state gates of each flag already compute the gathered
# value with reset, so they stay, read the new register in place of the old
# one, and feed both the hold multiplexer and the new register's clear gate.
# The obeyed-frame-start gates are copied from the netlist synthesized from
# the changed RTL (eco/eco1/obeyed_cone.py), so that they read the frame
# state in the encoding that synthesis gave it.
set out $::env(ECO_OUT)
set cone_file $::env(ECO_CONE)
set chain_file $::env(ECO_CHAINS)
file mkdir $out/reports
read_design 6_final
# Reports of the shared ECO steps go to the ECO's own folder
set build $out
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set record [open $out/eco1_changes.txt w]

proc note {text} {
    global record
    puts $record $text
    utl::info FLW 300 $text
}

proc plain {name} {
    return [regsub {\$_\w+_$} [string map {\\ {}} $name] {}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer {inst} {
    return [regexp {^sky130_fd_sc_hd__(clk)?buf_\d+$} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_register {inst} {
    return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

# REGISTERS BY NAME
# Register names keep their RTL path through synthesis and the flow.
foreach inst [$block getInsts] {
    if {[is_register $inst]} {
        set register([plain [$inst getName]]) $inst
    }
}

# REPORTED FLAGS
# The register that drives each stat_error port, through the port buffers.
for {set bit 0} {$bit < 4} {incr bit} {
    set port [$block findBTerm "stat_error\[$bit\]"]
    set net [$port getNet]
    set path {}
    while {1} {
        set iterm [driver_of $net]
        if {$iterm eq "NULL"} {
            utl::error FLW 301 "stat_error\[$bit\] has no driving cell"
        }
        set inst [$iterm getInst]
        lappend path $inst
        if {[is_register $inst]} break
        if {![is_buffer $inst]} {
            utl::error FLW 302 "stat_error\[$bit\] is driven through [$inst getName], which is no buffer"
        }
        set net [[$inst findITerm A] getNet]
    }
    if {[plain [$inst getName]] ne "u_input_stage.stat_error\[$bit\]"} {
        utl::error FLW 303 "stat_error\[$bit\] leaves [$inst getName], not the released flag register"
    }
    set flag($bit) $inst
    set port_path($bit) $path
    note "flag $bit: [$inst getName] ([[$inst getMaster] getName]) drives stat_error\[$bit\] through [expr {[llength $path] - 1}] port buffers"
}

# Combinational fan-in of a pin, up to registers and ports.
proc fanin_cone {iterm} {
    set cone [dict create]
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[dict exists $cone [$inst getName]] || [is_register $inst]} continue
        dict set cone [$inst getName] 1
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend nets [$input getNet]
            }
        }
    }
    return $cone
}

# GATHERING LOADS
# Each load of a released flag's output is its own next-state gates, the
# port path, the next scan flop or an antenna diode. The next-state loads
# move to the new gathering register, diodes stay with the wire they
# guard, and anything else stops the ECO.
for {set bit 0} {$bit < 4} {incr bit} {
    set inst $flag($bit)
    set cone [fanin_cone [$inst findITerm D]]
    set on_port [lmap cell $port_path($bit) {$cell getName}]
    set feedback($bit) {}
    set nets [list [[$inst findITerm Q] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[string match sky130_fd_sc_hd__diode_* [[$load getMaster] getName]]} continue
            if {[dict exists $cone [$load getName]]} {
                if {[lsearch -exact $on_port [$load getName]] >= 0} {
                    utl::error FLW 304 "[$load getName] feeds both stat_error\[$bit\] and the flag's own next state"
                }
                lappend feedback($bit) $iterm
            } elseif {[lsearch -exact $on_port [$load getName]] >= 0} {
                lappend nets [[$load findITerm X] getNet]
            } elseif {$pin ne "SCD"} {
                utl::error FLW 305 "[$load getName]/$pin reads flag $bit outside its next state, port and chain"
            }
        }
    }
    if {![llength $feedback($bit)]} {
        utl::error FLW 306 "flag $bit: no load of its output lies in its own next-state gates"
    }
    set gathered($bit) [[$inst findITerm D] getNet]
    note "flag $bit: next state on net [$gathered($bit) getName]; [llength $feedback($bit)] next-state loads of the output: [lmap iterm $feedback($bit) {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]"
}

# RESET
# The synchronizer's output, reset_n, and its buffers; the new select gate
# takes the one whose driver is nearest.
set sync $register(u_core_reset_sync.u_release_sync.data_out)
set reset_nets [list [[$sync findITerm Q] getNet]]
set todo $reset_nets
while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $load]} {
            set next [[$load findITerm X] getNet]
            lappend reset_nets $next
            lappend todo $next
        }
    }
}
note "reset: [llength $reset_nets] nets carry reset_n from [$sync getName] through buffers"

# NEW CELLS
set new_cells {}
set new_nets {}
proc new_net {name} {
    global block new_nets
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        utl::error FLW 307 "net $name exists"
    }
    lappend new_nets $net
    return $net
}

proc new_cell {master_name name} {
    global block new_cells
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 308 "no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        utl::error FLW 309 "instance $name exists"
    }
    lappend new_cells $inst
    return $inst
}

# Nets whose pins change lose their wires and are routed again.
set touched [dict create]
proc touch {net} {
    global touched
    if {[$net getNonDefaultRule] ne "NULL"} {
        utl::error FLW 310 "[$net getName] carries the clock trunk rule, and the ECO keeps its wires"
    }
    dict set touched [$net getName] $net
}

proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}


# HELD CLOCK WIRES
# The router moves any regular net's wires to clear its violations, and
# the clock trunk and band nets (the nets with the trunk rule) were among
# those it moved. During the ECO's routes each of them is special wiring:
# its wire is detached and a copy of its shapes stands as special wires,
# which the router keeps and routes around. Afterwards the copy goes and the
# original wire is attached again, so that those nets keep their wires
# exactly.
proc hold_clock_wires {} {
    global block out
    set held {}
    # The path iterator leaves out the router's patches (RECT in DEF), so
    # they are read from a DEF of the block.
    write_def $out/eco1_held.def
    set channel [open $out/eco1_held.def]
    set def_text [read $channel]
    close $channel
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq "NULL"} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            utl::error FLW 317 "[$net getName] carries the trunk rule and has no wire"
        }
        set special [odb::dbSWire_create $net ROUTED]
        set boxes 0
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[set via [$shape getTechVia]] ne "NULL" || [set via [$shape getVia]] ne "NULL"} {
                    lassign [$shape getViaXY] x y
                    odb::dbSBox_create $special $via $x $y NONE
                } else {
                    odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
                incr boxes
            }
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set rect_ops 0
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_RECT} {
                incr rect_ops
            }
        }
        set name [$net getName]
        set def_name [string map {[ \\[ ] \\]} $name]
        set first [string first "\n    - $def_name " $def_text]
        set last [string first ";\n" $def_text [expr {$first + 1}]]
        if {$first < 0 || $last < 0} {
            utl::error FLW 320 "$name has no statement in $out/eco1_held.def"
        }
        set statement [string range $def_text $first $last]
        set patches [regexp -all -inline {(?:ROUTED|NEW) (\S+)(?: TAPER)? \( (\d+) (\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $statement]
        if {[llength $patches] / 8 != $rect_ops} {
            utl::error FLW 321 "$name: [expr {[llength $patches] / 8}] patches read from the DEF, $rect_ops in its wire"
        }
        foreach {all layer_name x y x1 y1 x2 y2} $patches {
            set layer [[[ord::get_db] getTech] findLayer $layer_name]
            odb::dbSBox_create $special $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
            incr boxes
        }
        $wire detach
        # The release's global route left guides on these nets, and the
        # detailed router stops on a special net with guides (DRT-0053).
        $net clearGuides
        $net setSpecial
        lappend held [list $net $wire $special]
        note "held [$net getName]: $boxes shapes as special wiring during the route"
    }
    if {![llength $held]} {
        utl::error FLW 318 "no net carries the trunk rule"
    }
    return $held
}

proc release_clock_wires {held} {
    foreach item $held {
        lassign $item net wire special
        odb::dbSWire_destroy $special
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            utl::error FLW 319 "[$net getName] was given a wire while it was held"
        }
        $wire attach $net
    }
}

global_route -start_incremental

# OBEYED FRAME START
# The gates read each register through a buffer of their own beside it
# (a tap), so that the register's output gains one short branch and not a
# wire to the gates: the first layout of the change, with the gates on the
# registers' outputs directly, slowed offered_ready_q's paths into lane 0
# by 0.4 ns (runs/r26).
set taps [dict create]
proc tap_net {name} {
    global register taps
    if {![info exists register($name)]} {
        utl::error FLW 312 "the layout has no register $name"
    }
    if {![dict exists $taps $name]} {
        set index [dict size $taps]
        set tap [new_cell sky130_fd_sc_hd__buf_2 eco1_tap_$index]
        set tap_output [new_net eco1_tap_net_$index]
        attach $tap A [[$register($name) findITerm Q] getNet]
        attach $tap X $tap_output
        dict set taps $name [list $tap $tap_output]
        note "tap: eco1_tap_$index (sky130_fd_sc_hd__buf_2) reads $name"
    }
    return [lindex [dict get $taps $name] 1]
}

set cone [open $cone_file]
set lines [split [read $cone] \n]
close $cone
set gate_count 0
set cone_gates {}
foreach line $lines {
    if {[regexp {^polarity (low|high) (\S+)$} $line -> polarity obeyed_name]} continue
    if {![regexp {^gate (\S+) (\S+)=(\S+) (.*)$} $line -> master output_pin output_name inputs]} {
        if {[string trim $line] ne "" && ![string match "#*" $line]} {
            utl::error FLW 311 "unread line in $cone_file: $line"
        }
        continue
    }
    # The gates stand near the registers they read, which lie up to 400 um
    # apart, so each drives a long wire and takes the size 4 (runs/r26).
    set strong [regsub {_[0-9]+$} $master _4]
    if {[[ord::get_db] findMaster $strong] eq "NULL"} {
        utl::error FLW 314 "no cell $strong for a gate of the obeyed frame start"
    }
    set master $strong
    set inst [new_cell $master eco1_obeyed_$gate_count]
    lappend cone_gates $inst
    incr gate_count
    if {[set net [$block findNet $output_name]] eq "NULL"} {
        set net [new_net $output_name]
    }
    attach $inst $output_pin $net
    foreach connection $inputs {
        regexp {^(\w+)=(register|net):(.*)$} $connection -> pin kind name
        if {$kind eq "register"} {
            set net [tap_net $name]
        } elseif {[set net [$block findNet $name]] eq "NULL"} {
            set net [new_net $name]
        }
        attach $inst $pin $net
    }
}
if {![info exists polarity] || [set obeyed [$block findNet $obeyed_name]] eq "NULL"} {
    utl::error FLW 313 "$cone_file names no obeyed-frame-start net"
}
note "obeyed frame start: $gate_count gates copied from the synthesized change, net $obeyed_name active $polarity"

# Select: an obeyed frame start or the reset, nearest reset_n buffer.
set flag_centre {0 0}
for {set bit 0} {$bit < 4} {incr bit} {
    lassign [centre $flag($bit)] x y
    set flag_centre [list [expr {[lindex $flag_centre 0] + $x / 4}] [expr {[lindex $flag_centre 1] + $y / 4}]]
}
set nearest ""
foreach net $reset_nets {
    lassign [centre [[driver_of $net] getInst]] x y
    set distance [expr {abs($x - [lindex $flag_centre 0]) + abs($y - [lindex $flag_centre 1])}]
    if {$nearest eq "" || $distance < $best} {
        set nearest $net
        set best $distance
    }
}
set select [new_net eco1_period_end]
if {$polarity eq "low"} {
    set gate [new_cell sky130_fd_sc_hd__nand2_4 eco1_period_select]
    attach $gate A $obeyed
} else {
    set gate [new_cell sky130_fd_sc_hd__nand2b_4 eco1_period_select]
    attach $gate A_N $obeyed
}
attach $gate B $nearest
attach $gate Y $select
note "period end: [$gate getName] ([[$gate getMaster] getName]) from $obeyed_name and reset_n net [$nearest getName], [format %.0f [expr {$best / double($dbu)}]] um from the flags"

# FLAG REGISTERS
for {set bit 0} {$bit < 4} {incr bit} {
    set reported $flag($bit)
    set gatherer [new_cell sky130_fd_sc_hd__sdfxtp_1 "u_input_stage.error_q\\\[$bit\\\]\$_SDFF_PP0_"]
    set gather_q [new_net "u_input_stage.error_q\\\[$bit\\\]"]
    attach $gatherer Q $gather_q
    foreach iterm $feedback($bit) {
        touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $gather_q
    }

    set hold [new_cell sky130_fd_sc_hd__mux2_1 eco1_report_hold_$bit]
    set report_next [new_net eco1_report_next_$bit]
    attach $hold A0 [[$reported findITerm Q] getNet]
    attach $hold A1 $gathered($bit)
    attach $hold S $select
    attach $hold X $report_next
    attach $reported D $report_next

    set clear [new_cell sky130_fd_sc_hd__and2b_1 eco1_gather_clear_$bit]
    set gather_next [new_net eco1_gather_next_$bit]
    attach $clear A_N $select
    attach $clear B $gathered($bit)
    attach $clear X $gather_next
    attach $gatherer D $gather_next

    # Same leaf and scan enable as the flag it gathers for
    attach $gatherer CLK [[$reported findITerm CLK] getNet]
    attach $gatherer SCE [[$reported findITerm SCE] getNet]
    set gatherers($bit) $gatherer
    set holds($bit) $hold
    set clears($bit) $clear
    note "flag $bit: [$gatherer getName] gathers, clock [[[$reported findITerm CLK] getNet] getName], scan enable [[[$reported findITerm SCE] getNet] getName]"
}

# SCAN CHAIN
# Each gathering flop follows its flag register in the flag's chain, so
# that its scan input is the flag's output beside it and its output takes
# over the short wire to the flag's old successor. With the four flops in a
# row on one chain, flop 2 (x = 823 um) drove flop 3's scan input 450 um
# away, 160 fF and a 2.32 ns slew at ss, over sign-off's limits (runs/r26).
# The record of chains is rewritten with them.
set chain_text [open $chain_file]
set chains {}
foreach line [split [read $chain_text] \n] {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> index scan_in scan_out length]} {
        lappend chains [list $index $scan_in $scan_out {}]
    } elseif {[string trim $line] ne ""} {
        lset chains end 3 [concat [lindex $chains end 3] [list [string trim $line]]]
    }
}
close $chain_text
for {set bit 0} {$bit < 4} {incr bit} {
    set flag_name [string map {\\ {}} [$flag($bit) getName]]
    set found {}
    foreach chain $chains {
        set position [lsearch -exact [lindex $chain 3] $flag_name]
        if {$position >= 0} {
            set found [list [lindex $chain 0] $position]
        }
    }
    if {![llength $found]} {
        utl::error FLW 324 "the chain record does not name $flag_name"
    }
    lassign $found chain_index position
    set flops [lindex $chains $chain_index 3]
    if {$position == [llength $flops] - 1} {
        utl::error FLW 322 "$flag_name ends chain $chain_index"
    }
    set next_name [string map {[ \\[ ] \\]} [lindex $flops [expr {$position + 1}]]]
    set next_inst [$block findInst $next_name]
    if {$next_inst eq "NULL"} {
        utl::error FLW 325 "the chain record names $next_name, which is not in the layout"
    }
    set next_scd [$next_inst findITerm SCD]
    if {[$next_scd getNet] ne [[$flag($bit) findITerm Q] getNet]} {
        utl::error FLW 323 "[$next_inst getName] follows $flag_name in the chain record but not in the layout"
    }
    attach $gatherers($bit) SCD [[$flag($bit) findITerm Q] getNet]
    attach $next_inst SCD [[$gatherers($bit) findITerm Q] getNet]
    lset chains $chain_index 3 [linsert $flops [expr {$position + 1}] [string map {\\ {}} [$gatherers($bit) getName]]]
    note "scan: chain $chain_index takes [$gatherers($bit) getName] after $flag_name (position [expr {$position + 1}]), before [$next_inst getName]"
}
set chain_out [open $out/7_scan_chains.txt w]
foreach chain $chains {
    lassign $chain index scan_in scan_out flops
    puts $chain_out "chain $index $scan_in $scan_out [llength $flops]"
    foreach flop $flops {
        puts $chain_out $flop
    }
}
close $chain_out

# PLACEMENT
# Each new cell goes to the free run of filler cells nearest the pins it
# connects, and only the fillers under it give way. Every other cell keeps
# its place; the fillers are placed again around the new cells at the end.
set runs {}
set fillers {}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend fillers [list $y $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
    }
}
set fillers [lsort -integer -index 0 [lsort -integer -index 1 $fillers]]
foreach filler $fillers {
    lassign $filler y x0 x1 inst
    if {[llength $runs] && [lindex $runs end 0] == $y && [lindex $runs end 2] == $x0} {
        lset runs end 2 $x1
        lset runs end 3 [concat [lindex $runs end 3] [list $inst]]
    } else {
        lappend runs [list $y $x0 $x1 [list $inst] [$inst getOrient]]
    }
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set removed_fillers {}
proc place_cell {inst {target {}}} {
    global runs site_width removed_fillers flag_centre
    set xs {}
    set ys {}
    if {[llength $target]} {
        lassign $target x y
        lappend xs $x
        lappend ys $y
    } else {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE" || [llength [$net getITerms]] > 40} continue
            lassign [centre $cell] x y
            lappend xs $x
            lappend ys $y
        }
    }
    }
    if {[llength $xs]} {
        set tx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set ty [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    } else {
        lassign $flag_centre tx ty
    }
    set width [[$inst getMaster] getWidth]
    set best ""
    set index 0
    foreach run $runs {
        lassign $run y x0 x1
        if {$x1 - $x0 >= $width} {
            set x [expr {min(max($tx - $width / 2, $x0), $x1 - $width)}]
            set x [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
            set distance [expr {abs($x + $width / 2 - $tx) + abs($y - $ty)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $index $x]
            }
        }
        incr index
    }
    if {$best eq ""} {
        utl::error FLW 315 "no free run of fillers takes [$inst getName]"
    }
    lassign $best distance index x
    lassign [lindex $runs $index] y x0 x1 inst_list orient
    set kept {}
    foreach filler $inst_list {
        lassign [$filler getLocation] fx
        set fx1 [expr {$fx + [[$filler getMaster] getWidth]}]
        if {$fx1 > $x && $fx < $x + $width} {
            lappend removed_fillers [$filler getName]
            odb::dbInst_destroy $filler
        } else {
            lappend kept $filler
        }
    }
    # The run splits in two around the cell
    set left [list $y $x0 $x {} $orient]
    set right [list $y [expr {$x + $width}] $x1 {} $orient]
    foreach filler $kept {
        lassign [$filler getLocation] fx
        if {$fx < $x} {
            lset left 3 [concat [lindex $left 3] [list $filler]]
        } else {
            lset right 3 [concat [lindex $right 3] [list $filler]]
        }
    }
    # A part keeps only the stretch that its fillers cover
    set runs [lreplace $runs $index $index]
    foreach part [list $left $right] {
        if {[llength [lindex $part 3]]} {
            set first [lindex $part 3 0]
            set last [lindex $part 3 end]
            lset part 1 [lindex [$first getLocation] 0]
            lset part 2 [expr {[lindex [$last getLocation] 0] + [[$last getMaster] getWidth]}]
            lappend runs $part
        }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return [list $x $y $distance]
}

# Taps first, each beside its register, then each flag's new cells beside
# the flag; then every other new cell at the centre of its pins, in the
# order made. The gates of the obeyed frame start
# placed together around the taps' centre made the route's first pass end
# with 4,587 violations, and placed each at its pins' centre with 2,039
# (runs/r26).
proc place_noted {inst {target {}}} {
    global dbu
    lassign [place_cell $inst $target] x y distance
    note [format "placed %s (%s) at (%.2f, %.2f) um, %.1f um from its %s" [$inst getName] \
        [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$distance / double($dbu)}] \
        [expr {[llength $target] ? "target" : "pins' centre"}]]
}
dict for {name item} $taps {
    place_noted [lindex $item 0] [centre $register($name)]
}
# Each flag's gathering flop and hold multiplexer stand beside the flag
# register and its clear gate beside the gathering flop, so that the
# release's next-state gate of the flag drives short wires: placed at the
# centre of their pins, flag 2's stood 150 and 210 um away, and the flag
# missed setup by 0.58 ns (runs/r26).
for {set bit 0} {$bit < 4} {incr bit} {
    place_noted $gatherers($bit) [centre $flag($bit)]
    place_noted $holds($bit) [centre $flag($bit)]
    place_noted $clears($bit) [centre $gatherers($bit)]
}
foreach inst $new_cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
        place_noted $inst
    }
}

# DRIVERS OF LONG WIRES
# A three- or four-input NOR pulls up through as many p-channel transistors
# in series: eco1_obeyed_7 (nor3_4) drove 325 um to the gate after it with
# a 1.27 ns slew at ss, over sign-off's limit of 1 ns (runs/r26), where the
# nor4_4 of the obeyed frame start, at 130 um, stayed within it. Such a gate
# with pins more than 150 um apart on its output net drives a buf_4 beside
# it, and the buffer drives the net.
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set drivers 0
foreach gate $cone_gates {
    if {![regexp {^sky130_fd_sc_hd__nor[34]_} [[$gate getMaster] getName]]} continue
    set far [[$gate findITerm Y] getNet]
    set span [net_span $far]
    if {$span <= 150 * $dbu} continue
    set driver [new_cell sky130_fd_sc_hd__buf_4 eco1_obeyed_drive_$drivers]
    set near [new_net eco1_obeyed_drive_net_$drivers]
    attach $gate Y $near
    attach $driver A $near
    attach $driver X $far
    incr drivers
    note [format "driver: %s (sky130_fd_sc_hd__buf_4) drives %s for %s, pins %.0f um apart" [$driver getName] \
        [$far getName] [$gate getName] [expr {$span / double($dbu)}]]
    place_noted $driver [centre $gate]
}
note "[llength $removed_fillers] fillers gave way: $removed_fillers"
global_connect
check_placement -verbose

# ROUTE
# Only the nets whose pins changed, and the new ones, lose their wires. The
# clock trunk and band nets are never among them, and they are held as
# special wiring through the route and the antenna repair (HELD CLOCK
# WIRES). The router starts from every other net's wires but may move
# neighbours to clear its violations, as in the release's own late rounds;
# holding every other net as special wiring left the router drawing the
# changed nets through them (runs/r25).
foreach net $new_nets {
    touch $net
}
foreach name [lsort [dict keys $touched]] {
    set wire [[dict get $touched $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
note "[dict size $touched] nets routed: [lsort [dict keys $touched]]"
global_route -end_incremental
set held [hold_clock_wires]
detailed_route -droute_end_iter 64 -output_drc $out/reports/eco1_drc.rpt -verbose 1
eco_require_clean_route $out/reports/eco1_drc.rpt

# ANTENNAS AND FILL
# Diodes need free sites, so a repair takes every filler out and locks
# every cell but the new ones; the fillers are placed again afterwards.
set antenna_report $out/reports/eco1_antennas.rpt
set left [check_antennas -report_file $antenna_report]
note "$left antenna nets over the ratio after the route"
if {$left > 0} {
    remove_fillers
    set locked [eco_lock_placed]
    foreach inst $new_cells {
        $inst setPlacementStatus PLACED
    }
    set left [eco_repair_antennas eco1 3 10]
    eco_unlock $locked
    eco_require_clean_route $out/reports/eco1_drc.rpt
    note "$left antenna nets over the ratio after the repair"
    if {$left > 0} {
        utl::error FLW 316 "the ECO's nets break the antenna ratio: see $antenna_report"
    }
}
release_clock_wires $held
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
note "[llength $new_cells] cells added: [lmap inst $new_cells {$inst getName}]"
close $record

write_db $out/eco1_route.odb
