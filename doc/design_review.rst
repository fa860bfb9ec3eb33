Design review
=============

The plan was reviewed twice by reading, before design work, by engineers who
had no part in it and who had only the requirements and the plan. Each row is a
failing case they showed, with the fix that went into the plan or the
specification and the test or run that covers it. The bench runs are named as
in ``design.json`` (``+test=NAME``). No requirement was eased by a fix.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A lane's last event, delayed three cycles, reached the pins after the
       frame-end packet and was dropped as outside the frame.
     - serious
     - A frame stays open on every lane for three cycles after the frame-end
       packet (closing state).
     - bench ``frames``; model test of the frame timing
   * - F2
     - Power-up in low-rate mode with the PLL stopped: the clk_pll side of the
       switch was never cleared, so clk_ref was never enabled.
     - serious
     - The switch's own flip-flops are cleared asynchronously by
       ``clk_rst_n`` and released through each source's synchronizer.
     - bench ``reset_clk``; four-state reset simulation with clk_pll held
   * - F3
     - A disorder of t = 6, 4, 5, 3 in four cycles, with the read issued from
       the input register, made five events wait and gave an eleven-cycle
       latency.
     - serious
     - The bound is stated per event; the SRAM read is issued from the pins,
       so at most four events wait and none waits over six cycles.
     - model's exhaustive test over eight-event patterns; RTL assertions;
       bench ``disorder``
   * - F4
     - A window change took effect before the lanes drained, so a pair of the
       old frame was judged with the new window.
     - serious
     - Shadow values become active at a fixed cycle after frame end, just
       before the sweep.
     - bench ``config``
   * - F5
     - The last-released timestamp and the repeat history carried into the
       next frame and dropped or matched its events.
     - serious
     - Both are cleared at the start of the sweep.
     - bench ``frames``
   * - F6
     - One time-ordered stream gave two outputs under two delay patterns,
       because the repeat check ran on arrival.
     - serious
     - The repeat check runs at release against the last SORT_DEPTH released
       events; the reorder part has four entries at every depth.
     - bench ``delays``; model test of two delay patterns
   * - F7
     - Rotated SRAMs have west-east met4 supply bars that a regular met5 strap
       missed, leaving the SRAM unpowered.
     - serious
     - A macro grid lays a met5 strap along each supply bar, joined by via4.
     - power grid stage; sign-off's macros, grid and ir checks
   * - F8
     - The outline ignored the SRAM keep-outs and reached 108% utilization
       with the platform's halo.
     - serious
     - Utilization counts the placeable core only; keep-outs and channels are
       fixed before the core is sized.
     - CI floorplan check
   * - F9
     - The clk_core insertion delay reached about 4.0 ns at ss through a mux
       behind the switch.
     - serious
     - scan_clk enters the switch as a third gated input; the switch sits at
       the clock pins; a designed trunk and H-tree.
     - clock-tree trial; insertion and skew script
   * - F10
     - The plan had the SRAM pin sides wrong, so the port 1 address faced the
       block edge. Turned by 270 degrees to correct it, the SRAMs then left a
       central region 307 um high, which could not carry the west-east
       wiring (global route overflow 14,742, runs/r18).
     - minor
     - Pin table corrected. The rows stand unrotated against the core edges
       (north R0, south MX), the south edge in R0, which holds nearly every
       pin, faces a central region 428.5 um high, and repeater strips in the
       outer channels serve the far-side pins. Chosen over the same rows
       without strips, which left 248 read data pins over their capacitance
       limit (runs/r20). The block now routes to 0 router violations, and
       the deck's DRC and LVS are clean on it (runs/r21).
     - CI floorplan check; global route report (runs/r20); whole sign-off
       run (runs/r21)
   * - F11
     - The OR and mux of the switch fell slower than they rose, leaving a
       5.5 ns low phase at ss.
     - minor
     - Balanced inverting OR and no mux; phases measured at the switch output.
     - source-switch simulation; sign-off pulse-width slack

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A switch early in the frame gap stopped clk_core while late events of
       the frame and a frame-start packet could still arrive.
     - serious
     - The filter acts on ``clk_sel`` only in the gap state after the sweep,
       with ``tdc_ready`` held at 0 from before the old source stops until the
       new one runs.
     - bench ``switch``; source-switch simulation
   * - R2
     - ``clk_rst_n`` in traffic could cut a clk_core pulse while the filter
       stayed out of reset, and ``tdc_ready`` stayed at 1.
     - serious
     - ``clk_rst_n`` also resets the filter through the asynchronously cleared
       core reset synchronizer, and forces ``tdc_ready`` to 0 at once; the
       SRAMs are rewritten by the initialization.
     - bench ``reset_clk``
   * - R3
     - A 10% derate on the typical-only SRAM view does not represent ss, so
       the E2 capture could sign off and fail.
     - serious
     - The constraints derate the SRAM arcs by the kit's measured standard-cell
       delay ratio to typical at each corner; figures resting on it are
       estimates.
     - flow timing at ss and ff
   * - R4
     - Whether a window packet just after frame end applied to the next frame
       depended on whether late events arrived.
     - serious
     - The shadow is copied at a fixed cycle, c+16; packets up to c+13 count.
     - bench ``config``; model test of the frame timing
   * - R5
     - Reversing ``clk_sel`` during a switch could enable both sources and
       leave a 0.5 ns low phase.
     - serious
     - Both sides follow one registered request, which changes only once the
       previous switch has completed.
     - bench ``switch``; source-switch simulation

ECO 1 review
------------

ECO 1 changes ``stat_error`` on the signed-off layout of release 1.0 (interface
note, section "Error flags"). The rows are the failing cases shown against
the change and its method before the RTL patch and the ECO script were
written. The bench runs named here are those of the patched copy.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Sticky flags: after the first error every later frame reads as faulty,
       and clearing them takes a reset, which drops a frame and reinitializes
       every cluster.
     - serious
     - The change itself: flags are gathered over frame periods and reported
       at each obeyed frame start, stable for a whole period.
     - bench ``errors``, ``frames``, ``sweep``; model tests of the period rule;
       sign-off run of the ECO on its final netlist (gate-level bench,
       equivalence with the patched RTL; runs/r26)
   * - E2
     - A clear of the live flags at a frame start loses the errors raised
       between the firmware's read and the clear, and at the minimum frame gap
       the complete flags of a frame and its sweep stand for one cycle.
     - serious
     - The reported set is loaded at the obeyed frame start from the gathering
       set, and gathering restarts after the start's own cycle, so no error
       falls between the two sets.
     - bench ``errors`` and ``frames`` (errors before, in and after the start
       cycle, consecutive periods)
   * - E3
     - A frame start dropped while ``tdc_ready`` is 0 (initialization, sweep,
       a source switch in the gap) sets flag 0, not flag 3, and would end a
       period if "ignored" meant any start that is not obeyed.
     - moderate
     - Obeyed is defined as accepted in the gap state. A dropped start sets
       flag 0 and an ignored one flag 3, and neither ends a period.
     - bench ``sweep``, ``switch`` and ``frames``
   * - E4
     - The own source-switch check takes its cases from the tree it runs in,
       and the case generator kept flag 0 sticky, so release 1.0's switch case
       fails on the ECO's netlist and a regenerated case would fail on the
       patched RTL.
     - moderate
     - The generator's expectation is part of the patch, and the ECO's own
       checks run from the patched copy.
     - own checks of the ECO (``make eco1-own-checks``, source switch among
       them; runs/r26)
   * - E5
     - The release's wire-stripping step also strips every net with a
       non-default rule, the clock trunk included, whose insertion margin is
       62 ps and hold margin 60 ps at ff; editing that step would rerun
       release 1.0's late ECO rounds.
     - serious
     - The ECO strips only the nets whose pins it changed, with its own step,
       and stops if one of them carries the trunk rule.
     - ECO script (``eco/eco1/eco1.tcl``); frozen check of the ECO's sign-off
       run and its own insertion and skew figures (runs/r26)
   * - E6
     - Extraction before the database is written drops the router's patches.
     - serious
     - The ECO ends with the release's final stage unchanged: database and
       DEF first, then extraction in sessions of their own, then the GDS.
     - ``make eco1``; the ECO's DRC and LVS in its sign-off run (runs/r26)
   * - E7
     - The detailed router moves any regular net to clear its violations,
       stripped or not: on a stand-in of the released layout the ECO's
       whole-block route left 1,193 nets with other wires, all six nets with
       the trunk rule among them, whose wires set the insertion and hold
       margins of E5.
     - serious
     - The ECO holds the six nets as special wiring through its route and
       antenna repair (their guides cleared, since the router stops on a
       special net with guides) and attaches their own wires again
       afterwards. Other neighbours may still move, and the frozen check
       counts them.
     - own check ``make eco1-clock-wires`` (``eco/eco1/clock_wires.py``),
       which failed on the unheld stand-in route and passed on the held one
       (runs/r26)
   * - E8
     - The copied gates of the obeyed frame start read the frame-state and
       input registers' outputs directly, each gate at the centre of its own
       pins: the first layout of the change missed setup by 1.880 ns at ss,
       through the chain of gates strung over 400 um, and by 0.431 ns into
       lane 0, since ``offered_ready_q`` (``sdfxtp_1``) had gained a long
       branch.
     - serious
     - Each register the gates read drives a tap buffer placed beside it,
       each gate stands at the centre of its pins, and every gate of the
       obeyed frame start and the period-end gate take the ``_4`` size
       (gates kept together around the taps left the route unconverged).
     - the timing of the ECO's layout in its sign-off run (runs/r26); the
       obeyed-frame-start path met setup on the third layout
   * - E9
     - Each flag's hold multiplexer and clear gate, placed at the centre of
       their pins, are pulled away from the flag by the period-end net and
       the flag's own output: on the third layout flag 2's next-state gate
       (``a21oi_1``) drove wires to cells 150 and 210 um away, and
       ``stat_error[2]`` missed setup by 0.58 ns.
     - serious
     - Each multiplexer and gathering flop stands beside its flag register
       and each clear gate beside its gathering flop.
     - the fourth layout's timing in its views' check: setup +0.040 ns at ss
       in the high mode, hold +0.060 ns at ff, every mode and corner met
       (runs/r26)
   * - E10
     - The four gathering flops joined one chain in a row, so that flop 2
       drove flop 3's scan input 450 um away (160 fF and a 2.32 ns slew at
       ss), and the copied ``nor3_4`` of the obeyed frame start drove a
       327 um wire with a 1.27 ns slew: the fourth layout failed sign-off's
       slew and capacitance limits.
     - serious
     - Each gathering flop follows its own flag in the flag's chain, whose
       successor stands within 20 um; a copied NOR3 or NOR4 whose output
       pins lie more than 150 um apart drives a ``buf_4`` beside it.
     - sign-off's electrical check on the ECO's layout; own scan-shift check
       of the ECO (runs/r26)
   * - E11
     - Sign-off's ``at_mean_arrival`` names the register nearest the mean
       clock arrival in the hand-off SDCs; the four new sinks moved the mean
       by under a picosecond, so the ECO's SDCs named other registers than
       release 1.0's, which they must equal.
     - moderate
     - The ECO's constraints keep release 1.0's registers by name and stop
       when one is missing or lies more than 10 ps from the mean (0.9 ps at
       most with extracted parasitics, 6.0 ps without).
     - sign-off's rebuilt check of the ECO's SDCs; the SDC stopped with a
       tolerance of 0.1 ps (runs/r26)

Release 2.0 review
------------------

Release 2.0 is a new layout of release 1.1's function for the production
tape-out, with spare cells for metal-only changes and a closure that must
leave headroom (runs/r27). The review read the plan for it against the
requirements, the run records and sign-off's documentation. Rows marked
"not run yet" name the check that will cover them on release 2.0's final
layout, which does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Spare flip-flops on no chain fail the own scan-shift check, which takes
       every scan flip-flop of the netlist, and a spare on a clock leaf would
       cost insertion delay (release 1.0 kept 62 ps of the 3.5 ns) or skew.
     - serious
     - Every spare input is tied through a spare tie cell, the flip-flops'
       clock, data, scan-in and scan-enable pins included. All spares share
       the prefix ``spare_``, scan stitching and the scan-shift check leave
       out exactly that prefix, and the spare-cell check proves the
       flip-flops fully tied.
     - own scan-shift and spare-cell checks on the final layout (not run
       yet); the spare-cell check's failing run on a DEF with one group
       removed; sign-off's equivalence, structure and crossings checks on a
       stand-in with spares (runs/r27)
   * - P2
     - The lock now holds release 1.1's bench, so a rebuild of release 1.0
       or 1.1 beside the lock fails its lock check, and folding ECO 1 into
       the RTL while its make rules remain breaks CI, since the patch no
       longer applies.
     - serious
     - Earlier releases are rebuilt from their commits in a checkout with no
       lock beside it (README, "Building an earlier release"). The fold, the
       lock copy and the removal of ECO 1's rules, configuration and CI part
       land in one commit with ``make test`` green.
     - CI (``.ci/run``) on a clean clone of that commit, f952aec: 4 of 4
       parts passed
   * - P3
     - "At least as in release 1.0" on every mode, corner and hold adds bars
       above the requirements that could block the release.
     - moderate
     - One goal is added, sign-off's setup slack in the high mode at ss of at
       least +0.100 ns; every other mode, corner and hold is reported beside
       release 1.0's figures. If three attempts miss the goal, the layout is
       signed off against the requirements with that row pending, and no
       release run is made.
     - the release run (not run yet)
   * - P4
     - Sign-off's rebuilt check compares committed views with views of the
       same layout, so it cannot show that release 2.0 is a drop-in for the
       chip, and the LEF's antenna areas follow the layout.
     - serious
     - Release 1.x's LEF abstract stays in the tree as the reference, and an
       own check compares release 2.0's built LEF with it: outline, pin
       names, directions, uses, layers, shapes and order must be equal, and
       antenna areas and every other difference are listed.
     - own LEF check on the final layout (not run yet); its passing runs on
       release 1.x's LEF and its failing runs on a moved rectangle, swapped
       pins, a changed size and a changed direction (runs/r27)
   * - P5
     - "Within one session" named no time, and with two ECO rounds r26's
       machine would need about 6 h 25 min with the release run.
     - moderate
     - A bound of 6 hours at r26's speed, with a budget for each stage; the
       own checks run beside the recorded sign-off run, and the Makefile
       writes each stage's time.
     - the run record of the release build (not run yet)
