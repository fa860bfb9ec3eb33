clk_core insertion delay and skew at ss
=======================================

The routed and extracted layout of tree v3 missed the insertion budget in
every mode at ss (3.559 ns high, 3.590 ns low, 3.503 ns shift, limit 3.5 ns)
and the skew budget by 0.137 ns (0.737 ns, limit 0.6 ns). The fast corner
passed (1.349 ns worst, 0.275 ns skew). Because extraction adds to the
placement estimate, this run aims at 3.35 ns and 0.50 ns at placement
estimates, in every mode, with the tt clock slew limit of 150 ps kept.

The trials ran ``flow/clock_tree.tcl`` at 2 threads on the frozen outline's
scan-stitched placement (``7_scan.odb``), whose tree geometry matches the
last run. Insertion and skew come from ``scripts/clock_report.tcl`` with
placement parasitics, one session for each mode and corner. Slews are read at
tt with placement parasitics at every input pin of the clock network, as in
the record of tree v3.

Where the time goes
-------------------

On this placement tree v3 reads 3.497 ns at ss in the low-rate mode and
0.591 ns of skew. The latest sinks hang below the two far tap groups (lane 0
in the west strip and column 0, and the output stage in the east strip). Each
far tap group is one clkinv_16 that drives the taps of two columns, north
and south of the band. On the last routed layout that net carried 0.23 pF
and gave the tap inputs a 0.24 ns edge at ss, which slowed the taps behind
it as well (extracted, high-rate mode)::

    clk_band_west_far/Y     (clkinv_16)   0.216 pF   0.265 ns   1.646
    clk_tap_group_1/Y       (clkinv_16)   0.227 pF   0.305 ns   1.999
    clk_tap_west_north_1/X  (clkbuf_16)   0.115 pF   0.427 ns   2.453

The earliest sinks are the switch's own synchronizers and a few lane 1
registers in the centre channel. Their branch and distribution buffers carry
one or two loads, so they switch 0.1 to 0.15 ns sooner than a loaded one.

What the stage builds now
-------------------------

- Each far tap group has two clkinv_16, one for the taps north of the band
  and one for those south of it, 10 um either side of the band centre. The
  far band net then carries two inverter inputs. To keep its edge under
  150 ps at tt the far groups stand at most 520 um from the trunk, where they
  stood at 700 um, and the west far group's wire to the strip column moves
  onto the two tap group nets.
- Taps are buf_16, which switches 0.05 ns sooner than a clkbuf_16 at ss.
  Its larger input (0.013 against 0.0075 pF) is carried by the split far
  groups.
- A new balancing step times the built tree at ss with placement estimates.
  A distribution buffer whose earliest sink comes more than 0.22 ns before
  the mean arrival gets the slowest of buf_12, buf_8, buf_6, buf_4, clkbuf_4,
  buf_2, clkdlybuf4s18_2 and clkdlybuf4s25_2 that keeps its latest sink at
  the mean and the edges at its loads within 0.2 ns at ss. On this placement
  that swapped six distribution buffers (five clkdlybuf4s18_2, one buf_4).
  A master swap keeps every sink at its depth.
- The tree check (FLW-0087) now runs after the balancing step. Every
  clk_core sink is still eight stages below the switch, behind four
  inverters.

Tool lines from the final stage run::

    [INFO FLW-0084] tap group 1 at x 516 um, west far, columns 60.26 314.67
    [INFO FLW-0084] tap group 3 at x 1556 um, east far, columns 2002.28 1747.77
    [INFO FLW-0088] tree cells moved by legalization at most 160.3 um
    [INFO FLW-0089] clk_core mean arrival 3.228 ns at ss, 6 distribution groups slowed
    [INFO FLW-0087] 6111 clk_core sinks, each 8 stages below the switch, 1142 tree cells
    OVER150 1 of 7272, worst 0.165 at g_lane\[5\].u_lane.u_state.u_sram.u_macro/clk0 (parasitics placement, tt_025C_1v80)
    CLOCK low ss_100C_1v60 insertion 3.041 / 3.259 / 3.395 ns (limit 3.50), skew 0.354 ns (limit 0.60) PASS

The tree has 1,142 cells against 1,140: 847 gate copies as before, one
clkinv_8, 13 clkinv_16 (two more), 32 buf_16 taps in place of clkbuf_16,
150 buf_16 branch and distribution buffers, 77 clkbuf_8, 16
clkdlybuf4s18_2 at the SRAM clock pins, and the six slowed distribution
buffers. The stage took 149 s against 87 s at 2 threads. The balancing step
takes about a minute, because every trial swap starts a timing update.

Results
-------

Placement estimates, before (tree v3) and after:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Before: min / mean / max (ns)
     - Before: skew (ns)
     - After: min / mean / max (ns)
     - After: skew (ns)
     - After: SRAM clock pins (ns)
   * - high, ss
     - 2.877 / 3.289 / 3.467
     - 0.591
     - 3.011 / 3.229 / 3.365
     - 0.354
     - 3.031 to 3.365
   * - low, ss
     - 2.907 / 3.319 / 3.497
     - 0.591
     - 3.041 / 3.259 / 3.395
     - 0.354
     - 3.061 to 3.395
   * - shift, ss
     - 2.817 / 3.229 / 3.407
     - 0.591
     - 2.951 / 3.169 / 3.305
     - 0.354
     - 2.971 to 3.305
   * - high, ff
     - 1.120 / 1.288 / 1.388
     - 0.268
     - 1.148 / 1.262 / 1.343
     - 0.194
     - 1.189 to 1.343
   * - low, ff
     - 1.134 / 1.302 / 1.402
     - 0.268
     - 1.162 / 1.277 / 1.357
     - 0.194
     - 1.204 to 1.357
   * - shift, ff
     - 1.099 / 1.267 / 1.367
     - 0.268
     - 1.127 / 1.241 / 1.321
     - 0.194
     - 1.168 to 1.321

Clock slew at tt and timing after ``flow/repair_tree.tcl`` (high-rate mode,
placement estimates, one corner for each session):

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock pins over 150 ps at tt
     - Worst clock slew at tt (ns)
     - Setup WNS / TNS, ss (ns)
     - Hold WNS, ss (ns)
     - Hold WNS, ff (ns)
     - Max transition misses, ss
   * - before
     - 1 of 7,270
     - 0.165 (lane 5 SRAM clk0)
     - -0.553 / -1.582
     - +0.469
     - +0.082
     - 2 (worst 1.047 ns)
   * - after
     - 1 of 7,272
     - 0.165 (lane 5 SRAM clk0)
     - -0.464 / -1.585
     - +0.413
     - +0.076
     - 2 (worst 1.047 ns)

The worst setup path in both is lane 5's SRAM read (falling edge) into
``u_window.aged[225]``. Repair added 175 hold buffers after the new tree
against 194 after the old one. The two transition misses are the same
signal net in both (``place8515``), not a clock net. Of the clock pins,
the next worst after the SRAM pin are the far tap group inputs at 0.148 and
0.149 ns, where tree v3 had 0.147 ns.

The latest sink at ss in the high-rate mode is still lane 0's SRAM clk0:

.. list-table::
   :header-rows: 1

   * - Stage
     - Arrival, before (ns)
     - Arrival, after (ns)
   * - switch NAND3 output
     - 0.955
     - 0.955
   * - root clkinv_8
     - 1.160
     - 1.160
   * - trunk clkinv_16
     - 1.403
     - 1.403
   * - far band clkinv_16
     - 1.707
     - 1.704
   * - tap group clkinv_16 (north half after)
     - 2.013
     - 1.982
   * - tap (clkbuf_16 before, buf_16 after)
     - 2.413
     - 2.312
   * - branch buf_16
     - 2.723
     - 2.621
   * - distribution buf_16
     - 3.043
     - 2.941
   * - SRAM clkdlybuf4s18_2
     - 3.467
     - 3.364

The split tap group and the faster tap take 0.10 ns off this path. The
first four stages are unchanged, and the switch alone takes 0.955 ns of the
3.5 ns budget, against the plan's 0.7 ns.

What failed
-----------

- Tap and branch levels as clkinv_8 (six inverters from the switch), with
  every tap group split, cut the worst insertion to 3.320 ns in the
  low-rate mode, but put 15 clock pins over 150 ps at tt (0.182 ns worst),
  because an inverter's input is 3 to 5 times a buffer's. With clkinv_8
  half groups and two branches to a tap, the tap inputs reached 0.217 ns.
  Both were dropped.
- Splitting the far groups with the band reach left at 700 um gave
  3.431 ns but put the four far tap group inputs at 0.174 ns at tt. Half
  groups of clkinv_8 kept the slew but gave back the gain (3.479 ns).
- A clkinv_16 root made every sink 0.037 ns later, because the switch's
  NAND3 then drives twice the load.
- Distribution groups of seven in place of ten (163 distribution and 70
  branch buffers) left lane 5's SRAM clk0 at 3.680 ns at ss and 0.474 ns
  of slew at tt.
- Splitting late distribution groups in two under their branch buffer
  loaded the branch (0.109 pF with six loads), and the worst insertion rose
  to 3.419 ns. Splitting late gate copies in two gave 3.465 ns and 72 more
  clock pins over 150 ps (0.206 ns worst, at a new copy's CLK).

What is still over and why
--------------------------

- The worst insertion at placement estimates is 3.395 ns in the low-rate
  mode and 3.365 ns in the high-rate mode, against the 3.35 ns aim. Only
  the shift mode (3.305 ns) meets it. Tree v3 read 3.559 ns extracted on
  the last routed run and 3.467 ns at placement estimates here, so the
  low-rate mode may land near 3.49 ns extracted, under the 3.5 ns limit
  with almost no margin. About 285 sinks lie above 3.35 ns in the low-rate
  mode, below the far groups' north taps and two column taps. Every stage there already uses the largest cell of
  its kind, and each stage is loaded close to the tt slew limit, so a
  further cut needs a shorter path (fewer stages, or a switch faster than
  its present 0.955 ns) rather than resizing.
- Skew is 0.354 ns at ss and 0.194 ns at ff, which meets the 0.50 ns aim.
- Setup at ss after repair fails before and after the change by about 0.5
  ns on the SRAM half-cycle read, with the same TNS. The change moved the
  WNS by 0.089 ns in its favour. Hold at ff passes with 6 ps less margin.

Not checked: insertion, skew and slew on global-routed or extracted
parasitics, the trunk rule in the parasitics, and equivalence of the netlist
after the master swaps. The tree check FLW-0087 now runs after the
balancing step and passed.

The balancing step stops if a sink has no clk_core arrival, because it
would otherwise balance on part of the tree. With the timing arcs of one
leaf buffer disabled ahead of it, the stage stopped with exit status 1::

    [ERROR FLW-0092] u_clock_switch.u_select_sync.stage1$_DFF_PN0_/CLK has no clk_core arrival
