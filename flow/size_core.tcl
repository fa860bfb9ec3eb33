source [file dirname [info script]]/setup.tcl
source $root/flow/settings.tcl

# A first estimate of the core for the target utilization, counting every
# flop at the area of its scan twin and all but the SRAMs and their
# keep-outs as placeable. The routing-only channels of the floorplan come on
# top of it.
read_design netlist
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set cell_area 0.0
set sram_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set sram_master $master
        incr sram_count
        continue
    }
    if {[regexp {^sky130_fd_sc_hd__(e?df\w+)$} [$master getName] -> kind]} {
        set twin [$db findMaster sky130_fd_sc_hd__s$kind]
        if {$twin ne "NULL" && ![string match u_clock_switch.* [$inst getName]]} {
            set master $twin
        }
    }
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

# Placeable area = W * H less each SRAM with its keep-out ring, with W = 1.6 H.
set blocked [expr {$sram_count * ([$sram_master getWidth] / double($dbu) + 2 * $sram_keepout) \
    * ([$sram_master getHeight] / double($dbu) + 2 * $sram_keepout)}]
set placeable [expr {$cell_area / $target_utilization}]
set height [expr {sqrt(($placeable + $blocked) / 1.6)}]
set rows [expr {round($height / 2.72)}]
set sites [expr {round(1.6 * $rows * 2.72 / 0.46)}]
utl::info FLW 40 [format "cells %.0f um2 with scan flops, SRAMs and keep-outs %.0f um2" $cell_area $blocked]
utl::info FLW 41 [format "core %.2f x %.2f um (%d sites, %d rows) for %.0f%% of %.0f um2" \
    [expr {$sites * 0.46}] [expr {$rows * 2.72}] $sites $rows [expr {100 * $target_utilization}] $placeable]
