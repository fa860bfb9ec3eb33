source [file dirname [info script]]/setup.tcl
source $root/flow/settings.tcl

# A run that was stopped resumes from its last round, if that round was
# routed from the same inputs.
set digest_file [open $build/stamps/detail_route]
set digest [string trim [read $digest_file]]
close $digest_file
set resume_digest ""
if {[file exists $build/11_route_round.odb] && [file exists $build/11_route_round.digest]} {
    set resume_file [open $build/11_route_round.digest]
    set resume_digest [string trim [read $resume_file]]
    close $resume_file
}
if {$resume_digest eq $digest} {
    read_design 11_route_round
    utl::info FLW 64 "resuming from the last saved round"
} else {
    file delete -force $build/11_route_round.odb $build/11_route_round.digest $build/reports/11_route_round_drc.rpt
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
    repair_antennas -iterations 5 -ratio_margin 30
    global_connect
    check_placement
    check_antennas -report_file $build/reports/11_antennas_groute.rpt
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
# Signals stay on met1 to met4, since met5 carries the supply straps. The
# router works in rounds of a few passes, and the layout is saved after each,
# so a stopped run keeps its last round. A round starts from the wires of the
# one before and reworks only where violations remain: a call on a routed
# database starts from its wires, and its first pass reported 15,934
# violations where the last pass before had left 15,813 (runs/r19). Each
# round's violation report is kept beside its database.
file mkdir $build/reports
set route_args [list -output_drc $build/reports/11_route_drc.rpt -verbose 1]
set passes_per_round 4
set max_rounds 16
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
for {set round 1} {$round <= $max_rounds} {incr round} {
    file delete -force $build/reports/11_route_drc.rpt
    detailed_route {*}$route_args -droute_end_iter $passes_per_round
    set router_violations [count_violations]
    utl::info FLW 62 "round $round: $router_violations router violations listed"
    write_db $build/11_route_round.odb
    file copy -force $build/reports/11_route_drc.rpt $build/reports/11_route_round_drc.rpt
    set resume_file [open $build/11_route_round.digest w]
    puts $resume_file $digest
    close $resume_file
    if {$router_violations == 0} break
}

# ANTENNAS
# Each repair inserts diodes beside the gates that still break the ratio, and
# the changed nets are routed again. That is worth its time on a clean route
# only, so a route with violations is checked and left as it is. Diode
# legalization can fail where the strips are full (DPL-0036), and the saved
# route then stands.
check_antennas -report_file $build/reports/11_antennas.rpt
if {![design_is_routed]} {
    utl::warn FLW 61 "unrouted nets remain after detailed routing"
}

write_db $build/11_route.odb

set round 0
while {$router_violations == 0 && [check_antennas] && $round < 2} {
    if {[catch {repair_antennas -ratio_margin 10} message]} {
        utl::warn FLW 65 "antenna repair stopped, the route before it is kept: $message"
        exit 0
    }
    detailed_route {*}$route_args
    set router_violations [count_violations]
    incr round
    check_antennas -report_file $build/reports/11_antennas.rpt
    write_db $build/11_route.odb
}
