Late ECO rounds: long wires and the last antennas
=================================================

The second ECO round's layout (``14_eco``, whole run r22) left two classes
open: 3 nets over the antenna ratio and 23 pins on two nets over the SDC's
1 ns slew at ss. This record covers the round that closes them
(``flow/eco_final.tcl``, with the steps it shares in ``flow/eco_util.tcl``),
run three times as ``15_eco``, ``16_eco`` and ``17_eco``, and the whole
sign-off run on its layout.

The two slew nets
-----------------

The flow's own extraction of ``14_eco`` (``make
build/flow/spef/14_eco_ss.spef``, read in an OpenROAD session as the ECO
rounds read it) gives the same figures as sign-off's: 1.03 ns at the input
of ``wire10214`` and 1.01 ns on ``net3654``. The r22 record's statement
that the flow read them under 1 ns holds for the first round's layout
(``13_eco``), from which the second round sized; after that round's routes
both nets read over the limit in both extractions.

Neither can be mended by sizing:

- ``net1715`` runs 1,328 um (Manhattan) from ``wire1715`` to ``wire10214``,
  both buf_16. Its wire holds 319 fF, and 1.10 ns of the path's delay is
  wire delay; the driver is already the strongest buffer.
- ``net3654`` is the output of ``u_output_stage.g_lane[1].out_group_q[23]``
  (sdfxtp_4, the strongest scan flop of the kit) to ``place7685`` 600 um
  away and to a scan input beside the driver. The antenna repairs had given
  it 36 diodes, 24 of them at the far end, and its long met3 was itself one
  of the three antenna misses (5,948 against 5,391 with those diodes).

The round
---------

A round reads slew against 90% of the limit (0.9 ns) from the check's own
report, so that every corner counts, and takes the net of each violating
pin. An SRAM pin counts only above 0.9 ns, since its own 40 ps limit is the
macro's and not the SDC's. For each net:

- a driver with a stronger cell of its function is raised to the strongest
  one (as in the second round);
- otherwise a buf_8 repeater is inserted (``insert_buffer -load_pins``)
  half way between the driver and the centroid of the loads that lie beyond
  half the net's reach; the nearer loads stay on the driver.

Setup and hold are then repaired with the earlier rounds' margins (0.05 and
0.02 ns), the unchanged cells stay locked, the changed and trunk-rule nets
are routed again, and antennas are repaired (10% margin) and routed until
the checker counts none, at most three times.

First round (``15_eco``)
~~~~~~~~~~~~~~~~~~~~~~~~

``build/flow/logs/eco_final_15_eco.log``: 16 nets listed. 11 drivers raised
(buf_2 and buf_4 to buf_16: ``place7728``, ``wire8999``, ``wire9008``,
``wire9127``, ``place7686``, ``wire8780``, ``wire9496``, ``place6718``,
``place3593``, ``place7702``, ``wire9415``), 5 nets split: ``net1715``
(reach 1,328 um), ``net3654`` (667 um; 22 of 37 loads moved to the
repeater), ``net1776`` (1,180 um), ``net1691`` (1,233 um), ``net531``
(649 um). Setup repair found 3 endpoints inside its margin and resized 3
cells; no hold miss. Legalization moved cells by 1,194 um in total, at most
122.5 um. 204 nets were routed again to 0 violations. The antenna checker
then counted 6 nets; 14 diodes left 1, and 1 more diode left none.

The flow's extraction of that layout: setup -0.073 ns at ss
(``u_input_stage.event_time[96]`` to ``g_lane[6]``'s window), hold
+0.06 ns, and three nets over 0.9 ns, one of them over the limit:
``event_time[96]`` at 1.01 ns. That net was not listed by the round (0.81 ns
before it). Of its 14 pins only one moved: the diode ``ANTENNA_1315``, 8 um
south in a legalization near the west edge (``ANTENNA_5225`` of
``event_time[94]`` moved the same way), so the net lost its wires and was
routed again, longer (181 fF to 229 fF at the driver). Its driver is an
sdfxtp_4. (Pins compared from ``14_eco.odb`` and ``15_eco.odb`` by an odb
session; the round's log does not name the nets it reroutes.)

The first version of the script named its two stages in its text. The
Makefile now gives them (``FLOW_ECO_SOURCE``, ``FLOW_ECO_STAGE``); for
``15_eco`` both versions read the same files and run the same steps, and
its stamp was brought to the new script's digest without a rerun. The
first version was also run once before this record from the same layout
(``build/flow/logs/eco_final.log``): the same 16 nets, the same moves and
the same antenna counts.

Second round (``16_eco``)
~~~~~~~~~~~~~~~~~~~~~~~~~

``build/flow/logs/eco_final_16_eco.log``: 3 nets listed: ``event_time[96]``
(repeater before 1 of 13 loads, reach 650 um), ``event_time[94]`` (repeater
before 2 of 14 loads, 680 um) and ``g_lane[1].u_lane.u_state.background_next[4]``
(``_68160_`` o21ai_1 to o21ai_4). Setup repair found 25 endpoints inside its
margin, resized 5 cells and inserted 2 buffers; no hold miss. 119 nets were
routed again; the router needed 17 passes this time (2,675 violations after
the first, against 1,664 in the first round). The antenna checker counted 6
nets, and 17 diodes left none.

The flow's extraction of ``16_eco``: no pin over 0.9 ns but one SRAM address
pin at 0.90 ns, hold +0.05 ns, and setup at ss -0.100 ns (TNS -0.75 ns over
16 endpoints), every one a register of ``g_lane[6]``'s window reached from
``u_input_stage.event_time[84]`` through two buf_4 repeaters across the
block.

Third round (``17_eco``)
~~~~~~~~~~~~~~~~~~~~~~~~

``build/flow/logs/eco_final_17_eco.log``: no net over 0.9 ns. Setup repair
found 20 endpoints inside its margin and resized 2 cells (+0.054 ns in the
flow's reading before the route); no hold miss. 29 nets were routed again.

After the route (the reroute took three passes to 0 violations) the
antenna checker counted none. The flow's extraction of ``17_eco``: setup at
ss -0.008 ns on two of the same endpoints (``g_lane[6]``'s ``aged[173]``
and ``aged[220]``), hold +0.055 ns, no net over 0.9 ns but an SRAM address
pin and one gate input at 0.90 ns. The routes of the 29 nets took back
0.062 ns of the 0.054 ns that the repair had reported, so the fourth round
repairs with 0.1 ns, which the Makefile gives it.

Fourth round (``18_eco``)
~~~~~~~~~~~~~~~~~~~~~~~~~

``build/flow/logs/eco_final_18_eco.log``: one net listed, ``net8479``,
whose input buffer ``input8481`` was raised from buf_2 to buf_16 (a gate
input at 0.90 ns). Setup repair with 0.1 ns found 28 endpoints inside the
margin, resized 9 cells and inserted one buffer, and reached +0.080 ns in
its own reading; no hold miss. 71 nets were routed again (7 passes to 0
violations); the antenna checker counted 1 net, and 6 diodes and a route
left none. Make took 26 minutes for the round, the final database and the
GDS.

The flow's extraction of ``18_eco`` (the layout of every view and of the
sign-off run below): setup at ss +0.053 ns, hold +0.051 ns, no net over
0.9 ns but the SRAM address pin ``g_lane[6]...addr1[0]`` at 0.90 ns.

==================  ==========  ==========  =================  ============
Stage               Setup (ns)  Hold (ns)   Slew over 0.9 ns   Antenna nets
==================  ==========  ==========  =================  ============
``14_eco`` (r22)    +0.02       +0.05       16 nets, 2 over 1  3
``15_eco``          -0.073      +0.06       3 nets, 1 over 1   0
``16_eco``          -0.100      +0.05       none (SRAM pin)    0
``17_eco``          -0.008      +0.055      none (SRAM pin)    0
``18_eco``          +0.053      +0.051      none (SRAM pin)    0
==================  ==========  ==========  =================  ============

All figures of this table are the flow's own extraction (``flow/extract.tcl``)
read in an OpenROAD session set up as the rounds set it up; the antenna
counts are the last check of each round.

Names
~~~~~

A round names its repeaters and their nets after its stage
(``15_eco_repeater_0``). A name that starts with a digit is no Verilog
identifier, and ``write_verilog`` leaves it unescaped, so the first final
netlist of ``18_eco`` failed to compile in the source-switch simulation
(31 errors on 14 names). The final stage now renames every instance and net
whose name starts with a digit with the prefix ``eco_`` before it writes
any view (``FLW-0121``: 14 renamed). The round's script keeps its names
until it next changes, since an edit reruns every round.

Whole sign-off run (r23)
------------------------

``signoff run signoff/alnilam_cf.toml -j 8 --record`` on the final layout
(``18_eco`` through the final stage; ``runs/signoff.csv``), with the views
rebuilt from it and copied into ``views/`` and ``doc/integration_tables.rst``
before the run, and ``signoff/pending`` removed::

    SIGNOFF PASS alnilam_cf: 30 passed; not applicable: frozen, levels, faults, record

==========================================  ================================
Figure                                      r23 (late ECO rounds)
==========================================  ================================
Setup, high mode, ss / tt / ff (ns)         +0.044 / +2.642 / +3.615
Setup, low mode, ss / tt / ff (ns)          +3.831 / +4.794 / +5.211
Setup, shift mode, ss / tt / ff (ns)        +3.831 / +4.794 / +5.211
Hold, every mode, ss / tt / ff (ns)         +0.361 / +0.137 / +0.059
Clock-pin slew at tt (ps)                   126.9 (limit 150)
Clock skew, sign-off's figure (ns)          0.487
Port skew (ns)                              0.256
Static IR drop                              10.70 mV, 0.59%
Power (workload)                            116.4 mW, 45.8 mW in the SRAMs
Wire length                                 2.588 m, 420,950 vias
Placed cells                                52,643
Cell area (sign-off's figure)               423,431 um2
Router violations, deck DRC, LVS            0, 0, clean
Antenna                                     0 nets
Slew and capacitance                        no miss (electrical 28 of 28)
Mutants, overall / control                  93.3% / 90.0%
==========================================  ================================

The run took 20 minutes, most of it the deck's DRC (1,196 s). The release
run on the same layout, ``signoff run signoff/alnilam_cf.toml -j 8
--release``, gives ``SIGNOFF PASS alnilam_cf: 31 passed; not applicable:
frozen, levels, faults``: the record check compares the figures with
``runs/signoff.csv`` and passes.

The project's own checks on the same final database (``make own-checks``,
``build/make_own_s7.log``): clock insertion at ss 2.929 / 3.197 / 3.440 ns
(minimum, mean, maximum; limit 3.5) and skew 0.512 ns (limit 0.6) in the
high mode; low 3.377 ns and shift 3.351 ns at most; at ff 1.271 ns and
0.163 ns. Utilization 45.9% of 921,875 um2 placeable (47.7% with taps).
Scan shift passes on 16 chains (6,088 flops), the four-state reset passes
in its three cases, and the source switch passes without delays (13,391
phases of each kind, none under 6.000 ns; 7 switches each way). With the
extracted clock path the clk_core phases are 5.979 / 5.461 ns high / low at
ss and 5.991 / 6.009 ns at ff (report only, as before: the clock tree is
the one of r21).

Rebuild from an empty folder
----------------------------

A clean clone of commit e7a3d8f (the late round's first version) ran
``make signoff`` into an empty build folder beside this work, at a lower
priority. Every database it wrote through the global route equals the one
behind r23 byte for byte (SHA-256 of ``1_synth.v``, ``2_floorplan.odb`` to
``9_repair.odb`` and ``10_groute.odb``). Its detailed route does not: the
route behind r23 was continued from one that an earlier router call had
saved on the same global route (``FLW-0064`` in the stage's log; the
resume rule of ``flow/detail_route.tcl``, runs/r21), while the clean build
routed from the start (0 violations after its passes, 4 antenna nets after
its two repairs, as behind r23, but a different route). So the signed-off
layout is not what an empty build gives, and what the ECO rounds and
sign-off give on the clean build's route has not been seen.

Left as it is
-------------

- ``flow/eco_util.tcl`` holds the steps that the late rounds share, and
  ``flow/eco.tcl`` and ``flow/eco_sizing.tcl`` still hold their own copies
  (the duplicates tool lists them: 4 pairs, with those two and with the
  session setup of ``flow/global_route.tcl`` and the report of
  ``flow/repair_tree.tcl``). Moving them reruns the first two ECO rounds
  and everything after them.
- The late round is run four times. Each round's routes disturbed nets it
  had not edited (a diode moved by legalization, repeaters and resized
  cells that the router works around); the fourth round's setup margin of
  0.1 ns was chosen from the third round's loss of 0.062 ns, and the
  sign-off run read 9 ps less than the flow's extraction.
- ``15_eco``, ``16_eco`` and ``17_eco`` were made by versions of
  ``flow/eco_final.tcl`` that differ from the committed one only in comments,
  in where a round takes its stage names (the script's text, then the
  Makefile) and in the setup margin's default coming from the Makefile for
  the fourth round; their stamps were brought to the committed script's
  digest without reruns. A build from an empty folder reruns them.
