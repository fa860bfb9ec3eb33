source [file dirname [info script]]/setup.tcl
source $root/flow/settings.tcl

# One mode at the slow corner, as named by SIGNOFF_MODE and SIGNOFF_CORNER.
set stage $::env(FLOW_STAGE)
set mode $::env(SIGNOFF_MODE)
read_design $stage
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(FLOW_PROPAGATED)]} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

file mkdir $build/reports
set report $build/reports/${stage}_$mode.rpt
utl::redirectFileBegin $report
puts "mode $mode, corner ss, stage $stage"
report_worst_slack -max
report_tns
puts "\nWORST ENDPOINTS"
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end
puts "\nWORST PATHS"
report_checks -path_delay max -corner ss -group_path_count 3 -sort_by_slack -fields {fanout cap slew} -digits 3
utl::redirectFileEnd

puts [format "TIMING %s %s wns %.3f tns %.3f" $stage $mode [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
