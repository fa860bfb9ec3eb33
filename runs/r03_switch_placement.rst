Clock switch placement
======================

The switch and its clock pins sit at the middle of the north edge. We first
held the switch there with a fence over the north outer channel. That fence
also closed the channel to the logic that drives each north-row SRAM's port 0
address and control, whose pins face that channel. The placer then left those
gates over the SRAMs, and legalization moved them up to 290 um: ::

    top 292.24  1684.153 1150.847 -> 1886.92 1240.32  sky130_fd_sc_hd__buf_4
    top 262.159 1695.417 1164.224 -> 1886.92 1234.88  sky130_fd_sc_hd__o21ai_4
    [after repair] max displacement          397.0 u

We removed the fence. The switch's three gates, three inverters and NAND are
now fixed (FIRM) on free sites of the second and third rows below the north
edge, centred under the clock pins, before global placement. The
synchronizers follow them by connectivity, and the outer channel is open to
the port 0 logic.

.. list-table::
   :header-rows: 1

   * - Switch
     - Largest move in legalization
     - WNS, high mode, ss, after repair
     - TNS
   * - fence over the north outer channel
     - 397 um
     - -0.595 ns
     - -0.595 ns
   * - seven cells fixed under the pins
     - 213 um
     - -0.016 ns
     - -0.016 ns

Both rows come from the first synthesis, with ideal clocks. The remaining
213 um move is a repair buffer placed over an SRAM; it was not traced further.
