source [file dirname [info script]]/setup.tcl
source $root/flow/settings.tcl

read_design 3_power_grid

# WELL TAPS
# Rows are already cut around the SRAM keep-outs, so no halo is given here.
tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1
global_connect

write_db $build/4_taps.odb
