Designed clock tree for clk_core
================================

This run replaced the stock tree builder with the tree of the plan's Clocking
section, built by ``flow/clock_tree.tcl`` on the current placement
(``7_place.odb``) at 4 threads. It took 1 min 16 s. Figures come from
``scripts/clock_report.tcl``, one session for each mode and corner, with
placement parasitics and the SDC read again after the tree was built. The
tree does not meet the insertion or the skew budget yet, so the stage is
still a trial and stays out of ``make place``.

Where the stock tree lost its time
----------------------------------

We traced the slowest and the fastest sink of the stock trial at ss. The
ungated registers came out at 7.3 ns and the earliest gated registers at
5.6 ns:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Arrival at its end (ns)
     - Cause
   * - clk_pll pin to the switch's gate
     - 0.96
     - the builder buffered clk_pll twice, because the switch's synchronizers
       sat 630 um east of the gates
   * - gate, inverter and NAND3 of the switch
     - 2.03
     - the NAND3 drove two tree roots far apart, 0.184 pF with a 0.87 ns slew
   * - ten delay buffers on the ungated register tree
     - 4.91
     - balancing against the gated branches, 0.23 ns each
   * - five register-tree levels
     - 7.32
     -
   * - gated branch: three levels, sdlclkp_1, four levels
     - 5.62
     - the one-drive gates took 0.38 ns, and each gate's registers span up to
       1,000 um because the lanes are placed by connectivity

The last row is the main cause. Lane 7's registers lie between x = 549 and
1,606 um and between y = 8 and 530 um, and the sweep gate's span the whole
band, so no tree below a single gate reaches them in the 1.0 ns of the plan.

What the stage builds
---------------------

- The switch's 15 flops are moved under the switch, so clk_pll and clk_ref
  drive about 30 um of wire and the tool adds nothing there.
- Each of the 17 functional gates is cloned into every region that holds at
  least 24 of its registers, and once more for every 120 registers in a
  region. A region is a strip, or one SRAM column on one side of the band.
  This gives 71 gates, all sdlclkp_4, each at the centroid of its own
  registers. The clones share the enable and test-enable nets.
- Sinks are grouped by k-means into groups of about 20, each with a clkbuf_8
  leaf. Every gate drives its leaves through one driver beside it. Ungated
  registers and the 16 SRAM clock pins of a region hang on a clkbuf_1 and a
  driver in place of a gate, so every sink is at the same depth.
- Two clkbuf_16 roots beside the switch output each drive one trunk wire down
  the centre channel and one arm of the band, under a double-width,
  double-spacing rule on met3 and met4. The arms feed ten clkbuf_16 taps,
  one on each side of the band for each SRAM column and one for each strip.
- ``repair_design`` then buffers the enable nets. Unbuffered, the nand4_1
  behind lane 0's enable drove six clones with a 7.3 ns slew, and setup
  failed by 4.59 ns on the gates' GATE pins.

We tried ``clock_tree_synthesis -clk_nets`` on the tap and gate nets first.
It skips every net that touches a cell of its buffer list (CTS-0105), and with
smaller buffers listed it put three levels under a 14-sink tap and three or
four under each gate, which gave 6.6 ns. The leaves are therefore placed by
the script as well. ::

    [WARNING CTS-0105] Net "clk_tap_column010072" already has clock buffer clk_tap_column010072. Skipping...
    [INFO FLW-0082] functional clock gates sized up, 54 clones added, 71 gated nets
    [INFO FLW-0086] 349 leaf buffers, 10 region buffers
    [INFO RSZ-0038] Inserted 29 buffers in 23 nets.
    CLOCK insertion min 3.136 mean 3.513 max 3.933 ns, skew 0.797 ns
    CLOCK FAIL insertion delay 3.933 ns over 3.500 ns; skew 0.797 ns over 0.600 ns

Results
-------

.. list-table::
   :header-rows: 1

   * - Tree, mode, corner
     - Insertion min / mean / max (ns)
     - Skew (ns)
     - SRAM clock pins (ns)
   * - stock trial, high, ss
     - 5.619 / 6.552 / 7.417
     - 1.798
     -
   * - designed, high, ss
     - 3.136 / 3.513 / 3.933
     - 0.797
     - 3.138 to 3.739
   * - designed, low, ss
     - 3.163 / 3.541 / 3.960
     - 0.797
     - 3.165 to 3.766
   * - designed, shift, ss
     - 3.007 / 3.385 / 3.804
     - 0.797
     - 3.009 to 3.611
   * - designed, high, ff
     - 1.753 / 1.914 / 2.082
     - 0.329
     - 1.796 to 2.022
   * - designed, low, ff
     - 1.780 / 1.941 / 2.109
     - 0.329
     - 1.823 to 2.049
   * - designed, shift, ff
     - 1.624 / 1.785 / 1.953
     - 0.329
     - 1.667 to 1.893

The slowest sink at ss in the high-rate mode, against the plan's budget:

.. list-table::
   :header-rows: 1

   * - Stage
     - Arrival (ns)
     - Budget
   * - clk_pll pin through the switch (NAND3 output)
     - 0.807
     - switch 0.7
   * - trunk root (clkbuf_16, 0.319 pF) and wire
     - 1.470
     -
   * - tap (clkbuf_16, 8 loads) and wire
     - 2.236
     - trunk 1.8, reached at 1.43
   * - clock gate (sdlclkp_4)
     - 2.671
     -
   * - gate driver (clkbuf_8, 6 leaves)
     - 3.314
     -
   * - leaf (clkbuf_8) to the register
     - 3.933
     - leaves 1.0, used 1.70

Timing of the high-rate mode after the tree, with the SDC read again:

.. list-table::
   :header-rows: 1

   * - Tree
     - Setup WNS, ss
     - Setup TNS, ss
     - Hold WNS
   * - stock trial
     - -1.37 ns
     - -61.01 ns
     - -4.86 ns
   * - designed
     - +0.585 ns
     - 0
     - +0.037 ns (ss), -0.084 ns (ff)

The hold misses at ff are the input-port registers of the west strip
(``u_input_stage.event_time`` and ``event_spad``). They come from the minimum
input delay of 0 ns and need hold repair, which this stage does not run.

What is still over and why
--------------------------

- Insertion is 0.43 ns over at ss. The switch alone takes 0.81 ns, and the
  leaves take 1.70 ns because every region is up to 460 by 600 um, so every
  gate driver carries 0.2 to 0.4 pF of wire.
- Skew is 0.20 ns over at ss and within budget at ff. The spread comes from
  branches with one or two leaves and from the ungated regions, whose
  clkbuf_1 runs 0.2 ns faster than a gate. The two roots, the taps on both
  sides of the band and drivers sized by fanout took it from 1.27 ns (one
  root, one tap for each column) to 0.80 ns.
- Both figures follow from the lane placement. Lane regions that the placer
  keeps, as the plan's floorplan has them, would shrink each gate's leaves.
  That is the next change to try, in placement rather than in this stage.

Not checked: the trunk rule in the parasitics (placement estimates ignore
it), global and detailed routing of the tree, clock slew at every tree pin,
and equivalence of the netlist with cloned gates. The 238 ns slew on the
SCE pins of the output stage's slot registers was already in the placed
database and remains.

The report was shown to fail on a bad input twice. With a skew budget of
0.2 ns at ff it printed ``CLOCK FAIL skew 0.329 ns over 0.200 ns``, and on
the placed database without a tree it failed with 33.8 ns. Both exited with
status 1.
