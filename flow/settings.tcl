# FLOORPLAN
# Core outline, fixed at RTL freeze. flow/size_core.tcl gave the first
# estimate. The height now gives the lanes room beside their SRAMs and the
# width the channels that the SRAM pins need, at about 45% of the placeable
# area at the first synthesis.
set core_width 2053.44
set core_height 1292.00
set die_margin_x 4.6
set die_margin_y 5.44

set sram_keepout 10.0
set column_channel 80.2            ;# SRAM edge to SRAM edge
set outer_channel_min 10.0         ;# core edge to the outer SRAM edge, routing only
set channel_row_depth 100.0        ;# column channel rows kept next to the central region
set channel_spine 20.0             ;# routing-only strip down the middle of each column channel
set repeater_strip 10.0            ;# rows kept along each SRAM edge beyond that depth, for repeaters
set switch_rows 40.0               ;# centre channel rows kept under the north edge
set band_height 50.0
set short_channel 14.0             ;# narrower rows get no taps, so they are blocked
set mouth_depth 20.0               ;# soft blockage at each end of a column channel
set strip_width(west) 40.0
set strip_width(east) 90.0

# Top edges of the SRAMs sit 0.8 um above a multiple of 6.9 um. The router
# is known to reach pins along such an edge, and to overflow at 2.5 and 3.6 um.
set sram_edge_pitch 6.9
set sram_edge_offset 0.8

# Orientation per row: port 1 faces the central band, port 0 data faces west.
set sram_orient(north) R270
set sram_orient(south) MXR90

set target_utilization 0.45
set utilization_band {0.40 0.55}

# ROUTING
set signal_layers met1-met4
set clock_layers met3-met4
set supply_layers {met1 met4 met5}

# POWER GRID
set rail_width 0.48
set strap_width(met4) 1.6
set strap_pitch(met4) 27.6
set strap_width(met5) 1.6
set strap_pitch(met5) 54.4

# PLACEMENT
set place_density 0.60
set tap_distance 14
