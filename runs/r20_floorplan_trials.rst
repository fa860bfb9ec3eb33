Unrotated SRAM rows: floorplan trials at global route
=====================================================

r18 showed that the rotated rows could not be routed: with the SRAMs turned
by 270 degrees the central region was 307 um high, every west-east wire and
most of each lane's logic had to share it, and global route overflowed by
14,742 with two thirds of it over the SRAMs. The SRAM's pins favour
unrotated rows, whose south edge in R0 holds nearly every pin, so each trial
here stands the north row in R0 and the south row in MX against their core
edges, with that edge facing a central region 428.5 um high. The outline is
unchanged (die 2062.64 x 1302.88 um).

Common to the trials: gaps of 34.77 um between SRAMs (15 um at the core
edges) and outer channels of 22.8 and 25.7 um behind the rows carry the
far-side nets, with no rows in the gaps; a routing obstruction on met1 to
met4 over each SRAM but a 1.5 um ring at its edges; lane regions beside each
SRAM that guide global placement only; lane pins within the central
region's height; the clock pins at the north centre. Every run used the
flow's timing-driven placement and layer adjustments (met1 0.5, met2 0.35,
met3 0.2, met4 0.15), on 7 threads for A and B and 8 for C.

=====  =========================================  ============================
Trial  Floorplan                                  Flow commit
=====  =========================================  ============================
A      outer channels routing only; output stage  32b63f0 with
       in a 240 um fence at the east end          ``outer_strip 0``
B      repeater strips beyond the keep-out in     32b63f0
       both outer channels; same output fence
C      B, with each lane's alignment queue and    2226770; second run
       output registers in its own guide region   c75ec63
=====  =========================================  ============================

A and B were placed before the edge blockages left the taps' sites free;
their global placement databases were legalized by a script that moved the
blockages as the flow now does (``flow/floorplan.tcl``), and make went on
from there.

Figures
-------

Setup is in the high-rate mode at ss with placement estimates, after
placement repair with ideal clocks and after the tree and its repair.
Overflow is the first global route's congestion table. Utilization is the
standard-cell area without taps over the rows less hard blockages, after
global placement; at the first synthesis (306,165 um2, 366,588 um2 with
every flop at its scan twin's area) it is 39.8% of C's 921,775 um2.

========================================  ==============  ==============  ==============
Figure                                    A               B               C
========================================  ==============  ==============  ==============
Global placement                          diverged,       converged       converged
                                          kept iter. 350
Placed setup WNS / TNS (ns)               +0.12 / 0       -0.26 / -1.44   +0.09 / 0     
Setup after tree and repair (ns)          -1.37 / -182.0  -0.19 / -0.20   -0.18 / -2.10
                                                                          (global route)
SRAM read data pins over 0.028 pF         248 of 256      0               0
clk_core insertion at ss, placed (ns)     4.226           3.583           3.476
Global route overflow                     15,554          not recorded    293
  met1 / met2 / met3 / met4               5,586 / 3,069   (stopped)       76 / 67 /
                                          / 5,652 /                       132 / 18
                                          1,247
Overflow by area                          81% at x 1700   \-              scattered, 1 or
                                          to 1900 um                      2 a gcell
Global route time                         over 20 min     over 20 min     4 min 28 s
Wire length, global route                 \-              \-              3.51 m (r18:
                                                                          4.02 m)
Nets with guides wholly over an SRAM      not measured    \-              0
Utilization after global placement        \-              39.5% of        39.4% of
                                                          918,858 um2     921,775 um2
========================================  ==============  ==============  ==============

C's route report (``scripts/route_report.tcl`` on ``10_groute.odb``)::

    OVERFLOW first route by layer: met1 76, met2 67, met3 132, met4 18, Total 293
    OVER_SRAM 0 nets with guides wholly over an SRAM
    CROSSING column 0 (x 20 to 500 um): 6 nets across, 1187 tracks on met1 and met3 (1%)
    CROSSING column 1 (x 534 to 1014 um): 66 nets across, 1187 tracks on met1 and met3 (6%)
    CROSSING column 2 (x 1049 to 1529 um): 62 nets across, 1187 tracks on met1 and met3 (5%)
    CROSSING column 3 (x 1563 to 2043 um): 57 nets across, 1187 tracks on met1 and met3 (5%)
    GAPS 772 nets join the central region to pins beyond the SRAM rows
    FAIL 10_congestion_repair.rpt: the route ended with congestion (GRT-0115) but wrote no report

The crossing counts take every net with pins on both sides of an SRAM
column; the capacity is the central region's horizontal tracks less the
adjustments. In r18 the same count was 122 to 167 nets against 812 tracks.

C, second run
-------------

With the tree's branch level removed (``flow/clock_tree.tcl``, seven stages)
and 50 congestion iterations in place of 10, C was routed again from the
tree on. The router disabled the non-default rule of one band net
(``GRT-0273``) and ran its extra iterations twice (23 min 44 s)::

    OVERFLOW first route by layer: met1 1, met2 18, met3 27, met4 19, Total 65
    OVER_SRAM 6 nets with guides wholly over an SRAM net7625 net8482 net8696 net8697 net9033
    FAIL 10_congestion_repair.rpt: the route ended with congestion (GRT-0115) but wrote no report

Of the 32 gcells that the first route left over capacity, 23 lie in the row
of gcells on the south SRAM row's pin edge (y 427.8 um), each over by one on
the vertical layers, and 9 in lanes 1, 5 and 6, each over by one on the
horizontal layers. The six nets over an SRAM come from the incremental route
after repair. Repair at global route took setup from -1.208 to -0.003 ns
(428 endpoints), but the incremental route that follows it moved the
repaired nets, and the stage's report then reads -0.41 ns (TNS -5.24 ns),
hold +0.06 ns and 28 slew or capacitance misses, two of them on read data
pins (0.09 pF). The tree reads 3.254 ns and 0.349 ns of skew at ss with
placement estimates, and 0.158 ns of clock-pin slew at tt, at an SRAM clk1
leaf, against 150 ps.

The global route stage now repairs once more after its incremental route,
and routes the changed nets again. On the same first route that gave setup
-0.26 ns at one endpoint (TNS -0.26 ns), hold +0.06 ns, no slew miss and
three read data pins over their capacitance limit (0.04 to 0.08 pF, lanes 0
and 3)::

    g_lane[0].u_lane.u_window.aged[239]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)   14.01   14.27   -0.26
    g_lane[0].u_lane.u_state.u_sram.u_macro/dout1[14]    0.03    0.08   -0.05 (VIOLATED)

By the readiness rule (no overflow, no net over an SRAM, setup within
0.2 ns) C is still not ready for detailed routing: 65 gcells over by one
and six nets over an SRAM. A detailed route started on the earlier
database was stopped at once, before its first pass.

What decided
------------

A without strips leaves no row within 400 um of the far-side pins. Repair
could only buffer the read data in the central region, and 248 of the 256
dout1 pins carried 0.09 pF against the SRAM view's 0.028 pF limit::

    g_lane[3].u_lane.u_state.u_sram.u_macro/dout1[30]    0.03    0.09   -0.06 (VIOLATED)

A's global placement also diverged (GPL-0324, reverting to iteration 350 at
an overflow of 0.199), so its overflow, four fifths of it in and beside the
output fence, rests on a placement that was never spread. B's strips cure
the read data pins. B's global route was stopped in its extra iterations
after 20 minutes, before it wrote its table, when the output stage was
moved into the lanes; C's route took 4 minutes 28 seconds. We chose C.

Problems met on the way
-----------------------

- With the threshold unit in a fenced band the cells outside every fence
  had only 12 um strips, and global placement diverged (GPL-0305) on both
  A and B. The threshold unit is now unfenced in the band between the lane
  rows.
- ``check_placement`` stopped with ``vector::_M_range_check`` after
  legalization. It indexes rows by their height and fails where a height
  has no row, as beside the SRAM rows. The pieces of row between the west
  core edge and the first SRAMs now stay at every height under a hard
  blockage, with a tap each (on an unblocked first site, since the check
  counts a cell on a blocked site as out of its row) and a met4 strap pair.
- The gap cuts first reached the core edges and split the outer channel
  rows at the centre gap, so the clock switch was placed at the top of the
  central region, 440 um below its pins. In A and B the clk_pll pin reached
  the switch gate at 1.04 ns at ss, against 0.43 ns with the switch rows
  under the pins in C. The cuts now take in only the rows that straddle a
  keep-out's edge.

The floorplan check was seen to fail on a database with one SRAM turned, a
hard blockage removed and a lane guide left in place (keep-outs, SRAM
orientation, channels, regions and pins items fail), and passes on C.

Not run: detailed routing of A or B.
