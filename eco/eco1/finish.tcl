source [file dirname [info script]]/../../flow/setup.tcl
source $root/flow/settings.tcl

# ECO 1: ROUTED DATABASE
# The placed ECO with the routes of the changed nets, read from the spliced
# DEF; the gaps beside the new cells are filled again.
set out $::env(ECO_OUT)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_views/$sram.lef
read_def $out/eco1_routed.def
source $platform/setRC.tcl

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
set left [check_antennas -report_file $out/reports/eco1_antennas_final.rpt]
if {$left > 0} {
    utl::error FLW 330 "$left nets break the antenna ratio in the routed ECO"
}
if {![design_is_routed]} {
    utl::error FLW 331 "nets are left unrouted"
}
write_db $out/eco1_route.odb
