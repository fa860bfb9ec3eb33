source [file dirname [info script]]/setup.tcl
source $root/flow/settings.tcl

read_design 10_groute
set_routing_layers -signal $signal_layers -clock $clock_layers
if {![grt::have_routes]} {
    utl::error FLW 60 "10_groute.odb holds no global routes"
}

# DETAILED ROUTE
# Signals stay on met1 to met4, since met5 carries the supply straps.
file mkdir $build/reports
file delete -force $build/reports/11_route_drc.rpt
set route_args [list -output_drc $build/reports/11_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Each repair inserts diodes beside the gates that still break the ratio, and
# the changed nets are routed again. That is worth its time on a clean route
# only, so a route with violations is checked and left as it is.
set route_report [open $build/reports/11_route_drc.rpt]
set router_violations [regexp -all -line {^violation type} [read $route_report]]
close $route_report
if {$router_violations == 0 && [file size $build/reports/11_route_drc.rpt] > 0} {
    utl::warn FLW 63 "11_route_drc.rpt is not empty but lists no violation in a form this script reads"
    set router_violations -1
}
utl::info FLW 62 "$router_violations router violations"

# The route is saved before the diodes go in. Their legalization can fail
# where the strips are full (DPL-0036), and the route before it then stands.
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
    incr round
    check_antennas -report_file $build/reports/11_antennas.rpt
    write_db $build/11_route.odb
}
