Clock tree for a 150 ps clock edge at tt
========================================

Sign-off's clock check holds every clock pin to a slew of 150 ps at the
typical corner (tt_025C_1v80). The tree of the previous run met the insertion
and skew budgets but was built for ss delay only, and most of its clock pins
were far over that limit. This run rebuilds ``flow/clock_tree.tcl`` so that
every net of the tree stays within the load that its driver can switch in
150 ps, and keeps insertion delay and skew inside the plan's budgets
(Clocking). The stage was run at 4 threads on the scan-stitched placement of
the new floorplan (``7_scan.odb``) and took 1 min 25 s to 1 min 43 s,
against about 1 min 10 s for the previous tree.

Slews are read at tt with placement parasitics (``estimate_parasitics
-placement`` with the platform's wire RC), at every input pin on a clock net:
register CLK, SRAM clk0 and clk1, clock gate CLK, the tree's own buffers and
inverters, and the clock pins of the switch. Insertion and skew come from
``scripts/clock_report.tcl``, one session for each mode and corner.

Where the edges were lost
-------------------------

On the routed and extracted layout of the old floorplan, 5,705 of 6,453 clock
pins were over 150 ps at tt. Placement parasitics show the same picture on
the new floorplan (5,246 of 6,549 pins over):

.. list-table::
   :header-rows: 1

   * - Net
     - Load
     - Worst slew at tt (ns)
   * - root clkbuf_16 to the ten taps of one arm
     - 0.41 pF, 1,000 um of band
     - 0.694
   * - distribution clkbuf_16 to about 12 gate copies
     - up to 0.10 pF, 600 um
     - 0.165
   * - gate copy sdlclkp_4 or ungated clkbuf_4 to about 20 registers within 150 um
     - 0.06 to 0.10 pF
     - 0.33 to 0.43
   * - SRAM clkdlybuf4s18_1 to clk0
     - 0.01 to 0.02 pF
     - 0.262

The Liberty tables at tt set what each cell can drive within 150 ps:

.. list-table::
   :header-rows: 1

   * - Cell
     - Load for 0.14 ns at tt (pF)
     - Delay at ss, 0.1 pF (ns)
   * - sdlclkp_4
     - 0.045
     - 0.63
   * - clkbuf_16
     - 0.12
     - 0.35
   * - buf_16
     - 0.12
     - 0.30
   * - clkinv_16
     - 0.20
     - 0.15
   * - clkinv_8
     - 0.12
     - 0.20

At the platform's clock wire capacitance (0.215 fF/um on met3), 0.12 pF is
about 450 um of wire with a few loads. The old tree had one 1,000 um net in
each arm and 20 registers on every gate copy.

What the stage builds now
-------------------------

- Every functional gate is copied for each cluster of about eight registers
  within 60 um (half perimeter). The 17 gates became 836 copies. Ungated
  registers get a clkbuf_8 for each such cluster, and each SRAM clock pin a
  clkdlybuf4s18_2, which at 0.01 to 0.02 pF is within 0.04 ns of a loaded
  gate at ss and ff. A lone register joins a neighbouring cluster only up to
  three times the span, and otherwise keeps a gate of its own.
- In each tap region the leaf drivers are grouped by about ten within 300 um
  under a buf_16 distribution buffer, and those by three within 350 um under a
  buf_16 branch buffer. A clkbuf_16 tap drives at most three branch buffers,
  so a tall region (a strip or a channel, up to 600 um from the band) gets
  several taps. Each tap stands at its region's x, 35% of the way from the
  band to its branches.
- Taps at one x form a tap column. The columns are paired from each end of
  the band inwards, and the centre channel's column stands alone, which gives
  five tap groups, each with a clkinv_16 on the band.
- The root is a clkinv_8 beside the switch, because the switch's NAND3 cannot
  drive a larger input. It drives one clkinv_16 for each side, and each of
  those a trunk wire down the centre channel to two clkinv_16 band inverters
  60 um above the band centre, one for the near and one for the far tap
  groups of its side. Far groups are placed at most 700 um from the trunk.
- Every clk_core sink is eight stages below the switch (root, trunk, band,
  tap group, tap, branch, distribution buffer, gate or leaf buffer), behind
  four inverters. The stage stops with FLW-0087 if any sink is at another
  depth or behind an odd number of inverters.

Inverters carry the long hops because a clkinv_16 drives 0.2 pF within
150 ps and switches in about 0.25 ns at ss, where a clkbuf_16 would need two
stages of 0.35 ns for the same wire. Their input is five times a clkbuf_16's,
so the levels that fan out use buffers. The regional levels use buf_16,
which switches 0.05 ns sooner than a clkbuf_16 at ss.

How the structure was found
---------------------------

The trials ran on the old floorplan's placement, which was the only one
available until the new floorplan's was rebuilt. All rows are the high-rate
mode, insertion at ss and slew at tt:

.. list-table::
   :header-rows: 1

   * - Trial
     - Pins over 150 ps
     - Worst slew (ns)
     - Insertion max (ns)
     - Skew (ns)
   * - previous tree
     - 5,067 of 6,570
     - 0.689
     - 3.384
     - 0.464
   * - clusters of 8 within 60 um, distribution groups of 10, old trunk
     - 98
     - 0.689
     - 3.346
     - 0.469
   * - nine stages, four clkinv_16 hops along the band, clkbuf_16 below
     - 33
     - 0.217
     - 3.802
     - 0.438
   * - eight stages, tap groups of clkbuf_16, buf_16 in the regions
     - 41
     - 0.212
     - 3.582
     - 0.386
   * - root clkinv_8 and clkinv_16 tap groups, taps on the band
     - 37
     - 0.195
     - 3.403
     - 0.498
   * - taps lifted towards their branches, lone registers kept apart
     - 24
     - 0.161
     - 3.384
     - 0.528
   * - clkbuf_8 for ungated clusters, three loads a branch and a tap, kept
     - 8
     - 0.155
     - 3.405
     - 0.525

The nine-stage tree met the slew limit almost everywhere but missed the
insertion budget by 0.3 ns. Taking out the second band hop, moving the
fourth inversion to the root and making the tap groups inverters recovered
0.4 ns. The counts leave out the data pins of the switch's flops.

Results on the new floorplan
----------------------------

From the stage log and the reports::

    [INFO FLW-0082] functional clock gates sized up, 819 copies added, 836 gated clusters
    [INFO FLW-0086] 88 leaf buffers for 510 ungated registers, 16 for SRAM clock pins
    [INFO FLW-0083] 108 distribution and 46 branch buffers, 5 tap groups, trunk and band nets: clk_band_west_near clk_band_west_far clk_trunk_west clk_band_east_near clk_band_east_far clk_trunk_east
    [INFO FLW-0087] 6111 clk_core sinks, each 8 stages below the switch, 1137 tree cells
    [INFO RSZ-0038] Inserted 62 buffers in 19 nets.
    [INFO FLW-0088] tree cells moved by legalization at most 251.7 um
    OVER150 1 of 7267, worst 0.159 at g_lane\[1\].u_lane.u_state.u_sram.u_macro/clk0 (parasitics placement, tt_025C_1v80)
    CLOCK low ss_100C_1v60 insertion 2.933 / 3.284 / 3.476 ns (limit 3.50), skew 0.544 ns (limit 0.60) PASS

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock pins over 150 ps at tt
     - Worst slew at tt (ns)
     - Gate copies
     - Buffers and inverters
   * - before
     - 5,246 of 6,549
     - 0.694 (west south tap input)
     - 311
     - 108
   * - after
     - 1 of 7,267
     - 0.159 (lane 1 SRAM clk0)
     - 836
     - 301

The 301 are 1 clkinv_8, 11 clkinv_16 (2 trunk, 4 band, 5 tap groups), 31
clkbuf_16 taps, 46 branch and 108 distribution buf_16, 88 clkbuf_8 and 16
clkdlybuf4s18_2. Of the 7,267 pins, 7,265 are at most 0.14 ns and the next
worst after the SRAM pin is 0.146 ns.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Before: min / mean / max (ns)
     - Before: skew (ns)
     - After: min / mean / max (ns)
     - After: skew (ns)
     - After: SRAM clock pins (ns)
   * - high, ss
     - 2.966 / 3.278 / 3.558
     - 0.592
     - 2.913 / 3.264 / 3.457
     - 0.544
     - 2.939 to 3.430
   * - low, ss
     - 2.978 / 3.289 / 3.570
     - 0.592
     - 2.933 / 3.284 / 3.476
     - 0.544
     - 2.959 to 3.450
   * - shift, ss
     - 2.886 / 3.197 / 3.478
     - 0.592
     - 2.838 / 3.189 / 3.381
     - 0.544
     - 2.864 to 3.355
   * - high, ff
     - 1.169 / 1.326 / 1.504
     - 0.335
     - 1.118 / 1.277 / 1.370
     - 0.252
     - 1.156 to 1.370
   * - low, ff
     - 1.176 / 1.332 / 1.511
     - 0.335
     - 1.128 / 1.287 / 1.380
     - 0.252
     - 1.166 to 1.380
   * - shift, ff
     - 1.141 / 1.297 / 1.476
     - 0.335
     - 1.091 / 1.250 / 1.343
     - 0.252
     - 1.129 to 1.343

On the new floorplan the previous tree misses the insertion budget in both
functional modes at ss. The new one passes all six cases, with 24 ps to spare
in the low-rate mode. The slowest sink at ss in the high-rate mode sits in
the west strip:

.. list-table::
   :header-rows: 1

   * - Stage
     - Load (pF)
     - Arrival (ns)
   * - clk_pll pin through the switch (NAND3 output)
     - 0.022
     - 0.955
   * - root clkinv_8
     - 0.078
     - 1.163
   * - trunk clkinv_16 and 600 um of trunk
     - 0.200
     - 1.420
   * - far band clkinv_16 and 700 um of band
     - 0.193
     - 1.713
   * - tap group clkinv_16
     - 0.194
     - 1.994
   * - tap clkbuf_16
     - 0.091
     - 2.382
   * - branch buf_16
     - 0.091
     - 2.693
   * - distribution buf_16
     - 0.098
     - 3.009
   * - gate copy sdlclkp_4 to ten registers
     - 0.030
     - 3.457

Timing after the tree, high-rate mode, with the SDC read again and one
corner for each session:

.. list-table::
   :header-rows: 1

   * - Tree
     - Setup WNS, ss
     - Setup TNS, ss
     - Hold WNS, ss
     - Hold WNS, ff
     - Hold misses at ff (TNS)
     - Enable setup at GATE pins
   * - before
     - +0.516 ns
     - 0
     - +0.029 ns
     - -0.091 ns
     - 132 (-4.74 ns)
     - +2.33 ns
   * - after
     - +0.192 ns
     - 0
     - +0.085 ns
     - -0.059 ns
     - 44 (-1.27 ns)
     - +2.79 ns

The worst setup path in both trees is the half-cycle read of lane 3's SRAM
into the threshold unit's background_q[4]. The new tree clocks that SRAM
0.21 ns later (3.348 against 3.142 ns) and the capturing register 0.08 ns
earlier (2.787 against 2.864 ns), which costs 0.32 ns of its slack. The
enable figure is the stage report's, from a session with both corners. Every
hold miss at ff is again an input-port path into the input registers of the
west strip. The worst slew anywhere in the tree at ss is 0.239 ns, against
the SDC's 1.0 ns and Liberty's 1.5 ns.

What is still over and why
--------------------------

- The clk0 pin of lane 1's SRAM reads 0.159 ns at tt. Its clkdlybuf4s18_2
  was legalized away from the pin, and the wire between them is what is
  slow.
- The margins are thin. At placement estimates one more clock pin lies
  between 0.14 and 0.15 ns at tt (0.146 ns), the worst insertion is 3.476 ns against 3.5 ns, and the
  skew is 0.544 ns against 0.6 ns. The switch alone now takes 0.955 ns to its
  NAND3 output on the new floorplan, against 0.78 ns on the old one and the
  plan's 0.7 ns.
- Skew comes mostly from lone registers on their own gate copy, which are
  clocked 0.1 ns before a loaded copy, and from the clkbuf_8 of the ungated
  clusters, which switches 0.1 ns before a gate at ss. The earliest sink
  (written_state[16] of lane 1) is one of the former.
- Legalization moved tree cells up to 252 um, in the east strip and the
  channels, which are full. The figures above include that wire.

Not checked: slew and insertion on global-routed or extracted parasitics
(placement estimates put every clock wire on met3, which overstates the
vertical trunk and strips, where the router uses met4, but ignores the trunk
rule and detours). A global route of the new tree for that purpose had not
finished after 9 minutes and was stopped. Also not checked: the trunk rule
in the parasitics, routing of the tree, and
equivalence of the netlist with the 836 gate copies. The 0.25 us slew on the
scan enable (scan_en and the SCE pins of the output stage) is a signal net
that repair after the tree buffers.

The tree check was shown to fail on a bad input. With the root made a
clkbuf_16, so that every sink sat behind three inverters, the stage stopped
with exit status 1::

    [ERROR FLW-0087] clk_core sinks by stages below the switch: {8 inverted} 6111, where every sink needs 8 stages and an even number of inverters
