Release build: an empty folder to sign-off
==========================================

This record covers the build behind release 1.0: every database made from
the committed files of commit be55ed1 into an empty build folder, the seven
ECO rounds that the Makefile runs after the route, the views, the whole
sign-off run r24 with ``--record`` and the release run on that layout, and
the project's own checks on it. Each figure below comes from the logs and
reports of that build (``build/flow/logs``, ``build/flow/reports``,
``build/signoff.log``, ``build/own``).

The build
---------

The build folder was empty. ``make -j3 build/flow/6_final.gds`` made every
stage through the GDS, ``make -j6 views`` the views and the port tables,
``make picture`` the layout picture and ``make signoff`` the whole sign-off
run and the own checks; ``-j`` only lets independent targets (the two
extractions of a round, the views' sessions) run side by side, since every
stage pins its own thread count. The machine had 15 cores.

==============================  ========  ===============================================
Stage                           Ended     Notes
==============================  ========  ===============================================
synthesis to ``9_repair``       03:50     43,142 cells synthesized
``10_groute``                   04:08     global route 10 min 20 s; 65 gcell edges one over
``11_route``                    05:10     17 router passes, 53,774 violations after the
                                          first, 0 after the last (04:51); antenna nets
                                          90, then 10 and 4 after two repairs
``12_fill`` and its extraction  05:10
``13_eco``                      05:28     the first ECO round (``flow/eco.tcl``)
``14_eco``                      05:43     the second (``flow/eco_sizing.tcl``)
``15_eco`` to ``19_eco``        06:54     the five late rounds (``flow/eco_final.tcl``)
final stage, GDS                06:54
views                           06:59
sign-off run and own checks     07:17     ``make signoff``: the run 06:59 to 07:10, own checks
==============================  ========  ===============================================

From the empty folder to the final GDS took 3 h 14 min, the detailed route
62 minutes of it and the seven ECO rounds 1 h 44 min.

The rounds
----------

Each late round is one run of ``flow/eco_final.tcl`` from the round before
it and that round's extraction (``build/flow/logs/eco_final_STAGE.log``).
The setup and hold figures are each round's own reading of the layout
before it edits, so they are the extraction of the round before
(``build/flow/reports/STAGE_before.rpt``, high mode at ss with the flow's
parasitics).

===========  ===========================  ============================  ==========  ============  ======================
Round        Read before it (setup, TNS)  Long-wire nets                Setup       Nets routed   Antenna nets, repairs
                                                                        repair      again
===========  ===========================  ============================  ==========  ============  ======================
``13_eco``   -0.60 ns, -102.25 ns         (first round)                 66 resized  369           12 left for the next
                                                                        14 buffers
``14_eco``   -2.97 ns, -8.36 ns           5 drivers raised              11 resized  103           11, then 2, then 0
``15_eco``   +0.05 ns, 0                  15 nets: 10 raised, 5 split   1 resized   139           5, 1, 0
``16_eco``   -0.02 ns, -0.03 ns           2 nets: 1 raised, 1 split     5 resized   79            2, 0
``17_eco``   -0.11 ns, -0.59 ns           3 nets split                  2 resized   79            4, 0
                                                                        1 buffer
``18_eco``   -0.03 ns, -0.04 ns           1 net split                   14 resized  105           1, 0
                                          (``event_time[94]``)          (margin
                                                                        0.1 ns)
``19_eco``   +0.01 ns, 0                  none                          1 resized,  31            0
                                                                        1 buffer
                                                                        (margin
                                                                        0.1 ns)
===========  ===========================  ============================  ==========  ============  ======================

Hold read +0.06 ns before every round, and no round found a hold miss. The
long-wire nets are those over 90% of the slew or capacitance limits, as
runs/r23 describes the round.

The fourth late round's repair (``18_eco``) reached +0.088 ns in its own
reading and stopped with ``RSZ-0062`` on ``g_lane[6]``'s ``aged[173]``. An
earlier build from an empty folder of the same flow, taken to the whole
sign-off run on that round's layout, read setup at ss 1.5 ps short there
(``u_input_stage.event_time[85]`` through two repeaters to lane 6's
window). The fifth late round (``19_eco``, 0.1 ns margin) was added for it:
here it started from +0.01 ns in the flow's reading, found 10 endpoints
inside its margin, split one load from ``event_time[85]`` with a buffer,
resized one cell and reached +0.108 ns; 31 nets were routed again, with 0
router violations after 5 passes and no antenna net. Every round listed the
same nets and made the same edits as in that earlier build.

The final stage renamed 20 instances and nets whose names start with a
digit (``FLW-0121``), as runs/r23 describes.

Whole sign-off run (r24)
------------------------

``signoff run signoff/alnilam_cf.toml -j 8 --record``, the first step of
``make signoff`` (``build/signoff.log``, ``runs/signoff.csv``), on the final
layout, with the views rebuilt from it and copied into ``views/`` and
``doc/integration_tables.rst`` before the run::

    SIGNOFF PASS alnilam_cf: 30 passed; not applicable: frozen, levels, faults, record

The rebuilt check compared the ten committed views with those the build
staged and found them equal. The run took 11 minutes, the deck's DRC 659 s
of it.

==========================================  ==========================  ==========================
Figure                                      r24 (release build)         r23 (for comparison)
==========================================  ==========================  ==========================
Setup, high mode, ss / tt / ff (ns)         +0.074 / +2.637 / +3.611    +0.044 / +2.642 / +3.615
Setup, low mode, ss / tt / ff (ns)          +3.830 / +4.794 / +5.212    +3.831 / +4.794 / +5.211
Setup, shift mode, ss / tt / ff (ns)        +3.830 / +4.794 / +5.212    +3.831 / +4.794 / +5.211
Hold, every mode, ss / tt / ff (ns)         +0.368 / +0.137 / +0.060    +0.361 / +0.137 / +0.059
Clock-pin slew at tt (ps)                   125.7 (limit 150)           126.9
Clock skew, sign-off's figure (ns)          0.481                       0.487
Port skew (ns)                              0.251                       0.256
Static IR drop                              10.70 mV, 0.59%             10.70 mV, 0.59%
Power (workload, tt)                        116.5 mW, 45.8 mW in the    116.4 mW, 45.8 mW
                                            SRAMs
Wire length                                 2.588 m, 420,929 vias       2.588 m, 420,950 vias
Placed cells                                52,643                      52,643
Cell area (sign-off's figure)               423,431 um2                 423,431 um2
Router violations, deck DRC, LVS            0, 0, clean                 0, 0, clean
Antenna                                     0 nets                      0 nets
Slew and capacitance                        no miss (electrical 28/28)  no miss
Mutants, overall / control                  93.3% / 90.0%               93.3% / 90.0%
==========================================  ==========================  ==========================

The worst setup path is no longer lane 6's window: the high mode at ss
reads +0.074 ns, the fifth late round having left ``aged[173]`` with more.

Release run
-----------

``signoff run signoff/alnilam_cf.toml -j 8 --release`` on the same layout
and build folder, after the recorded run, with its own output folder
(07:18 to 07:28)::

    SIGNOFF PASS alnilam_cf: 31 passed; not applicable: frozen, levels, faults

The release bars add the record check, which compared the run's 21 figures
with ``runs/signoff.csv`` as the recorded run had written it, and passed;
nothing is open and ``signoff/pending`` does not exist.

Own checks
----------

The second step of ``make signoff`` (``make own-checks``, ``build/own``),
on the same final database:

- Clock insertion (extracted) at ss 2.933 / 3.196 / 3.438 ns (minimum, mean,
  maximum; limit 3.5) and skew 0.505 ns (limit 0.6) in the high mode; low
  3.374 ns and shift 3.348 ns at most; at ff 1.269 ns and 0.159 ns. The
  SRAM clock pins lie within the flops' spread (2.950 to 3.349 ns at ss).
- Utilization 45.9% of 921,875 um2 placeable (47.7% with taps).
- Scan shift passes on 16 chains (6,088 flops, 445 shift cycles), and the
  four-state reset passes in its three cases.
- The source switch without delays, on the final netlist: 13,391 clk_core
  phases of each kind, none under 6.000 ns, 7 switches each way, no event
  lost and the ten-cycle latency after each switch.
- The source switch with the extracted clock path (``build/own/switch_timing.txt``):

  ======  ========================  ======================  ===========================
  Corner  Steady, high / low (ns)   Around the switches     Gate enable after CLK (ns)
  ======  ========================  ======================  ===========================
  ss      5.979 / 6.021             5.979 / 6.021           1.128 (pll), 1.259 (ref)
  ff      5.991 / 6.009             5.991 / 6.009           0.352 (pll), 0.391 (ref)
  ======  ========================  ======================  ===========================

  At clk_core the phases around the switches equal the steady ones, which
  is what the step gates. The high phase of 5.979 ns at ss is under the
  6.0 ns of the requirement in steady running as well: it is the clock
  path's duty-cycle distortion from the pin to the switch output (21 ps of
  a 12 ns period with an ideal 50% source), not a switch artefact. At the
  latest leaf it reads 5.949 ns at ss. The step reports this and does not
  fail on it (``SWITCH_PULSE_GATE`` empty); sign-off's clock checks pass.

Port margins against the budgets
--------------------------------

From the tables of ``doc/integration_tables.rst`` and the budgets of the
constraints (an input's outside delay up to 45% of the period and an
output's up to 40%, both from the mean clk_core arrival, minimum 0), before
clock uncertainty; worst port of each kind:

=====  ======  ======================  =====================  =====================  ======================
Mode   Corner  Input setup (ns)        Input hold (ns)        Output setup (ns)      Output hold (ns)
=====  ======  ======================  =====================  =====================  ======================
high   ss      0.774 ``tdc_cluster``   0.686 ``tdc_cluster``  2.941 ``hist_valid``   0.186 ``hist_cluster``
high   ff      4.522 ``tdc_cluster``   0.213 ``tdc_cluster``  5.833 ``hist_valid``   0.061 ``hist_cluster``
low    ss      7.986 ``tdc_cluster``   0.624 ``tdc_cluster``  10.679 ``hist_valid``  0.248 ``hist_cluster``
low    ff      11.691 ``tdc_cluster``  0.193 ``tdc_cluster``  13.613 ``hist_valid``  0.080 ``hist_cluster``
shift  ss      21.723 ``tdc_cluster``  0.640 ``tdc_cluster``  25.695 ``hist_valid``  0.236 ``hist_cluster``
shift  ff      25.438 ``tdc_cluster``  0.198 ``tdc_cluster``  28.618 ``hist_valid``  0.077 ``hist_cluster``
=====  ======  ======================  =====================  =====================  ======================

Left as it is
-------------

- The global route still ends with 65 gcell edges one over (runs/r21), and
  the detailed route starts on it.
- ``flow/eco.tcl`` and ``flow/eco_sizing.tcl`` keep their own copies of
  steps that ``flow/eco_util.tcl`` holds for the late rounds; moving them
  reruns every ECO round.
- Seven ECO rounds after the route, the last five one script run from each
  round's extraction, since each round's routes disturb some nets it did
  not edit.
- The four surviving mutants listed in the verification record.
- With delays, the source-switch simulation reads the 5.979 ns high phase
  at ss described above; scan-clock switching and the synchronizers' own
  delay are not simulated with delays.
