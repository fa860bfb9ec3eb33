source [file dirname [info script]]/setup.tcl
source $root/flow/settings.tcl

set source_stage 14_eco
if {[info exists ::env(FLOW_FINAL_SOURCE)]} {
    set source_stage $::env(FLOW_FINAL_SOURCE)
}
read_design $source_stage
global_connect

# VERILOG NAMES
# A name that starts with a digit is no Verilog identifier, and
# write_verilog leaves it unescaped. Such instances and nets take the prefix
# "eco_" here, before any view is written.
set block [ord::get_db_block]
set renamed 0
foreach {kind objects} [list Inst [$block getInsts] Net [$block getNets]] {
    foreach object $objects {
        set name [$object getName]
        if {![regexp {^[0-9]} $name]} continue
        set new_name "eco_$name"
        if {[$block find$kind $new_name] ne "NULL"} {
            utl::error FLW 120 "$name cannot become $new_name, which exists"
        }
        $object rename $new_name
        incr renamed
    }
}
utl::info FLW 121 "$renamed instances and nets renamed to Verilog identifiers"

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
