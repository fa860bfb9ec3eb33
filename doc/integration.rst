Integration notes
=================

Alnilam-CF is delivered as one flat hard block. These notes are for the
receiver's top-level owner and for the owners of the TDC array, the histogram
engine and the power controller.

Port timing
-----------

All data ports are timed to clk_core, which the block makes from clk_pll,
clk_ref or scan_clk. The budgets count from the mean arrival of clk_core at
the block's registers, so the top level sees them against the clock pin plus
the block's insertion delay (at most 3.5 ns at ss).

=====  =========  ================  ================  =================
Mode   Period     Input delay max   Output delay max  Minimum delays
=====  =========  ================  ================  =================
high   12.0 ns    5.4 ns (45%)      4.8 ns (40%)      0 ns
low    25.0 ns    11.25 ns (45%)    10.0 ns (40%)     0 ns
shift  50.0 ns    22.5 ns (45%)     20.0 ns (40%)     0 ns
=====  =========  ================  ================  =================

For the TDC array, ``tdc_*`` must be stable from 5.4 ns after a clk_core edge
(high mode) until the next edge, and ``tdc_ready`` is valid 4.8 ns before the
next edge. For the histogram engine, ``hist_*`` are registered outputs valid
4.8 ns before the next edge. The block was constrained with a
``sky130_fd_sc_hd__buf_2`` driver on every input and 15 fF on every output.

The histogram engine bins by arrival cycle. A group appears exactly ten
clk_core cycles after the event that completed it, in both modes and after a
source switch.

Clocks and the power controller
-------------------------------

* clk_pll must be held low while the PLL is powered down. A runt pulse on a
  stopped clock would reach the switch's synchronizers.
* ``clk_sel`` may change at any time, but the block acts on it only in the
  frame gap after the sweep. The controller must wait for ``clk_sel_ack`` to
  fall before it powers the PLL down, and must keep clk_pll running until then.
* The TDC must be clocked from the same source as clk_core and must offer
  words only while ``tdc_ready`` is 1. ``tdc_ready`` is 0 during a switch, the
  sweep and the initialization after reset.

Resets
------

``core_rst_n`` and ``clk_rst_n`` are asynchronous and active low. Their minimum
lengths are four clk_core cycles and 100 ns. Apply ``clk_rst_n`` at power-up;
the block then starts on clk_ref whether or not clk_pll runs. After either
reset the block initializes its cluster state for 258 clk_core cycles with
``tdc_ready`` at 0.

Scan
----

In scan test ``test_mode`` is 1 and clk_core runs from scan_clk. The sixteen
chains run from ``scan_in[i]`` to ``scan_out[i]``, are stitched by location and
hold 381 or 380 flip-flops each. The flip-flops with an asynchronous clear (the
clock switch's and the core reset synchronizer) are not on them.

Power
-----

The specification allows a static IR drop of 3% per rail inside the block, and
the block takes all of it. Drop in the chip grid up to the block's feed points
must be budgeted at the top level. Supplies are ``vccd1`` and ``vssd1``; the
SRAMs' supplies are the same nets.
