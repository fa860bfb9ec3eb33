Layout of the mended RTL: read data relayed at the gaps
=======================================================

The RTL now mends two faults of releases 1.0 and 1.1: a source switch that
frame starts at the minimum gap could starve, and ``clk_rst_n`` leaving the
last group on ``hist_*`` and the old flags on ``stat_error`` while clk_core
stood still. This record covers the function checks of that RTL and its
layout with main's flow, to the sign-off run and the own checks, built from an empty folder on r26's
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

First ECO round
---------------

The round as it stood (8 threads) raised 7 drivers and split 7 nets by a
repeater for the slew and capacitance misses, and its ``repair_timing``
resized 7 cells and swapped the pins of one, which moved the worst slack in
its own reading from -0.207 ns to -0.205 ns (``RSZ-0062``, ``EST-0027``: the
resizer weighed its moves on wire-load estimates). Its legalization, with
every cell free, moved neighbours of the resized cells (1,800 um in all),
and the round stripped 227 nets. The router's first pass on that layout
listed 16,592 violations, the third 5,080 at 70%, about ten minutes a pass;
the session ended there.

The two paths behind the setup miss, read on the extraction of
``12_fill`` at ss:

- ``u_threshold_unit.background_q[5]``, -0.207 ns: lane 1's read data
  (``dout1[22]``, launched on the falling edge) through its SRAM buffer, its
  relay and two ``buf_16`` wire repeaters across the die (1.76 ns from the
  SRAM pin to the first gate), then an ``o2111ai_4`` driving 0.068 pF at a
  slew of 0.70 ns (0.671 ns, and 0.493 ns in the ``a21oi_2`` after it).
- lane 6's ``aged[248]`` to ``aged[251]``, -0.08 to -0.03 ns: the window's
  enable through a chain of four ``buf_2``, ``clkbuf_4`` and ``buf_4``
  each driving 13 to 21 loads at slews of 0.46 to 0.85 ns (0.83 to 0.91 ns
  each).

The round now mends such paths itself, with the extracted timing
(``eco_mend_paths`` in ``flow/eco_util.tcl``): on the worst path to each
endpoint under the round's margin of 0.15 ns, a cell whose output slew is
over 0.4 ns gets twice its drive, or the strongest of its family, and a
logic cell already at its strongest gets a ``buf_8`` beside it. Rounds of
this repeat on the new timing, since a resized cell keeps its net's
extracted wires. The legalization now moves only new and resized cells,
with every other cell locked, and diodes go in before the route at each pin
that the antenna check of the routed wires lists, besides the resizer's
repair on the global route's estimate. The rounds route on 14 threads, as
the detailed route does.

Two trials were stopped:

=======================================  =====================================================
Trial                                    Result
=======================================  =====================================================
repeaters beside buffers at their        each round split the same nets again; the mend's
strongest too, and split again in each   reading went from -0.207 ns to -0.473 ns after one
round                                    round and to -1.261 ns after four; stopped in the
                                         route
diodes after the route from the          the route of the edits ended with 0 violations and
resizer's repair alone                   two nets over the ratio, which two repairs of the
                                         global route's estimate left (met3 side area 2,651
                                         and 560 times the gate's, against 400, no diode on
                                         either); stopped
=======================================  =====================================================

The round as built (``13_eco``, 101 minutes):

=========================================  ==========================================
Step                                       Figures
=========================================  ==========================================
slew and capacitance misses                14 nets: 7 drivers raised, 7 nets split
path mend, 3 rounds                        54 endpoints under 0.15 ns, then 3, then 2;
                                           67 cells raised, 2 ``o2111ai_4`` given a
                                           ``buf_8``
diodes before the route                    81 at the listed pins, 128 from the
                                           resizer's repair
legalization                               74 resized cells and the new cells among
                                           locked neighbours
route of 266 nets                          4,579 violations after the first pass, 0
                                           after the 15th, 44 min 50 s
antenna repairs after it                   5 nets (7 diodes), then 2 (2), then 2 (2);
                                           each route about 20 minutes, since it routes
                                           the six trunk and band nets again
left                                       1 net over the antenna ratio
=========================================  ==========================================

The log's line ``74 added or resized cells legalized`` counts the resized
cells only; the new cells were free as well. The record's ``cells_added``
(80,494) counts the fill cells too.

The flow's extraction of ``13_eco`` read setup +0.138 ns at ss and hold
+0.048 ns at ff, 2 nets over 90% of the slew or capacitance limits and 1
net over the antenna ratio: lane 4's SRAM ``csb1``, met3 side area 14,937
times the gate's against the 5,565 that its diodes allow. The round had put
each of its diodes at the origin of the pin's cell, which for an SRAM pin
is the macro's corner: 10 of its 92 diodes stood 22 to 566 um from the
nearest gate pin of their nets, 9 of them on SRAM pin nets, 3 of those on
``csb1``'s net.

Second ECO round
----------------

The second round (``14_eco``) runs the first round's script with the
procedures of ``flow/eco_late_util.tcl`` over those of
``flow/eco_util.tcl`` (``flow/eco_late.tcl``), so that the first round's
scripts stay as they made its layout. It moves every diode of the ECO
rounds that stands over 20 um from the nearest gate pin of its net to that
pin, new ones included, before the legalization, and its nets are routed
again.

Its path mend raised 11 cells and gave one ``nor2_8`` driving 16 loads a
``buf_8`` (two endpoints under 0.15 ns, the worst at +0.138 ns; one stayed
under it with no cell on its path that the mend changes), and the slew and
capacitance mend raised the drivers of the two nets. It moved 11 diodes and
put one at the listed pin.

Four runs of this round:

=====================================  =============================================
Run                                    Result
=====================================  =============================================
first                                  stopped at once: a locked diode cannot be
                                       moved (``ODB-0359``)
second: repairs route the trunk and    own route 11 min 13 s, 0 violations; antenna
band nets again and move the same      check: ``_19189_`` (met2 side area 538 times
diodes again                           the gate's, against 400), a net that the
                                       round had not changed; its repair's route
                                       (10 min 23 s) left ``net6696`` (495 against
                                       400); stopped
third: repairs route only the nets     the same own route and the same two nets; the
whose pins changed                     repairs' routes took 9 min 50 s and 1 min
                                       28 s, and no net over the ratio was left
fourth: also routes again the SRAM      see below; the SRAM pin's net took the same
pin nets over their capacitance limit   loop
fifth: guides those nets round their   see below
pins
=====================================  =============================================

Sign-off's whole run on the third run's layout (``signoff run
signoff/alnilam_cf.toml -j 8 --record``) passed 29 checks and failed one,
electrical: lane 0's SRAM ``dout1[27]`` drove 52 to 55 fF against its pin's
limit of 27.56 fF at every mode and corner.
Its net runs from the pin to its buffer 16 um above, but the detailed route
had taken it on a loop of about 340 um along the SRAM's north edge (the
flow's extraction read 52.4 fF on ``12_fill`` already). The rounds read an
SRAM pin's own limits for slew only. The fourth run also routes again any
net at an SRAM output pin over its capacitance limit (``FLW-0151``): 40
nets, 495 violations after the router's first pass, 0 after the eighth,
10 min 41 s, and no net over the antenna ratio after it, so no repair ran.
The round took 979 s. The router's first passes rip up widely in every
call, so a repair's route costs minutes however few nets it routes.

Sign-off's whole run on the fourth run's layout (below) failed the same
item, lane 0's ``dout1[27]`` at 48.8 to 55.9 fF: the net had been routed
again on the same loop.

The incremental global route gave the net the loop itself: its guides ran
east on met1 in the gcell row along the SRAM's north edge to the channel
at x = 497 um, up on met2, and back west on met1 in the row of the buffer
(179.4 x 33.3 um). Five trials on ``13_eco``, each a fresh session
(``global_route -start_incremental``, the net's wires removed,
``-end_incremental``; about 2 minutes each):

=========================================  ==================================
Trial                                      Guides of the net
=========================================  ==================================
as the round routes it                     the same loop
the buffer's output net unrouted too       the same loop
the buffer set again at its own place      the same loop
the buffer mirrored in place (input pin    straight: met4 up the pin's
0.34 um higher)                            column, met2 down to the buffer
the buffer a row lower, over its           straight
neighbour
=========================================  ==================================

What in the global router makes the loop was not found; the channel's
capacity is not it, since a move of 0.34 um clears it. The fifth run keeps
the global route and gives such a net, where its guides leave its pins'
gcells with one gcell round them, those gcells as its guides on li1 to met4
(``FLW-0153``: 20.7 x 40.2 um round the pins). The detailed route took it
straight, met4 from the pin, met2 up to the buffer's row and met1 to its
input, about 17 um; 549 violations after the first pass and 0 after the
eighth (10 min 13 s), and no net over the antenna ratio after it, so no
repair ran. The round took 1,059 s. A second run of it from the same
inputs (1,010 s) wrote the same database, byte for byte.

=====================================  ==========================  ==========================
Figure                                 ``14_eco``, fourth run      ``14_eco``, fifth run
=====================================  ==========================  ==========================
Cells raised, nets split               13, 1                       13, 1
Diodes moved, added                    11, 1                       11, 1
Nets routed again                      40                          40
Nets whose wires changed               188                         192
Nets over the antenna ratio after it   0                           0
Wire length (router)                   2,462,501 um                2,462,161 um
=====================================  ==========================  ==========================

The final stage took 8 s and the GDS 11 s.

Extraction stamps
-----------------

In a new checkout ``flow/extract.tcl`` was newer than the build folder's
SPEF files, so ``make`` extracted ``12_fill`` again; the new SPEF differed
from the old in its date line alone, and that changed the first round's
stamp, so the round started again. It was stopped after six minutes (its
log, ``13_eco_aborted_rerun.log``, replaced the round's own). Extractions
now have stamps by content like the stages, and a stamp reads a SPEF
without its date line. An extraction of ``12_fill`` run twice gave the same
SPEF but for that line. The first round's stamp was then written under the
new rule by ``make build/flow/stamps/13_eco``, and its database's date set
after it, so that the round was not run again; its inputs were otherwise
those of its run, as the second round's stamp, which names the same
scripts, matched them.

Sign-off and own checks
-----------------------

``make views`` built the views from the final layout (9 minutes) and
copied them into ``views/``, with the port tables in
``doc/integration_tables.rst``. Their comparison with release 1.1's tables
is left out, since this layout's pin map differs (below). ``make picture``
drew ``runs/layout_floorplan.png`` and ``runs/layout_routed.png`` from the
final DEF.

The whole sign-off run on the fourth run's layout (``signoff run
signoff/alnilam_cf.toml -j 8 --record``, 21 minutes) ended ``SIGNOFF FAIL
alnilam_cf (not signed off): 29 passed; failed: electrical``: lane 0's SRAM
``dout1[27]`` drove 55.93 fF at ss, 53.70 at tt and 48.79 at ff against
27.56 fF, in each mode. A second run with that item in ``tb/pending`` ended
``SIGNOFF OPEN``.

On the fifth run's layout, ``make signoff`` ran in the same build folder:
the stages up to the GDS were current, and it built the views again. Its
recorded run failed ``rebuilt`` alone, since the committed views were the
fourth run's; it was stopped in the release run, ``make views`` copied the
new views, and ``make signoff`` ran again. Its recorded run (``signoff run
signoff/alnilam_cf.toml -j 8 --record``, 22 minutes, figures in
``runs/signoff.csv``) ended ``SIGNOFF PASS alnilam_cf: 30 passed; not
applicable: frozen, levels, faults, record``, and its release run
(``--release --out build/signoff_release``, 22 minutes) ``SIGNOFF PASS
alnilam_cf: 31 passed; not applicable: frozen, levels, faults``:

==========================================  ==========================================
Figure                                      Value
==========================================  ==========================================
Setup (worst of all modes and corners)      +0.134 ns, high mode at ss (goal +0.1 ns)
Hold                                        +0.041 ns, ff
Electrical                                  28 of 28 items; worst capacitance 4.462 fF
                                            of 10.08 (``_61270_/Y``, ss)
Antenna, DRC, LVS, routing, equivalence     pass
Power, IR drop                              114.47 mW; pass
Bench, coverage                             17 of 17; 100% of lines and branches
Mutants                                     93.3% overall (28 of 30), 90.0% in control
                                            (18 of 20); survivors 12, 26, 94 and 100
Cells synthesized, cell area, wire length   43,885; 444,070 um2; 2,462,160 um
==========================================  ==========================================

The SRAM pin's row left ``tb/pending``; the own LEF check and the size
stay there.

The own checks (``make own-checks``, 8 minutes, beside the recorded run) on
the fifth run's final database and netlist, with the same results as on
the fourth run's:

==========================================  ==========================================
Check                                       Result
==========================================  ==========================================
insertion and skew, ss                      2.916 / 3.141 / 3.339 ns (limit 3.50), skew
                                            0.423 ns (limit 0.60), each mode; pass
insertion and skew, ff                      1.104 / 1.165 / 1.241 ns, skew 0.137 ns; pass
utilization                                 48.2% of 921,850 um2 placeable, 49.9% with
                                            taps
switch, no delays                           no phase under 6.000 ns, 7 switches each
                                            way; pass
switch at the minimum gap                   ``clk_sel_ack`` at c+2103, start at c+2104,
                                            both ways and at power-up; pass
switch, extracted clock path                steady and around the switch 5.986 / 6.014 ns
                                            (clk_core), 6.021 / 5.979 ns (leaf) at ss
scan shift                                  16 chains, 6,092 flops, 445 shift cycles;
                                            pass
four-state reset, from the release          3 scenarios; pass
``clk_rst_n`` in a group's output cycle     100 ns, 1 us, 100 ns with clk_pll still;
                                            pass
LEF against release 1.x's abstract          fail: 395 of 519 pin shapes differ; outline,
                                            pin names, directions, uses, layers and
                                            order equal
spare cells                                 44 groups, 880 cells, farthest cell 125.6 um
                                            from a spare flop; pass
==========================================  ==========================================

The south SRAM row moved in runs/r27, and the lowest pin of each west and
east port group stands 4.76 to 5.44 um higher than in release 1.1 with it,
so this layout is no drop-in for release 1.x.


Open
----

Nothing of the layout is left unrun. Open: the pin map, the size, the
global route's 13 gcell edges over after repair, and the first ECO round's
time (101 minutes against 30; the second took 18). The first round's
script still places a diode at its cell's origin, which the second round
mends; a build that changes the first round's scripts would route that
round again. ``make signoff`` has not run from an empty folder on this
flow.
