SRAM supply straps
==================

Rotated, each SRAM has four met4 supply bars running west to east, two along
each of its north and south edges (vssd1 outermost, vccd1 inside, 1.74 um
wide and 1.66 um apart). Each bar needs its own met5 strap with via4 over its
length. We add these straps to the core grid across the whole core, so that
they also land on the met4 straps in the channels, and choose the offset of
the regular met5 straps (54.4 um pitch per net) to stay at least 3.70 um clear
of every bar.

The first grid placed the bar straps half a strap off the bars, because
``add_pdn_stripe -offset`` gives the strap's centre line, and no via fitted: ::

    [WARNING PDN-0110] No via inserted between met4 and met5 at (117.2800, 743.6800) - (512.0600, 744.5500) on VSS
    [WARNING PSM-0039] Unconnected instance g_lane\[4\].u_lane.u_state.u_sram.u_macro/vccd1 at location (314.670um, 271.510um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

With centred offsets every SRAM connected, but a count of the met5 straps
showed that pdngen had made only one strap of each pair of bars, without a
message. It still did so with the straps 1.94 um apart, and made all four
VDD straps once the VSS ones were left out, so it refuses two opposite straps
this close together although the kit's met5 spacing is 1.6 um. The second
strap of each pair is now drawn by ``flow/power_grid.tcl`` itself, exactly
over its bar, with a via4 column at every met4 strap of its net that it
crosses and along the bar at 3.2 um.

.. list-table::
   :header-rows: 1

   * - Grid
     - met5 straps on bars
     - via4 on the drawn bars
     - check_power_grid
   * - offsets at the strap edge
     - 8, all off their bars
     - none
     - VDD failed
   * - centred offsets
     - 4 of 8
     - one array on each of the 4
     - passed
   * - missing 4 drawn by the script
     - 8 of 8
     - 121 to 123 on each
     - passed

Not checked yet: DRC of the drawn straps and vias, and static IR drop, which
signoff measures on the routed layout.
