Route of the frozen outline
===========================

This run took the outline of step 3 in r13 (core 2053.44 x 1292.00 um,
column channel rows only within 100 um of the central region) and the clock
tree of r14 through the whole flow at 8 threads (``make gds``).

Global route
------------

::

    met1            238168        123378           51.80%             2 /  0 / 64
    met2            243688        143322           58.81%             0 /  2 / 155
    met3            202914        104994           51.74%             1 /  0 / 44
    met4            128874         35357           27.44%             0 /  2 / 74
    Total           813644        407051           50.03%             3 /  4 / 337

.. list-table::
   :header-rows: 1

   * - Outline
     - Overflow
     - Over SRAMs
   * - first outline (r10)
     - 25,482
     - 84%
   * - step 1 (r13)
     - 5,555
     - 72%
   * - step 2 (r13)
     - 1,625
     - 67%
   * - step 3, this run
     - 337
     - 46%

The clock tree stage built 847 gate copies and 1,140 tree cells, every sink
eight stages below the switch, and legalization moved tree cells by at most
160.3 um.

Timing lost at the SRAM data pins
---------------------------------

Setup was +0.61 ns after global placement, -0.56 ns after the tree and
repair, and -1.51 ns (TNS -12.19 ns) on global-route estimates after
repair. The worst paths are the half-cycle port 1 reads of lanes 4 and 5
into their window registers::

    g_lane[4].u_lane.u_state.u_sram.u_macro/dout1[9] (sky130_sram_1kbyte_1rw1r_32x256_8)
    wire10287/X (sky130_fd_sc_hd__buf_2)   cap 0.25 pF   slew 1.86 ns   delay 1.44 ns
    wire9826/X (sky130_fd_sc_hd__buf_4)    cap 0.18 pF   slew 0.77 ns   delay 1.31 ns
    ...
    -1.51   slack (VIOLATED)

The SRAM data pins lie along the whole 480 um of each channel side, and the
channels now keep rows only within 100 um of the central region. The
repeaters that repair puts near a far pin have no row there, and
legalization, which now searches 800 um, carries them to the nearest row.
The wire from the pin to its first repeater is then as long as before and
the repeaters drive long wires of their own. The step 2 outline, with rows
240 um deep, was at -0.18 ns at the same point.

The fix is rows for repeaters along each SRAM's data edge, narrow enough
that the placer cannot fill them with lane logic, with the channel's middle
kept for routing. That changes no outline dimension.

Detailed route
--------------

The router's first two passes left 56,549 and then 45,594 violations, at
about 15 minutes a pass. At that rate the uncapped route could not end
within the session, so it was stopped during its third pass. For a whole sign-off run on this outline we routed a copy of the
global-route database with ``-droute_end_iter 1`` (two passes, 7 threads),
and took it through fill, extraction, the ECO stage (which passes a route
with violations through unchanged), the final views and the GDS with the
flow's own scripts. That layout is not clean, and its sign-off figures are
recorded in r16.
