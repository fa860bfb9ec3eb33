ECO 1 on a stand-in of the released layout
==========================================

ECO 1 (error flags reported per frame) is a script on release 1.0's final
database. That database was being rebuilt from an empty folder at the same
time and had reached the first late ECO round when this record was written,
so the ECO was run on stand-ins made from the same build: the global route
``10_groute`` with fill, and the first detailed route ``11_route`` with fill
(both copied outside the build folder). The stand-ins have the release's
netlist, placement, clock tree and scan chains, but not its late repairs, so
their timing says nothing about the ECO's and was not read.

The edit
--------

``eco/eco1/obeyed_cone.py`` found the obeyed-frame-start signal in the
netlist synthesized from the changed RTL (``make -C build/eco1/src synth``,
1 min 30 s): net ``_25805_``, active low, shared by the next states of all
eight changed registers, 12 gates, reading the six frame-state bits,
``valid_q[0]``, ``cfg_q``, ``offered_ready_q`` and ``event_cluster[6:7]``.
Two syntheses gave the same gates.

``eco/eco1/eco1.tcl`` on the ``11_route`` stand-in (15 s):

::

    flag 0: u_input_stage.stat_error\[0\]$_SDFF_PN0_ (sky130_fd_sc_hd__sdfxtp_2) drives stat_error[0] through 2 port buffers
    flag 0: next state on net _00130_; 1 next-state loads of the output: _36843_/A
    reset: 10 nets carry reset_n from u_core_reset_sync.u_release_sync.data_out$_DFF_PN0_ through buffers
    obeyed frame start: 12 gates copied from the synthesized change, net eco1_obeyed_net_11 active low
    flag 0: u_input_stage.error_q\[0\]$_SDFF_PP0_ gathers, clock net9601, scan enable net9820
    scan: chain 4 takes the gathering flops after u_threshold_unit.quads_carry_q\[13\]$_DFF_P_ (position 225), 18 um from the flags
    47 fillers gave way
    52 nets to route
    25 cells added

Each new cell went to the nearest free run of fillers, 0.3 to 12.1 um from
the centre of the pins it connects. No start cell moved. Chain 4 grew from
381 to 385 flops.

The first run stopped on ``ANTENNA_650/DIODE reads flag 0 outside its next
state, port and chain``: the release's antenna diodes hang on the flags'
outputs. Diodes now stay on the wire they guard.

The logic, proved
-----------------

On the ``10_groute`` stand-in with the edit,
``signoff run signoff/alnilam_cf_eco1.toml --only equiv,rtl,structure,crossings,gatesim``
with the stand-in as the build folder passed all five checks: ``equiv``
against the netlist synthesized from the changed RTL (6 of 6, 95 s),
``rtl`` against the changed RTL (6 of 6), ``structure``, ``crossings`` and
``gatesim`` (24 of 24: the patched bench on the synthesized and the edited
netlist from three random starts and from all ones). The first try failed
in every netlist reader (``Cannot add cell \eco1_period_end because a signal
with the same name was already created``), and the select gate now has a
name of its own.

``eco/eco1/both_ways.py`` on the same pair passed: the patched bench passed
12 of 12 runs on its own synthesized netlist and failed 7 of 12 on the
stand-in's release netlist (``frames``, ``errors``, ``reset_core``,
``reset_clock``, ``reset_both``, ``switch``, ``sweep``; first, ``errors``
segment 1 cycle 5, ``stat_error`` expected 0x0, actual 0x8), and release
1.0's bench passed 12 of 12 on its own netlist and failed 5 of 12 on the
edited one (``errors``, ``reset_core``, ``reset_clock``, ``reset_both``,
``switch``). Given the release netlist in place of the edited one, the
check failed as it must: ``both_ways: FAIL release 1.0's bench on the ECO's
layout: every run passes on the other layout's netlist``, exit 1.

The route, not converged
------------------------

Two ways of routing the 52 nets were tried on the ``11_route`` stand-in:

=========================================  ======================  =====================================
Route                                      Violations by pass      Outcome
=========================================  ======================  =====================================
whole block after the edit, as the         1,936, 979, 945, and    stopped in the fourth pass: the
release's late rounds route                758 at 70% of the       rip-up reached far beyond the edit
                                           fourth
changed nets alone, 47,710 other nets      1,849, 1,200, 1,050,    99 and 185 in the last two of 39
held as special wiring (866,697 shapes)    408                     passes, stopped
the same, with the 282 nets whose li1 to   8,879, 4,974            stopped
met2 wires lie within 2 um of a new cell
routed again too
=========================================  ======================  =====================================

With the other nets held, nearly every violation is a short or a spacing
fault between a changed net and a held one (``event_cluster[6]`` against
``net8014``, ``eco1_obeyed_net_6`` against
``g_lane[0].u_lane.u_window.history[76]``), on met1 and met2: the router
draws the changed nets through the held wires instead of around them. A
fourth try held the 18 register, reset, leaf and scan-enable nets that only
gain pins with their wires, and stripped only the 9 nets that lose one: 4,889,
2,759 and 2,272 violations in its first three passes, stopped.

The release's own first ECO round, running in the same build meanwhile with
the whole-block route, went 6,763, 2,022, 1,648, 564, 209, 46 and 45 in its
first passes, and its rounds end at 0. The ECO script therefore routes as
those rounds do: the changed nets lose their wires, and the router starts
from every other net's wires and may move neighbours; the nets it moves are
counted by the frozen check (``nets_rerouted``). The held-net variants are
not kept.

Open
----

- The committed script's whole-block route on the ``11_route`` stand-in
  ended with no router violation after 13 passes (1,936, 979, 945, 419, 245,
  223, 152, 76, 15, 15, 13, 13, 0; 34 minutes beside the release build's own
  round). The antenna checker then counted 94 nets over the ratio, most of
  them the stand-in's own: its first route precedes the release's two
  antenna repairs, which left none. The script's repair of them was still
  running when this record was written, so no routed ECO database,
  extraction, GDS, views or sign-off run of ECO 1 exists yet.
- The goals in the ECO's configuration are the change's own counts: 25
  cells added, none removed or moved, 52 nets rerouted. Nets that the router
  moves beyond the 52 will fail the last one, and are not counted yet.
- Timing, insertion delay and skew of the ECO were not measured, and the
  views, the frozen check and the ECO's own checks were not run.
- The stand-ins are not the released layout. The queries found the same
  registers, leaf nets and chain in both stand-ins; the final layout has
  the late rounds' repeaters and resized cells in addition.
