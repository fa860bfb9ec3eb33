Scan chain stitching
====================

The placed design has 6,095 scan flops on clk_core. Seven of them have an
asynchronous clear: the clock select and acknowledge synchronizers, the switch
request register and the core reset synchronizer. These stay off the chains,
so no chain can end on a synchronizer's first stage, and their SCD takes the
same net as D so that they act as plain flops in shift. The other 6,088 flops
are stitched into 16 chains, eight of 381 and eight of 380, by
``flow/scan_stitch.tcl`` on the placed database.

Every chain flop is clocked by clk_core, either directly or through one of
the 17 clock gates. Those gates have their test enable on scan_en, so they
pass scan_clk in shift and every chain sees one clock. No lockup latch is
needed, because no chain crosses a clock domain. The hold margin between a
gated and an ungated neighbour is left to hold repair after the clock tree.

Chain order
-----------

The flops are cut into 16 strips of equal count from west to east, with chain
0 westmost, in the order of the scan pins on the north edge. The first order
walked each strip south along its west half and north along its east half, so
that both ends of a chain lie at its north end. Most flops sit in the central
band and the strips, so the wide strips over the SRAMs zig-zagged across their
width, and the chains came to 161 mm of wire between flops (Manhattan, from
cell corners). Each strip is now cut into 2 to 12 columns, walked south and
north in turn, and the count with the least wire is kept. That gave 131 mm.

.. list-table::
   :header-rows: 1

   * - Order
     - Shortest chain wire
     - Longest chain wire
     - Total
   * - two columns per strip
     - 3.8 mm
     - 17.6 mm
     - 161 mm
   * - best of 2 to 12 columns
     - 3.8 mm
     - 13.1 mm
     - 131 mm

The scan_in ports had no load. The scan_out ports were driven by port buffers
from the tie cell that also holds SRAM din0[31] at 0, so only the buffer
inputs are moved to the last flops and the tie cell stays. The port nets run
along the north edge to strips up to 1 mm away, and repair_design buffers
them: ::

    [INFO RSZ-0034] Found 42 slew violations.
    [INFO RSZ-0036] Found 4 capacitance violations.
    [INFO RSZ-0039] Resized 36 instances.
    [INFO RSZ-0038] Inserted 44 buffers in 44 nets.
    [INFO FLW-0005] 0 scan inputs wait for their chains

Detailed placement moved cells by at most 148.5 um, and check_placement
passed. The stage takes 3 min 41 s at four threads.

Shift simulation
----------------

``tests/scan/run_scan_shift.py`` simulates the netlist written from the
stitched database in Icarus with the kit's functional cell models and the
SRAM model. test_mode and scan_en are held at 1, clk_pll and clk_ref at 0,
and scan_clk runs at 50 ns. A pseudo-random bit stream enters every scan_in
for 445 cycles. The runner first checks that every scan flop of the netlist is
listed on exactly one chain. It then requires, for each chain, that the
smallest lag at which scan_out repeats scan_in in every cycle equals the
recorded length, and that every flop holds the bit of its recorded position in
each of the last 32 cycles. All 16 chains pass at their recorded lengths (381
for chains 0 to 7, 380 for chains 8 to 15) in 41 s.

The flops get a unit delay of 1 ns (``UNIT_DELAY=#1``), so that the result
does not rest on the order of delta cycles between a flop behind a clock gate
and an ungated neighbour. A run with no delay also passed on every chain.

The check was shown to fail on two bad inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - chain 3 with positions 100 and 200 exchanged in a copy of the netlist
     - length 381 measured, flops 100 and 200 out of place, FAIL
   * - chain 3 with positions 100 to 109 bypassed in a copy of the netlist
     - length 371 measured against 381, FAIL

With a single reading of the flops, the exchanged pair matched by chance, so
every flop is now read in each of the last 32 cycles.

Timing
------

Setup at ss after placement (ideal clocks, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Mode
     - WNS before stitching
     - WNS after stitching
     - TNS after
   * - high
     - 0.690 ns
     - 0.669 ns
     - 0
   * - low
     - 4.354 ns
     - 4.183 ns
     - 0
   * - shift
     - 4.354 ns
     - 4.183 ns
     - 0

In high mode the worst path is unchanged in kind (a sort window head state).
In low and shift the worst endpoint is now the SCD pin of the acknowledge
synchronizer's first stage, under the 6.0 ns bound of the switch crossings,
because SCD has a longer setup than D.

In shift the scan_in paths have 24.2 ns of slack and the scan_out paths
26.4 ns, and in high mode scan_out has 4.72 ns.

The scan_en net has no buffer tree. It drives 6,112 pins from the port and
reads a slew of 236 ns in every mode, because the flow's constraints hold
scan_en constant and repair_design skips constant nets. This was so before
stitching. The shared tie net on SRAM din0[31] reads 1.18 ns against the
1.0 ns limit. Neither is repaired here.

Not checked yet: hold on the chain connections, which needs the clock tree,
and routing of the scan port nets.
