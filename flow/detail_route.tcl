source [file dirname [info script]]/setup.tcl
source $root/flow/settings.tcl
source $root/flow/place_util.tcl

# A route saved by an earlier call on the same global route is a starting
# point: the router reads its wires and reworks where violations remain.
# The key is the content of the global route's database.
set digest [lindex [exec sha256sum $build/10_groute.odb] 0]
set resume_digest ""
if {[file exists $build/11_route_round.odb] && [file exists $build/11_route_round.digest]} {
    set resume_file [open $build/11_route_round.digest]
    set resume_digest [string trim [read $resume_file]]
    close $resume_file
}
if {$resume_digest eq $digest} {
    read_design 11_route_round
    utl::info FLW 64 "continuing from the route saved on the same global route"
} else {
    file delete -force $build/11_route_round.odb $build/11_route_round.digest
    read_design 10_groute
    if {![grt::have_routes]} {
        utl::error FLW 60 "10_groute.odb holds no global routes"
    }
    # ANTENNAS ON THE GLOBAL ROUTE
    # Diodes placed now are routed with everything else, where each repair
    # after the detailed route costs another routing call. The global route
    # listed 910 nets over the ratio on the unrotated rows.
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    hold_sram_pin_nets 0
    repair_antennas -iterations 5 -ratio_margin 30
    hold_sram_pin_nets 1
    global_connect
    check_placement
    check_antennas -report_file $build/reports/11_antennas_groute.rpt
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
# Signals stay on met1 to met4, since met5 carries the supply straps. The
# router runs in one call through its whole pass schedule. A call on a
# routed database starts from its wires but starts its schedule again, and
# its first passes rip up widely: in rounds of five passes the second round
# went from 5,534 violations to 11,068 at its first pass and ended at 7,658
# (runs/r21). The violation report is written after every pass, so a run
# that is stopped keeps the last one.
file mkdir $build/reports
set route_args [list -output_drc $build/reports/11_route_drc.rpt -drc_report_iter_step 1 -verbose 1]
proc count_violations {} {
    global build
    set route_report [open $build/reports/11_route_drc.rpt]
    set count [regexp -all -line {^violation type} [read $route_report]]
    close $route_report
    if {$count == 0 && [file size $build/reports/11_route_drc.rpt] > 0} {
        utl::warn FLW 63 "11_route_drc.rpt is not empty but lists no violation in a form this script reads"
        set count -1
    }
    return $count
}
file delete -force $build/reports/11_route_drc.rpt
detailed_route {*}$route_args -droute_end_iter 64
set router_violations [count_violations]
utl::info FLW 62 "$router_violations router violations listed"
write_db $build/11_route_round.odb
set resume_file [open $build/11_route_round.digest w]
puts $resume_file $digest
close $resume_file

# ANTENNAS
# Nets still over the ratio after the route are listed here and mended by
# the first ECO round, whose repair and route of its own edits come in the
# same routing calls: each repair here cost a whole routing call of its own
# (about 40 minutes for 223 diodes in runs/r27).
set antenna_nets [check_antennas -report_file $build/reports/11_antennas.rpt]
utl::info FLW 66 "$antenna_nets nets over the antenna ratio, left to the first ECO round"
if {![design_is_routed]} {
    utl::warn FLW 61 "unrouted nets remain after detailed routing"
}

write_db $build/11_route.odb
