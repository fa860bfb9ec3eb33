source [file dirname [info script]]/setup.tcl
source $root/flow/settings.tcl

read_design 6_global_place
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# DESIGN RULES
repair_design

# SETUP
# The worse of the two corners is repaired, which for setup is ss.
repair_timing -setup -repair_tns 100

# LEGALIZATION
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $build/7_place.odb
