Release 2.0: closure from its causes
====================================

Release 2.0 is a new layout of release 1.1's function (ECO 1 folded into the
RTL) for the production tape-out. This record covers the causes that release
1.0's layout showed, the changes to the flow that answer them, the spare
cells and the LEF check, and the runs made with the new flow so far. The
machine is r26's: 15 cores at 2.0 GHz, 48 GB.

Causes in release 1.0's layout
------------------------------

The databases of release 1.0's rebuild (r26) were read again: the global
route (``10_groute.odb``, with ``estimate_parasitics -global_routing`` and
the platform's RC) against the routed and filled layout (``12_fill.odb``
with the flow's extraction at ss and ff), high-rate mode at ss, sessions
opened as the ECO rounds open them.

========================================================  ========  =========  ============  =========
Session                                                   WNS (ns)  TNS (ns)   slew misses   endpoints
========================================================  ========  =========  ============  =========
``10_groute``, estimate on the global route               -0.263    -0.263     0             1
``12_fill``, extracted                                    -0.600    -102.26    327           390
``12_fill``, extracted, diode pins cut from their nets    -0.598    -100.36    25            385
========================================================  ========  =========  ============  =========

On the same 200 worst paths the slack fell by 0.74 ns on average from the
estimate to the extraction: 0.72 ns of data-path delay, 0.02 ns of clock and
0.007 ns of diode load. Net by net (46,462 signal nets), the extraction had
1.07 to 1.08 times the estimated capacitance on nets over 50 um, and 1.5 to
1.7 times the resistance from driver to sink. A least-squares fit against
the routed length gave 1.09 to 1.21 times the platform's capacitance per
micron and 1.85 to 1.90 times its resistance on met1 and met2, 1.41 on met3.
Most of the growth was driver delay: 80 to 200 um nets on met3 and met4
driven by x1 gates, with 40 to 50% more load than estimated.

- With met1 to met4 scaled by 1.08 in capacitance and 1.8 in resistance, the
  global route read -0.640 ns and TNS -110.0 ns against -0.600 and -102.3
  extracted, and the median gap on the worst 200 endpoints fell from 0.625
  to 0.115 ns. A repair margin of 0.3 ns on that estimate covers all 390
  extracted violators.
- The diodes (5,262 on 1,264 nets, up to 55 on one net) caused 302 of the 327
  slew misses but only 7 ps of setup. The antenna repair that put them in
  after the last timing repair also moved 315 mm of wire off met3 and met4.
- 299 of the worst 300 endpoints were paths from the input stage's registers
  at the west edge to a lane's window, in all eight lanes; the worst crossed
  about 1,800 um with six buffers, and wires were 56% of the delay.
- 100 ``buf_16`` repeaters of the global-route repair were legalized into
  the south outer channel, 60.7 mm of detour in all and up to 1.4 mm on one
  net, one of them on the worst path of lane 7.
- The global route's last overflow (65, r21) lay at the SRAMs' pin edges,
  where the router gives one track for each pin and a net that branches
  along the pin row overflows. The write mask register drives all 32 mask
  pins of the eight SRAMs from one net, and each SRAM's ``dout1`` drives its
  read data over about 700 um against a 30 fF limit.

Changes
-------

=================================================  ==================================================
Cause                                              Change
=================================================  ==================================================
Input registers fenced at the west edge            Each lane's input registers join its lane's
                                                   placement guide (``flow/floorplan.tcl``); the
                                                   floorplan check holds them in the lane's column
Estimates 0.34 ns optimistic                       Routed-layer RC scaled by 1.08 and 1.8
                                                   (``flow/setup.tcl``), placement estimates as before
No margin before the route                         Setup repaired to 0.3 ns at placement, after the
                                                   tree and on the global route (``flow/settings.tcl``)
Diodes put in after the last repair                Antenna repair on the global route before the two
                                                   repair passes (``flow/global_route.tcl``)
Repeaters legalized across the SRAMs               New cells over an SRAM are moved to the side of
                                                   their nets before legalization
                                                   (``flow/place_util.tcl``)
Nets branching along the SRAM pin rows             A buffer of its own at every connected pin on the
                                                   SRAMs' north and south edges, 584 in all, its short
                                                   net kept from repair (``flow/repair_place.tcl``)
Seven ECO rounds after the route                   At most two rounds, one script
                                                   (``flow/eco_round.tcl``); a round inside its
                                                   margins passes the layout through, and each round
                                                   records the nets it changed and the neighbours the
                                                   router moved (``flow/route_diff.py``)
=================================================  ==================================================

Spare cells
-----------

``flow/spare_cells.tcl`` puts 44 groups in after global placement: the rows
that can hold a group form three bands (the two outer channels and the
central region), each band is cut into the fewest equal tiles whose half
diagonal is at most 130 um, and each tile gets a group at its centre. A group
holds 20 cells (two ``sdfxtp_1``, two each of ``nand2_2``, ``nor2_2`` and
``inv_2``, ``mux2_1``, ``a21oi_1``, ``o21ai_1``, ``xor2_1``, ``buf_8``, four
``diode_2`` and three ``conb_1``), 880 cells and 6,661 um2 in all, 1.6% of
release 1.0's standard-cell area. Every input is tied, the flip-flops'
``CLK``, ``D``, ``SCD`` and ``SCE`` included.

On a stand-in (release 1.0's placement, the stages from global placement to
the tree repair run with the spare script), every spare kept its cell and
its ties through repair, scan stitching, the tree and its repair; no spare
went on a chain (6,088 flops on chains, as in release 1.0) or on the tree
(6,111 sinks, as in release 1.0); the tie repair added no tie cell on a spare
net. The largest distance from a cell of the function was 128.0 um to a
spare flip-flop and 122.0 um to a spare gate after the tree repair.

On a second stand-in (release 1.0's final layout with the groups put into
free sites), sign-off's ``structure``, ``equiv`` and ``crossings`` passed
with no entry for the spares, and its timing checks ``constrained``,
``clocks``, ``electrical``, ``sdc`` and ``slack`` passed. ``parasitics``
failed on the 132 tie nets, which that stand-in left unrouted; routed, the
remaining failures were four clock band nets that the stand-in's whole-block
route left open, not spare nets. The own scan-shift check passed on it
(16 chains, 6,088 flops) and the scan check of release 1.0 failed on the same
netlist (88 scan flops on no chain), as the spare prefix must be left out.

The spare-cell check (``make own-spare``) passed on that stand-in and was
seen to fail on its DEF with group ``spare_g21`` removed::

    SPARE FAIL 44 groups, 860 spare cells, 6510 um2 (1.51% of 429941 um2 of standard cells),
    farthest cell 241.0 um from a spare flop and 231.2 um from a spare gate (limit 150 um), 0 used, 3 faults

LEF check
---------

``make own-lef`` compares a built LEF with release 1.x's
(``views/release1/alnilam_cf.lef``). It passed on that file and on the LEF
of release 1.0's rebuild (473 pins, 519 shapes, all equal), failed on copies
with one pin's rectangle moved by 2 um, two pins swapped, the height changed
and a direction changed, and listed without failing a changed
``ANTENNAGATEAREA``.

Runs of the new flow
--------------------

Trial 1 ran the flow without the spare cells in a copy of the tree. Trial 2
ran main's flow of commit 51c39b1 with the global route split in two
sessions (3dada76 without the south row's new offset), in the project's
build folder, on to the detailed route. Trial 3 ran the flow of 3dada76,
the south row 5.3 um higher, to the global route, at 6 threads.

=====================================  ===============  ===============  ===============  ===============
Figure                                 Release 1.0      Trial 1          Trial 2          Trial 3
=====================================  ===============  ===============  ===============  ===============
Placed wire length (HPWL, 7_place)     1,755 mm         1,646 mm         1,650 mm
Setup at 7_place (ideal clocks)        +0.09 ns         +0.97 ns         +0.97 ns
Setup after the tree (9_repair)        +0.13 ns         +0.71 ns         +0.71 ns
clk_core mean arrival at ss            3.116 ns         3.097 ns         3.100 ns
First global route: overflow           65 (r21)         31               31               0
First global route: wire length        3,582 mm         3,302 mm         3,321 mm         3,332 mm
First global route: run time           22 min           9 min            7 min            8 min
Diodes on the global route             4,919            3,282 (stopped)  7,367            7,366
Setup at the end of the global route   -0.26 ns                          +0.42 ns         +0.35 ns
Global route stage, wall time          41 min                            17 min           see text
=====================================  ===============  ===============  ===============  ===============

Trial 1's and trial 2's first global routes ended with 31 gcell edges one
or two over, all on the south SRAM row's central edge (y 427.8 to 434.7 um).
That gcell row held 0.8 um of SRAM and 6.1 um of free keep-out: routes ran
along the keep-out and entered and left it over vertical edges on which the
router leaves one track for each pin (``mem_read_data`` nets of lanes 4 to 6
beside the short nets of the ``din0`` buffers, capacity 0 to 2). The north
row's central edge, 0.8 um above a grid line, puts 6.1 um of SRAM in its
gcell row and had no overflow. With the south row's edge 0.8 um below a grid
line (trial 3), the first global route had none. The row could not move
down by the 1.6 um that this needs: its outer channel's met4 straps then
stopped 0.9 um short of the met5 strap at 19 um and lost 23 vias to it
(PDN-0110), so it moved up by 5.3 um to the next such line.

The antenna repair in the global route's own session rerouted 10,195 nets
with the whole congestion schedule after its first iteration and had not
ended it after 25 minutes (trial 1); in a session of its own it took its
five iterations, both repair passes and their incremental routes in 5
minutes (trial 2). The first run of that repair stopped with ODB-0373, since
the short SRAM pin nets were dont_touch; they are now released around every
antenna repair.

The incremental route gives no usable congestion table: with ``-verbose`` it
printed demands of 30 times the capacity. Trial 3 therefore routed the
repaired design again whole: overflow 47 (met1 5, met2 5, met3 26, met4 11)
in 14 gcells, one over each, seven of them horizontal in the lanes and the
others at the SRAMs' far edges and corners. That whole route took other
paths than the incremental ones that the repair had timed, and setup fell
from +0.35 to -0.25 ns (27 slew misses), so a third repair pass follows it
(``flow/groute_repair.tcl``). On trial 3 that pass resized 167 cells and put
in 98 buffers for 87 endpoints, and the global route stage ended at +0.24 ns setup and
+0.06 ns hold in the flow's estimate, with the whole route's overflow of 47
standing: target (a), no overflow before the detailed route, is not met by
this flow yet.

Detailed route of trial 2
~~~~~~~~~~~~~~~~~~~~~~~~~

Trial 2's detailed route (14 threads, with trial 3 and CI running beside it
for part of the time) reached 0 violations in 22 passes and 1 h 47 min, from
62,007 after the first pass (release 1.0: 53,774, 17 passes, 1 h 40 min on
r26's machine). The antenna repair on its global route ended with no net
over the ratio, but the checker counted 68 nets over it on the detailed
route. The first repair round (223 diodes and a route, 40 minutes, 0
router violations) left 12 nets over the ratio, and the second round (84
diodes and a route) was running when this record was written. The stage
then takes over 2 h 45 min against its budget of 130 minutes, a third of it
in routes after the first. Since an ECO round routes the layout anyway, the
next change is to leave these antennas to the first ECO round's repair, one
route for both.

The routed layout before that round (``11_route_round.odb``), extracted by
``flow/extract.tcl`` at ss (maximum RC) and ff (minimum RC) and timed as the
ECO rounds time it, high-rate mode:

=====================================  ===============  ===============
Figure                                 Release 1.0      Trial 2
                                       (``12_fill``)
=====================================  ===============  ===============
Setup at ss                            -0.600 ns        +0.412 ns
Setup TNS at ss                        -102.26 ns       0
Hold at ff                             +0.059 ns        +0.083 ns
Pins over the 1.0 ns slew limit        327              23
Pins over 0.9 ns                       not read         300
=====================================  ===============  ===============

All 23 pins over the limit lie on one net, the input of the port buffer
``output8165``, which carries 22 antenna diodes (1.23 ns). The setup margin
is held from the global route (+0.42 ns in the flow's estimate) to the
extraction (+0.41 ns). Sign-off's own extraction and the other modes were
not run on this layout, and neither were the ECO rounds, which are to mend
that net (a stronger driver or a repeater).

An ECO round was run on release 1.0's ``12_fill`` with its extraction, as a
test of the script (4 threads, at low priority): it listed 62 nets over 90%
of the slew or capacitance limits, raised 55 drivers, split 7 nets, repaired
592 setup endpoints and stripped 1,072 nets for the route. It was stopped in
the router's fourth pass (7,623 violations), so its record was not written.

Not run yet
-----------

- The detailed route of the present flow (trial 3's floorplan and global
  route stage), and on any layout of release 2.0 the ECO rounds, the final
  stage, the views, the sign-off run and the own checks (insertion, skew,
  utilization, switch, scan shift, four-state reset, LEF, spare cells).
- The record part of an ECO round (``flow/route_diff.py`` on the round's
  DEFs): the script was seen to count a net whose wire was altered in a
  copy of a DEF and to fail on a DEF with no NETS section, but no round has
  written its record yet.
- A build from an empty folder, and its step times against
  ``runs/stage_budgets.txt``. Trial 2's detailed route alone, with its
  antenna rounds, already comes near the budget of 130 minutes.

Open against the targets: (a) the whole route of the repaired design still
has an overflow of 47; (b), (c), (d) and (e) are not measured on a complete
layout.
