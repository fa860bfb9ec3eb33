Whole sign-off run on the frozen outline
=========================================

The layout is the two-pass route of r15 (20,340 router violations), taken
through fill, extraction, the ECO stage (passed through unchanged, since the
route is not clean), the final views and the GDS by the flow's own scripts at
4 and 7 threads in a copy of the build folder. It was judged with
``signoff run signoff/alnilam_cf.toml -D build=... -j 10 --record``, which
wrote runs/signoff.csv.

The first attempt stopped in every netlist check::

    ERROR: Cannot add cell `\clk_band_east_far' because a signal with the same name was already created

The clock tree stage named each driver's output net after the driver. The
stage now names it ``NAME_clock``, and the 200 nets of this layout were
renamed by a short script before the final views and the GDS were written
again. This layout is therefore one rename away from what the committed
flow would build.

Verdict
-------

::

    SIGNOFF FAIL alnilam_cf (not signed off): 23 passed; failed: routing,
    antenna, drc, lvs, slack, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - First route (r12)
     - Frozen outline (this run)
   * - clocks
     - FAIL, 5,120 of 6,105 clock pins over 150 ps at tt, 2 clocks without a tree
     - PASS, 15 of 15
   * - electrical, port buffers
     - FAIL, 116 ports
     - PASS
   * - electrical, slew and capacitance
     - FAIL, 101 pins over 1 ns, 1 SRAM pin over its capacitance
     - FAIL, 170 pins over 1 ns at ss, SRAM ``dout1`` pins at up to 72.45 fF (27.56 fF allowed)
   * - slack
     - FAIL, setup -0.872 ns
     - FAIL, setup -2.063 ns at ss in the high-rate mode, 418 endpoints, 107.8 ns in all; hold +0.064 ns at ff
   * - antenna
     - FAIL, 699 nets
     - FAIL, 1,018 nets
   * - routing
     - FAIL, 19,127 router violations
     - FAIL, 20,340 router violations
   * - lvs
     - FAIL, 1,330 shorts, 19,662 wires at SRAM edges
     - FAIL, 1,547 shorts, 53 wires at SRAM edges
   * - drc
     - FAIL, 26,722
     - FAIL, 9,302
   * - ir
     - PASS, 0.58%
     - PASS, 0.61% (10.9 mV)
   * - equiv, crossings, grid, placement, macros, parasitics, power, bench,
       gatesim, coverage, mutants, rtl, constrained, exceptions, sdc
     - PASS
     - PASS

The new tree and the port buffers cleared the clock check. Routing and its
shorts follow the unfinished route. Setup and the electrical misses sit at
the south row's SRAM data pins (lanes 4 and 5), where repeaters have no rows
nearby (r15): ``dout1[9]`` of lane 4 reaches its window registers 2.06 ns
late at ss.

The project's own checks
------------------------

Run with ``make own-checks`` on the same layout, at 4 threads.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clk_core insertion at ss (extracted)
     - FAIL, 3.559 ns high, 3.590 ns low, 3.503 ns shift (3.5 ns allowed)
   * - skew at ss
     - FAIL, 0.737 ns in every mode (0.6 ns allowed)
   * - insertion and skew at ff
     - PASS, at most 1.349 ns and 0.275 ns
   * - utilization
     - 51.1% of 821,927 um2 placeable, 52.7% with taps
   * - switch, zero-delay
     - PASS
   * - switch, annotated pulse at ss
     - clk_core phases 5.995 and 6.005 ns (report only)
   * - switch, annotated pulse at ff
     - FAIL, the check could not run: its path writer put the SRAM, the
       latest sink at ff, into the netlist with bus bits as scalar ports, and
       Icarus rejected it
   * - scan shift
     - PASS, 16 chains, 6,088 flops
   * - four-state reset
     - PASS

The latest sink at ss is ``g_lane[0].u_lane.u_window.aged[81]`` and the
earliest is the core reset synchronizer, which sits alone on its branch.
Insertion grew by 0.08 to 0.11 ns from placement estimates to extraction.

Not checked
-----------

The DRC deck treats the SRAMs as black boxes. The ff pulse of the switch was
not measured, as above.
