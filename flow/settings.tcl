# FLOORPLAN
# Core outline, fixed at RTL freeze. flow/size_core.tcl gave the first
# estimate. Two rows of four unrotated SRAMs lie against the north and south
# core edges, and the logic fills the central region between them.
set core_width 2053.44
set core_height 1292.00
set die_margin_x 4.6
set die_margin_y 5.44

set sram_keepout 10.0
set edge_gap 15.0                  ;# core edge to the side of the end SRAMs, routing only
set outer_channel_min(north) 20.0  ;# core edge to the SRAMs' far side
# In the south the met4 straps of the outer channel must reach past the met5
# strap at 19 um before the keep-out cuts them; at 24 um they stopped 0.9 um
# short and lost 23 vias to it (runs/r27).
set outer_channel_min(south) 25.0
set switch_width 120.0             ;# outer channel rows kept at the north centre for the clock switch
set lane_height 170.0              ;# lane regions against each SRAM row's keep-out
set band_min 60.0                  ;# between the lane rows, for the threshold unit and shared logic
set lane_margin 3.0                ;# between neighbouring lane regions
set short_channel 14.0             ;# narrower rows get no taps, so they are blocked
set strip_width(west) 40.0         ;# input control and port buffers, west end of the central region
set sram_obstruction_inset 1.5     ;# routing obstruction over each SRAM, clear of its edge pins

# Edges of the SRAMs that face the central region lie 0.8 um from a multiple
# of 6.9 um, on the SRAM's side: above it in the north row, below it in the
# south row. The router is known to reach pins along such an edge, and to
# overflow at 2.5 and 3.6 um.
set sram_edge_pitch 6.9
set sram_edge_offset 0.8

# Orientation per row: the south edge (port 0, port 1 address) faces the
# central region, the north edge (dout1, clk1, csb1, addr1[0]) the outer channel.
set sram_orient(north) R0
set sram_orient(south) MX

# The outline was sized for 45% at the first synthesis (44.6% of 821,927 um2
# with the rotated rows). Unrotated rows leave more placeable area in the
# frozen outline, so the placed figure is lower; the band bounds it.
set target_utilization 0.45
set utilization_band {0.35 0.55}

# ROUTING
set signal_layers met1-met4
set clock_layers met3-met4
set supply_layers {met1 met4 met5}

# POWER GRID
set rail_width 0.48
set strap_width(met4) 1.6
set strap_pitch(met4) 27.6
set edge_strap_width 1.2
set edge_strap_spacing 0.9
set edge_strap_offset 1.0
set strap_width(met5) 1.6
set strap_pitch(met5) 54.4

# PLACEMENT
set place_density 0.60
set tap_distance 14

# SPARE CELLS
# Groups for metal-only changes, added after global placement. Every point
# of the open rows lies within spare_radius of a group's centre, which
# leaves 20 um of the 150 um reach for the group's own extent and for
# legalization.
set spare_prefix spare_
set spare_radius 130.0
set spare_rows 3                   ;# rows that one group spans
set spare_tie_loads 12             ;# inputs held by one conb_1
set spare_content {
    sdfxtp_1 2
    nand2_2 2
    nor2_2 2
    inv_2 2
    mux2_1 1
    a21oi_1 1
    o21ai_1 1
    xor2_1 1
    buf_8 1
    diode_2 4
}

# TIMING REPAIR
# Setup is repaired to a margin at every stage before the route. The route
# and its extraction took 0.34 ns of the global route's reading in release
# 1.0 (-0.26 to -0.60 ns, runs/r21), and sign-off's goal is +0.1 ns. Hold
# margins cover the change from estimates to extracted wires.
set setup_margin(place) 0.3
set setup_margin(tree) 0.3
set setup_margin(groute) 0.3
set hold_margin(tree) 0.08
set hold_margin(groute) 0.05

# ECO ROUNDS
# A round reads the layout extracted, and leaves it unchanged when setup,
# hold, slew and capacitance lie inside these margins.
set eco_setup_margin 0.15          ;# sign-off's goal of +0.1 ns and the difference of the two extractions
set eco_hold_margin 0.03
set eco_slew_share 0.9             ;# of the SDC's slew limit
