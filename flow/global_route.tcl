source [file dirname [info script]]/setup.tcl
source $root/flow/settings.tcl

source $root/flow/groute_util.tcl
open_groute_session 9_repair

# GLOBAL ROUTE
# The unrotated rows' first route ended its ten extra iterations at an
# overflow of 293, spread one or two a gcell over 250 gcells (runs/r20), so
# the router gets more of them.
file mkdir $build/reports
file delete -force {*}[glob -nocomplain $build/reports/10_congestion*.rpt]
pin_access
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $build/reports/10_congestion.rpt -verbose

write_db $build/10_groute_first.odb
