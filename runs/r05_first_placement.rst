First full placement and clock-tree trial
=========================================

This run took the second synthesis of the RTL (SORT_DEPTH 4, threshold unit
with carry-save multipliers) through every stage to placement and a
trial of the stock tree builder, at 8 threads, from ``make ci-flow place
cts-trial``, in 28 minutes. A second run of the same commands gave the same
figures. Timing is setup at ss (SRAM arcs derated 1.741 late), with
placement parasitics and, until the trial, ideal clocks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells (no taps)
     - Cell area
     - WNS high
     - TNS high
     - Time
   * - synthesis
     - 43,142 and 8 SRAMs
     - 306,165 um2
     -
     -
     - 2.5 min
   * - scan flops (6,095)
     - 43,142
     - 344,295 um2
     -
     -
     - 10 s
   * - global placement, legalized
     - 45,209
     - 370,873 um2
     - -0.89 ns
     - -0.89 ns
     - 22 min
   * - repair and detailed placement
     - 45,763
     - 375,638 um2 (46.6%)
     - +0.690 ns
     - 0
     - 2 min
   * - clock-tree trial
     - 47,127
     - 401,892 um2
     - -2.00 ns
     - -24.27 ns
     - 2 min

In the other modes the worst slack after repair is +4.354 ns, on the 6 ns
bound of the switch handshake (``u_clock_switch.u_ack_sync.stage1``). Their
clk_core paths have +6.80 ns (low) and +18.55 ns (shift).
The worst high-mode paths are the SRAM's half-cycle reads: ::

    g_lane[5].u_lane.u_state.u_sram.u_macro/dout1[5] -> g_lane[5].u_lane.u_window.head_state[5]   +0.690
    u_threshold_unit.background_q[10]                                                            +0.700
    g_lane[1].u_lane.u_window.aged[164]  (from u_input_stage.event_time)                         +0.93

The read data leaves the SRAM 0.61 ns after the falling edge and crosses up to
five repeaters to the insert logic or to the band, so these figures rest on the
typical-only SRAM view and are estimates.

Global placement spends about 18 of its 22 minutes in its two timing-driven rounds,
each of which repairs the whole netlist. Without ``-timing_driven`` it took 4
minutes on the first synthesis.

Clock-tree trial
----------------

The stock builder, with clkbuf_4 to clkbuf_16 and sink clustering, on the
placed design in high mode at ss: ::

    clk_core sinks 6111 at ss (high mode, clk_pll)
    insertion delay: earliest 6.217 ns, latest 7.997 ns, mean 7.165 ns
    skew over all sinks 1.780 ns
    switch output u_clock_switch.u_core_nand/Y at 2.771807 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - Trial
   * - clk_pll pin to the switch's gate
     - (switch 0.7 ns)
     - 1.69 ns
   * - gate, inverter and NAND
     -
     - 1.08 ns
   * - insertion delay, latest sink
     - 3.5 ns
     - 8.00 ns
   * - skew over all clk_core sinks
     - 0.6 ns
     - 1.78 ns

The trial misses both budgets, as the plan expected of stock settings. The
builder puts a tree on clk_pll ahead of the gate for the five clk_pll flops of
the switch, so the clock reaches the gate 1.69 ns after the pin, and it
balances the 17 gated branches against the free registers only coarsely.
The trunk and H-tree of the plan, with the gate fed straight from the pin, are
the next work. Hold was not repaired (worst -5.01 ns at ff after the trial).

Not run: global routing, so neither overflow nor DRC is known, and the scan
chains are not stitched.
