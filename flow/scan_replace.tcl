source [file dirname [info script]]/setup.tcl

read_design 4_taps
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Every clk_core register takes its scan twin, which has the same pins plus
# SCD and SCE. The switch's own synchronizers run on clk_pll and clk_ref and
# keep their plain flops. SCE joins scan_en now; SCD is left open until the
# chains are stitched by location after placement.
set twins {
    dfxtp_1 sdfxtp_1  dfxtp_2 sdfxtp_2  dfxtp_4 sdfxtp_4
    dfxbp_1 sdfxbp_1  dfxbp_2 sdfxbp_2
    dfrtp_1 sdfrtp_1  dfrtp_2 sdfrtp_2  dfrtp_4 sdfrtp_4
    dfrbp_1 sdfrbp_1  dfrbp_2 sdfrbp_2
    dfstp_1 sdfstp_1  dfstp_2 sdfstp_2  dfstp_4 sdfstp_4
    edfxtp_1 sedfxtp_1
}
set scan_enable [[$block findBTerm scan_en] getNet]

# A master with more pins cannot be swapped in place, so each flop is made
# again under its own name, with its connections and its region group.
set registers {}
foreach cell [all_registers -clock clk_core -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock] && ![string match *lclkp* [[$inst getMaster] getName]]} {
        lappend registers $inst
    }
}
foreach inst $registers {
    set name [$inst getName]
    set kind [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
    if {![dict exists $twins $kind]} {
        utl::error FLW 30 "$name is a $kind, which has no scan twin"
    }
    set twin [$db findMaster sky130_fd_sc_hd__[dict get $twins $kind]]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $inst
    }
}
global_connect

set plain {}
foreach cell [all_registers -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {![string match sky130_fd_sc_hd__s* $master] && ![string match *lclkp* $master] && ![[$inst getMaster] isBlock]} {
        lappend plain [$inst getName]
    }
}
utl::info FLW 32 "[llength $registers] registers on clk_core now scan flops, [llength $plain] left plain: $plain"

write_db $build/5_scan.odb
