Layout of the mended RTL: read data relayed at the gaps
=======================================================

The RTL now mends two faults of releases 1.0 and 1.1: a source switch that
frame starts at the minimum gap could starve, and ``clk_rst_n`` leaving the
last group on ``hist_*`` and the old flags on ``stat_error`` while clk_core
stood still. This record covers the function checks of that RTL and the
start of its layout with main's flow, built from an empty folder on r26's
machine (15 cores at 2.0 GHz, 48 GB).

Function checks
---------------

On commit 33bd82c, ``signoff run --only lock,design,bench,coverage,mutants
-j 4``: the locked bench passes 17 of 17, coverage is 100% of 264 lines and
121 branches, and 90.0% of mutants are caught overall (27 of 30) and 90.0%
in control (18 of 20). The survivors are the four kinds listed in the
verification notes, the multiplier bit among them this time.

The own simulations, each run on the RTL before the mend and after it:

=============================  ==========================================  =====================
Check                          Before                                      After
=============================  ==========================================  =====================
four-state reset, from the     ``hist_valid``, ``stat_error`` unknown      pass, 3 scenarios
release                        from 201 to 288 ns, 3 of 3 scenarios fail
switch at the minimum gap,     ``clk_sel_ack`` never changes in six        ``clk_sel_ack`` at
change in the sweep            frames, both directions                     c+2103, start at
                                                                           c+2104
switch at the minimum gap,     block stays on clk_ref                      ``clk_sel_ack`` 265
power-up with ``clk_sel`` 1                                                cycles after release
``clk_rst_n`` of 100 ns in a   group and flags on the pins at 8 clk_ref    0 edges
group's output cycle           edges (44 with 1 us)
=============================  ==========================================  =====================

A change of ``clk_sel`` on the pins in cycle c+2094 or c+2095 of a sweep
passes the synchronizer only in the gap and still loses to a frame start
in the first gap cycle. It is carried out after the next frame, by the
interface note's rule 1, and the note gives c+2093 as the last cycle that
is seen in time.

Read data across the SRAMs
--------------------------

The first global route of the mended RTL (8 threads) ran its 50 extra
iterations twice, dropping the clock trunks' non-default rules in between,
and ended after 26 minutes with an overflow of 2,529 (met2 2,287):

=================================  =========
Region                             Overflow
=================================  =========
over the SRAMs, vertical           2,281
central region, horizontal         186
central region, vertical           11
SRAM gaps                          7
outer channels                     3
=================================  =========

Each overflowed edge over an SRAM had capacity 0 and usage 1. They belong to
56 ``mem_read_data`` nets, the read data of the middle bits of each SRAM
(bits 11 to 20 mostly), routed straight across the macro from the buffer at
its far-edge pin (``dout1``) to the multiplexer below. The SRAM's
obstructions cover met1 to met4, and the gaps, which carry the other read
data around the macros, had no overflow. Global placement sees each such
pin straight above its loads, so these nets' search for a route held no gap.

Each far-edge read data net now gets a second ``buf_4`` at the mouth of the
nearest gap, in the outer channel (``flow/repair_place.tcl``), so that its
route runs along the channel and down the gap by construction: 248 relays,
setup after placement +0.84 ns (+0.89 ns without them). A global route of
that placement with three extra iterations read an overflow of 605, of which
49 over the SRAMs and 439 horizontal in the central region, mostly at
x 700 to 800 um over the full height of the region.

The horizontal overflow lay in two bands over the full height of the
central region, x 680 to 840 um and 1,120 to 1,360 um, in the lanes of the
two middle SRAM columns, where the west-east traffic (input pins to lanes 2,
3, 6 and 7, the outputs of the western lanes to the east edge) passes the
lanes' own wiring. Three trials from global placement, each to a first
global route of 15 extra iterations a round, were stopped with the overflow
standing:

=====================================  ==================  =================================
Trial (with the relays)                Setup at placement  First global route
=====================================  ==================  =================================
6 threads in place of 8                +0.84 ns            overflow after 72 iterations
routability-driven global placement    +0.09 ns            overflow after 21 iterations
placement density 0.55 for 0.60        +0.06 ns            overflow, route not finished
=====================================  ==================  =================================

On the 8-thread placement with the relays, a global route with the
horizontal layers' capacity adjustments lowered from 0.5 to 0.4 on met1 and
from 0.2 to 0.1 on met3 ended after 27 extra iterations with no overflow
(met1 52.2%, met2 52.2%, met3 53.1%, met4 24.4% of the adjusted capacity
used). The flow now uses those adjustments in every global route session
(``flow/groute_util.tcl``), and the build continued from the global route:

=============================================  ==========================
Global route stage (8 threads)                 Mended RTL, relays
=============================================  ==========================
First global route                             0 overflow, 478 s
Antenna repair, five iterations                8,591 diodes, 55 jumpers
Whole route after two repair passes            overflow 13
Setup after the third repair pass (estimate)   -0.235 ns, one endpoint
Hold                                           no violation
Stage time                                     767 s
=============================================  ==========================

The whole route's 13 gcell edges, one or two over, lie at the middle of the
north outer channel beside the clock switch (x 980 to 1,090 um) and in the
gap west of lane 1's SRAM (x 510 um). The one setup endpoint is
``u_threshold_unit.background_q[5]``. The antenna check on the global route
still lists 347 nets over the ratio, which the detailed route stage repairs
again before it routes.

Detailed route
--------------

The detailed route stage repaired the global route's antennas again (2,557
diodes in five iterations, 0 nets over the ratio on the global route), then
routed in one call (14 threads): 58,336 violations after the first pass,
0 after the 22nd, 5,545 s for the stage (budget 130 minutes). The detailed
route's own antenna check listed 65 nets over the ratio, which the stage now
leaves to the first ECO round. Fill took 7 s and each extraction 25 s.

The first ECO round's session, with the flow's extraction of the filled
layout (high-rate mode, ss and ff), read before its edits:

=====================================  ==========================
Figure                                 ``12_fill``, extracted
=====================================  ==========================
Setup at ss                            -0.207 ns
Hold at ff                             +0.045 ns
Nets over 90% of slew or capacitance   14
Nets over the antenna ratio            65
=====================================  ==========================

It raised 7 drivers, split 7 nets by a repeater, repaired setup and hold to
its margins and stripped 227 nets for the route (8 threads). The router's
first pass on that layout listed 16,592 violations, since a call on a routed
database starts its pass schedule again and rips up widely, so the round
takes far more than its budget of 30 minutes; it was still routing when this
record was written.

Not run yet
-----------

The rest of the first ECO round, the second round, the views, the sign-off run and the own
checks on a layout of this RTL.
