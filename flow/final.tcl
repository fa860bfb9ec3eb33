source [file dirname [info script]]/setup.tcl
source $root/flow/settings.tcl

set source_stage 18_eco
if {[info exists ::env(FLOW_FINAL_SOURCE)]} {
    set source_stage $::env(FLOW_FINAL_SOURCE)
}
read_design $source_stage
global_connect

# FINAL VIEWS
# The database and the DEF are written before any extraction, since
# extract_parasitics drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def

# Fill, tap and other cells without signal pins stay out of the netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} continue
        set signal_pins [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] eq "SIGNAL" ? 1 : [continue]}}]
        if {![llength $signal_pins]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build/6_final.v
