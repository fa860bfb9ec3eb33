Repeater strips, met1 held back, and a route in rounds
======================================================

r15 and r16 left two problems on the frozen outline. Setup failed by 2 ns on
the half-cycle port 1 reads of lanes 4 and 5, because the repeaters of the far
SRAM data pins had no rows near them. And the detailed router did not
converge: 63,424 violations after its first pass and 45,594 after its second,
29,000 of them met1 shorts. This run changes the floorplan inside the outline,
the global route's layer adjustments and the detailed route stage, and takes
the result through the whole sign-off run.

Repeater strips
---------------

Beyond 100 um from the central region, each column channel now keeps a 10 um
strip of rows beside each SRAM (1,674 rows, 43,985 um2). The global placer
does not see them, so only repair puts cells there. The utilization after
global placement reads 42.4% of 865,912 um2 with the strips counted.

.. list-table::
   :header-rows: 1

   * - Run
     - After tree and repair (ns)
     - Global route (ns)
   * - r15, no strips
     - -0.56
     - -1.51, TNS -12.19
   * - strips, tree v3
     - +0.02
     - +0.02 (new adjustments)

No slew or capacitance miss is left at the SRAM data pins at global route.
The first early sign-off run on this floorplan failed placement, because
tapcell had put no tap in the 10 um rows::

    FAIL  placement  tapped_rows: 5.236 % (at most 2), of the rows lie over
          15 um from a tap, as a row at (1529.04, 1289.28)

The taps stage now gives each narrow row without a tap one at its west end,
and placement passes.

met1 in global routing
----------------------

With adjustments of 0.3, 0.2, 0.1 and 0.1 on met1 to met4 the global route
of r15 planned 937 mm of met1, which the detailed router could not build
among the cells' pins. We routed the r15 database again with met1 held back
further, at global route only::

    met1 0.6, met2 0.3, met3 0.1, met4 0.1     overflow 21,110
    met1 0.5, met2 0.35, met3 0.2, met4 0.15   overflow 16,064

The second set is now the flow's. Two thirds of its overflow lies over the
SRAMs, where nothing can route: the west-east wiring of the lanes does not
fit in the 307 um of the central region, and the router marks the nets that
it cannot take round the SRAMs instead. The first detailed routing pass on
the strips layout with these guides (6 threads, tree v3) ended at 56,702
violations, against 63,424 in r15, with met1 shorts down from 29,989 to
17,638 and met3 shorts up from 7,222 to 9,652::

    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
    Metal Spacing        0      0   5523      0   1137      0   3767      0   1548
    Short                0      7  17638     60   5194    200   9652    144   2691

The capacity of the central region, not the router's effort, limits the
route. Every wire between the west and east strips and the lanes, and most
of each lane's own wiring, runs west to east through it, on met1 and met3
alone.

The flow run
------------

The whole flow ran from the taps stage with the strips, the tap fix, the new
adjustments and the balanced tree of r17 (8 threads, ``make``). After the
tree and repair, setup was +0.27 ns and hold +0.07 ns at placement
estimates. Global route::

    met1            169608        114322           67.40%             4 /  1 / 9332
    met2            188508        143164           75.95%             2 /  5 / 1890
    met3            177352        112332           63.34%             4 /  1 / 3364
    met4            115615         43136           37.31%             1 /  3 / 156
    Total           651083        412954           63.43%            11 / 10 / 14742

Setup at global route was -0.18 ns (TNS -0.50 ns, lane 3 window registers),
hold +0.05 ns, with one slew miss of 1.60 ns.

The detailed route stage now works in rounds and saves each round with the
digest of its inputs, so that a stopped run resumes from its last round. A
round is ``-droute_end_iter 4``, which the router runs as five passes
(iterations 0 to 4). At 14 threads the first round took 73 minutes::

    [INFO DRT-0199]   Number of violations = 56739.    13:57
    [INFO DRT-0199]   Number of violations = 39703.    12:45
    [INFO DRT-0199]   Number of violations = 36716.    13:09
    [INFO DRT-0199]   Number of violations = 21729.    20:07
    [INFO DRT-0199]   Number of violations = 15813.     9:49
    [INFO FLW-0062] round 1: 14612 router violations listed

r15 stood at 45,594 after two passes. What is left after round 1 is spread
over the central region on every layer::

    Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
    Metal Spacing        0   1191      0    241      0   1975      0    916
    Short                0   4830      1   2557      1   2268      3   1546

The run was stopped during the second round to leave time for sign-off.
The round's own violation report was lost with it, because each round
deletes the report before it starts, so the ECO stage, which needs that
report, could not run. It would have passed a route with violations through
unchanged, so ``12_fill.odb`` was taken as ``13_eco.odb``. Fill, extraction,
the final views and the GDS ran by the flow's own scripts in a copy of the
build folder, from the saved round.

Before the ECO stage, extracted at ss in the flow's constraints, setup was
-0.730 ns (lane 7 window registers, whose routes detour round the
unfinished areas), hold +0.068 ns, and 124 slew misses.

Whole sign-off run
------------------

``signoff run signoff/alnilam_cf.toml -D build=... -j 10 --record`` on that
layout (runs/signoff.csv)::

    SIGNOFF OPEN alnilam_cf (not signed off): 23 passed; open: routing,
    antenna, drc, lvs, slack, electrical

Every failing check stands in signoff/pending. The SRAM data pins no longer
fail: the capacitance misses at ``dout1`` are gone, and the slack and slew
misses that remain lie on nets that the unfinished route detours.

.. list-table::
   :header-rows: 1

   * - Check
     - r16
     - This run
   * - slack, setup high ss
     - -2.063 ns, 418 endpoints, TNS -107.8 ns
     - -0.744 ns, 179 endpoints, TNS -47.86 ns (lane 7 window registers)
   * - slack, hold
     - +0.064 ns (ff)
     - +0.064 ns (ff)
   * - electrical
     - 170 pins over 1 ns at ss, SRAM ``dout1`` at 72.45 fF
     - 126 pins over 1 ns at ss (2.347 ns worst), 2 drivers over capacitance
   * - routing
     - 20,340 router violations
     - 13,932
   * - drc
     - 9,302
     - 8,936
   * - lvs
     - 1,547 shorts, 53 wires at SRAM edges
     - 253 shorts, 9,895 wires over SRAM edges
   * - antenna
     - 1,018 nets
     - 822 nets
   * - ir
     - 0.61%
     - 0.585% (10.53 mV)
   * - clocks
     - pass, 140 ps at tt
     - pass, 144 ps at tt

Setup in the other modes at ss is +4.222 ns, and hold at tt +0.144 ns. The
wires over the SRAM edges come from the global routes that cross the SRAMs:
the router began them there and had not moved them out after five passes.

The project's own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - r16
     - This run
   * - insertion at ss, high / low / shift (ns)
     - 3.559 / 3.590 / 3.503
     - 3.480 / 3.513 / 3.426
   * - skew at ss / ff (ns)
     - 0.737 / 0.275
     - 0.718 / 0.264
   * - utilization, final
     - 51.1% of 821,927 um2
     - 48.2% of 865,912 um2
   * - scan shift, four-state reset, switch without delays
     - pass
     - pass (16 chains, 6,088 flops)
   * - annotated switch phase, ss / ff (ns)
     - 5.995 / not measured
     - 5.996 / 5.999 (report only)

The earliest clock sink is the core reset synchronizer's output stage at
2.763 ns, alone on its leaf, which the balancing step of r17 does not reach,
so the skew stays over 0.6 ns. Insertion in the low-rate mode is 13 ps over.

What is open
------------

The route is the limit. With met1 held back, global routing shows that the
central region cannot carry the west-east wiring on met1 to met4, and the
router's remaining violations and the wires over the SRAMs follow from that.
A stopped route now resumes from its saved round, but unless the central
region's west-east demand falls, more passes will not clear it. The
candidates are lane fences and fewer west-east wires per lane. Lane fences
failed in r02, and a trial in this run with each lane fenced in its half of
the central region for global placement only went the same way: the placer
raised each fence's target density to 0.74 to 0.81 (GPL-0302), detected
divergence and fell back to an iteration with 19.4% overflow, and the trial
was stopped. The early sink and the last 13 ps of
insertion need a delay cell at the reset synchronizer's leaf and one stage
less on the far north-west branch. Not run: the ECO stage (see above), and
antenna repair, which waits for a clean route.
