First whole sign-off run, on the first route
=============================================

We ran the sign-off command whole on the first route (r10), which still had
the old outline and 20,949 router violations. Fill, extraction, the ECO stage
(which passes a route with violations through unchanged), the final views
and the GDS were made from ``11_route.odb`` by the flow's own scripts at 4
threads, in a copy of the build folder, and judged with
``signoff run signoff/alnilam_cf.toml -D build=... -j 4``. The run took 33
minutes. Its purpose was to find every class of failure before the second
route, not to sign anything off.

::

    SIGNOFF FAIL alnilam_cf (not signed off): 22 passed; failed: routing,
    antenna, drc, lvs, slack, clocks, electrical, record

What passed
-----------

Equivalence, crossings, the grid, static IR drop, power, placement,
macros, parasitics, the bench on RTL and both netlists, coverage, mutants,
constraints, exceptions and the SDC audit all passed on this layout. IR drop
therefore rests on the met5 feed points as configured and did not need the
route to be clean.

What failed, and why
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
     - Action
   * - routing, drc, lvs
     - 20,949 router violations, 1,330 shorts, 19,662 wires touching an
       SRAM's inner met1
     - the global route overflowed by 25,482 (r10, r11)
     - new outline with routing-only channels (r13)
   * - antenna
     - 699 nets
     - antenna repair ran only on a clean route, so never here
     - diodes inserted at global route with a 30% margin, and repaired
       again after detailed routing
   * - slack
     - setup -0.872 ns at ss in the high-rate mode, 123 endpoints
     - detours of the dirty route
     - judged again on the new route
   * - electrical, port_buffers
     - 116 ports meet logic directly
     - the flow never buffered its ports
     - ``buffer_ports`` with buf_2 after placement, ``insert_buffer`` for the
       clock and case-analysis inputs and for each scan input
   * - electrical, slew and capacitance
     - 101 pins over 1 ns at ss, SRAM ``dout1[25]`` at 33.06 fF (27.56 fF
       allowed)
     - long detoured wires
     - repair in the ECO stage on the clean route
   * - clocks, tree
     - clk_pll and clk_ref drive 5 registers with no tree between
     - the switch's synchronizers hang on the clock ports directly
     - the new clock port buffers
   * - clocks, slew
     - 425.65 ps at tt, 5,120 of 6,105 clock pins over 150 ps
     - each gate copy drives about 20 registers over up to 150 um
     - smaller leaf clusters in the next tree (r14)
   * - record
     - no row in runs/signoff.csv
     - this run was not recorded
     - the whole run on the final layout is recorded

Not checked
-----------

The DRC deck treats the SRAMs as black boxes. The clocks figure is from this
tree and this route only.
