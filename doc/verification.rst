Verification
============

The specification is the interface note, and the reference model
(``model/alnilam_cf.py``) implements it cycle by cycle at the ports. The
testbench was written from the specification, independently of the RTL.
It replays cases generated from the model (``tests/gen_cases.py`` writes
``tests/cases/*.hex``) and compares every output port in every clk_core cycle.

Bench runs
----------

Each run is ``+test=NAME``. All twelve take about 20 s under signoff,
including the build.

============  ================================================================
Run           What it shows
============  ================================================================
workload      every lane valid every cycle for 3,000 cycles, orders 2 to 5;
              prints events per cycle and the latency range; gives the power
              activity
disorder      reversed four-event blocks on every lane at full rate (F3)
frames        events at c+1 to c+3 kept and c+4 dropped, frames restarting low,
              repeat candidates across the boundary (F1, F5)
config        window and target changed in a frame, packets at c+13 and c+14
              (F4, R4)
delays        one time-ordered stream under three delay patterns (F6)
errors        each ``stat_error`` bit and each drop rule
reset_core    ``core_rst_n`` alone in mid-traffic, drain and sweep, at minimum
              length, with words offered during reset and initialization
reset_clock   ``clk_rst_n`` alone, power-up with clk_pll stopped (F2, R2)
reset_both    both resets together, and a reset in each part of a switch
switch        switches both ways in the gap with traffic before and after,
              a frame start racing the switch, reversals of ``clk_sel`` (R1,
              R5)
sweep         background counts at and beyond saturation, order boundaries,
              rounding edges of p3 and p4
history       repeat span exactly SORT_DEPTH and SORT_DEPTH+1 back, window
              edges, equal timestamps
============  ================================================================

The bench was seen to fail on a case file with one flipped expectation and on
a missing case file.

Model tests
-----------

``python3 -m pytest model/tests`` runs 96 tests in about 30 s. Among them are
the exhaustive check of the reorder bounds over all 3,610,152 eight-event
patterns that the disorder bound allows (at most four events wait and none
waits more than six cycles), the two-delay-pattern check of F6, the frame
timing of F1, F4 and R4, every error flag, and the threshold fixed point
against exact rational arithmetic.

Own scripts
-----------

========================================  ==============================================
Script                                    Check
========================================  ==============================================
``tests/switch/run_switch.py``            every clk_core high and low phase at least
                                          6.0 ns through switches both ways; RTL or a
                                          netlist without delays
``tests/switch/run_switch_timing.py``     through the extracted clock path at ss and ff
                                          (source pins, enable registers, source gates,
                                          NAND3, tree to the slowest leaf), no phase
                                          around a switch shorter than the shortest
                                          steady phase of the sources before and after
                                          it; phases under 6.0 ns are reported
``tests/switch/run_switch_gap.py``        Icarus: ``clk_sel`` changed in cycle c+100 of
                                          the sweep both ways, and power-up with
                                          ``clk_sel`` at 1, while the TDC offers every
                                          frame start in the first cycle that
                                          ``tdc_ready`` reads 1; ``clk_sel_ack`` must
                                          match ``clk_sel`` at the next accepted start
                                          and ``tdc_ready`` rise at the edge after it,
                                          six frames of traffic on all lanes must give
                                          the model's groups at ten cycles, with no
                                          clk_core phase under 6.0 ns; RTL or a netlist
``tests/reset4state/run_reset4state.py``  Icarus, four-state: no control output and no
                                          group field unknown from the release of both
                                          resets on, and ``tdc_ready``, ``hist_*`` and
                                          ``stat_error`` at 0 during reset, with clk_pll
                                          running or held low
``tests/reset4state/run_clock_reset.py``  Icarus: ``clk_rst_n`` for 100 ns, 1 us, and
                                          100 ns with clk_pll held low, 2 ns into the
                                          cycle in which a group is on lane 1 and
                                          ``stat_error`` shows 0011; at every clk_ref
                                          rise from the one that ends that cycle,
                                          ``hist_*`` must read 0 until the restarted
                                          frame's group in s+15, and ``stat_error``
                                          0 until that frame's s+2, then only the
                                          flag of the new initialization;
                                          ``tdc_ready`` must rise at the 261st clk_ref
                                          edge after each release
``tests/lane/lane_test.py``               one lane against the stream rules at SORT_DEPTH
                                          4 to 8
``tests/scan/run_scan_shift.py``          a random pattern through every chain of the
                                          final netlist; every scan flip-flop but the
                                          ``spare_`` prefix on exactly one chain
``scripts/spare_check.py``                spare groups complete, inputs on spare ties,
                                          outputs unloaded but for recorded uses, every
                                          cell of the function within 150 um of a spare
                                          flip-flop and a spare gate
``scripts/lef_check.py``                  outline, pins, directions, uses, layers, shapes
                                          and order of the built LEF equal to release
                                          1.x's; antenna areas and the rest listed
========================================  ==============================================

Each was seen to fail on a bad input: a 10 ns clk_pll gives 5.0 ns phases, a
run without reset leaves every output unknown, and fourteen planted RTL faults
fail the lane test. The four-state check fails in all three scenarios on the
RTL of releases 1.0 and 1.1, whose output registers only a clk_core edge
clears: with the resets released at 200 ns, ``hist_valid`` and ``stat_error``
read unknown from 201 to 288 ns, until clk_core restarts. On the RTL before the
source-switch and reset mends, the switch-gap check fails in all three runs:
each of the six frame starts at the minimum gap (c+2096) is accepted with
``clk_sel_ack`` still at the old value, and the switch runs only in the idle
gap after the last frame (``tdc_ready`` and ``clk_sel_ack`` in place at
c+2105). On the mended RTL ``clk_sel_ack`` changes in c+2103 and the start is
accepted in c+2104, or 265 and 266 cycles after the release at power-up. The
RTL before the mends fails the ``clk_rst_n`` check in all three runs with the old group
(cluster 5, time 100, count 5) on ``hist_*`` and 0011 on ``stat_error`` at 8
clk_ref edges with a 100 ns reset and at 44 with 1 us. Copies of the mended
RTL with only ``stat_error`` or only ``hist_time`` left unmasked fail that
check at 8 edges on the port left open, and one that starts the switch early
at the end of a sweep but not of the initialization fails the power-up run
alone. The annotated switch run fails when a gate's enable is
driven straight from the source pin 0.40 ns after its edge (at ss it then
reaches the latch 1 ps before the clock, and a 0.461 ns phase follows a
switch) and when one clk_pll high phase after a switch is cut to 4.0 ns.
The switch run without delays also fails on a lost event: with a copy of the
RTL whose input register drops lane 3's valid whenever bits 3 and 5 of
``tdc_time`` are set (``valid_q <= tdc_valid & ~{4'b0, tdc_time[3] &
tdc_time[5], 3'b0}``), ``run_switch.py --rtl`` stops with the bench's
mismatch on ``hist_valid[3]`` (segment 1, cycle 19) and ``SWITCH FAIL``,
exit status 1. That copy is not committed; the edit above reproduces it.
The spare-cell check fails on a DEF with one group removed (20 cells missing,
341 cells over 150 um from a spare flip-flop), and on a netlist in which a
spare's output drives a function net and a spare input is taken off its tie.
The LEF check fails on a copy of release 1.x's LEF with one pin's rectangle
moved by 2 um, with two pins swapped, with the height changed and with a
direction changed, and lists a changed ``ANTENNAGATEAREA`` without failing.
The scan-shift check of release 1.0, which has no spare prefix, fails on a
netlist with spares (88 scan flip-flops on no chain); the present one passes
on it (runs/r27).

The annotated run once read a 5.461 ns low phase at ss. That came from the
testbench, which then drove the gates' enables itself at 0.40 ns after the
source edge, while the layout's path to the gate takes 0.401 ns. The enables
now come from the layout's own enable registers, which change them 1.13 to
1.29 ns after the gates' clock edge at ss (0.35 to 0.41 ns at ff).

Mutants
-------

With SORT_DEPTH 4 the benches catch the share of mutants that the
specification's bars ask for. Five mutants survived in r22; the whole runs
r23 and r24 list four (93.3% overall, 90.0% in control), those of the first three
rows of the table below (the window-busy row holds two), and not the
multiplier bit, and its log does not say whether
that mutant was drawn. On the mended RTL of r28 the run draws it, and lists
five survivors of the four kinds below (90.0% overall, 90.0% in control). None of them changes a port, so no test can catch
them; the proof that would replace them did not finish within signoff's
minute.

================================================  ============================
Survivor                                          Why no output changes
================================================  ============================
lane clock-gate enable stuck at 1                 registers clocked while
(``event_lane``)                                  empty load what they already
                                                  hold
window busy stuck at 1 (``sort_window``, two      the same gate enable, costs
lanes)                                            power only
``first_time`` bit stuck when the count returns   the first timestamp of a
to 0 (``cluster_state``)                          closed group is never read; a
                                                  new group writes it
multiplier bit in the p4 reduction                set only when m >= 2048,
(``carry_save_multiplier``)                       where p2 > 4e6 already
                                                  exceeds every target, so the
                                                  order is 5 either way
================================================  ============================

ECO 1
-----

The RTL change of ECO 1 and its tests are one patch (``eco/eco1/eco1.patch``)
that ``make eco1-source`` applies to a copy of the tree under
``build/eco1/src``. In the copy, the model reports ``stat_error`` per frame
period, the generator takes every flag from the model with no masked bits,
and the bench compares ``stat_error`` in every cycle, through switches and
resets too. The bench finds its cases beside its own folder, so sign-off runs
the copy's bench from the project's root (``signoff/alnilam_cf_eco1.toml``
reads ``build/eco1/design.json``, which names the copy's files).

The cases cover every row of the table in the interface note (section "Error
flags"):

=======================================  ======================================
Case                                     Where
=======================================  ======================================
error before the start cycle             ``errors`` segment 1 (bad window at 3,
                                         gap event at 7, start at 8); ``sweep``
error with the start (lane 1-7 event)    ``errors`` segment 3; ``frames``,
                                         ``switch`` and the reset runs
error after the start cycle              ``errors`` segment 1 (bad window one
                                         cycle after the start, late event)
dropped frame start                      ``errors`` segment 1 (start in the
                                         sweep); ``sweep`` (last sweep cycle)
ignored frame start                      ``errors`` segments 8, 9 and 11 (open,
                                         closing, drain)
error during the sweep                   ``errors`` segments 1 and 4
error in the gap state                   ``errors`` segments 1, 2 and 7
switch with words in the gap             ``switch`` (a frame start is the first
                                         word offered during the switch)
each reset alone, both together          ``reset_core``, ``reset_clock``,
                                         ``reset_both``, with flags in both sets
consecutive periods, clean period        ``errors`` (0xA, 0xC, 0x1, then 0);
                                         ``frames``, ``sweep``
=======================================  ======================================

On the patched RTL all twelve runs pass, lines and branches are 100% covered,
and the mutants score 90% overall and 90% in control (27 of 30, 18 of 20).
The one mutant drawn in the new flag logic (bit 1 of the reported flags'
load) is caught. The survivors are release 1.0's. Eleven hand mutants of the
new logic were also caught, among them an unreset gathering or reported set,
a report that leaves out the start word's own flags, an ignored or dropped
start taken as obeyed, and a report one cycle late. The switch run first
missed the dropped start taken as obeyed, since the words offered during a
switch that reach the input register were all window packets, so the first
of them is now a frame start.

The patched bench fails seven runs on release 1.0's RTL (``errors``,
``frames``, ``reset_core``, ``reset_clock``, ``reset_both``, ``switch``,
``sweep``). The other five raise no error, so they pass on both. The copy's
model tests run 109 tests.

The clock trunk and band nets must keep release 1.0's wires through the
ECO's route. ``eco/eco1/clock_wires.py`` (``make eco1-clock-wires``) decodes
the wire of each net with the trunk rule in both final databases and
compares them path by path; it failed on a stand-in route that did not
hold those nets (0 of 6) and passed on the held one and on every layout of
the change, the signed-off one included (6 of 6, run record "ECO 1 on
release 1.0's final layout").

Each release's bench on the other's layout is the own check
``eco/eco1/both_ways.py`` (``make eco1-both-ways``), which runs sign-off's
gate-level check of each configuration with the other's final netlist. On
the stand-ins of run record "ECO 1 on a stand-in of the released layout",
and again on the real layouts, the patched bench failed 7 of its 12 runs on
release 1.0's final netlist and release 1.0's bench 5 of 12 on the ECO's,
each passing every run on its own synthesized netlist. Given the release
netlist for both, the check failed, as it must.

The ECO's constraints keep release 1.0's port reference registers, and
stop when one is missing or lies more than 10 ps from the mean clock
arrival; with the tolerance set to 0.1 ps the SDC stopped on the ECO's
layout as it must (0.510 ps at ss), and sign-off's rebuilt check compares
the SDCs written from the ECO's layout with release 1.0's.
