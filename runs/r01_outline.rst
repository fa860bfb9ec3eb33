Outline from the first synthesis
================================

We sized the core once, from the first synthesis of the full RTL (SORT_DEPTH 6),
and fixed it in ``flow/settings.tcl``. Utilization is taken as the floorplan
plan defines it: standard-cell area over the placeable area, which is the core
less the SRAM footprints and their 10 um keep-outs.

The first synthesis gave 45,898 cells, eight of them SRAMs, with 326,638 um2
of standard cells. Counting each clk_core flop at the area of its scan twin
adds 39,950 um2 (sdfxtp over dfxtp and sedfxtp over edfxtp both add
6.26 um2 a flop), so the cells to place come to 366,588 um2.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Placeable area for 45%
     - 814,640 um2
   * - Eight SRAMs with keep-outs (417.5 x 499.78 um each)
     - 1,669,265 um2
   * - Core area, W = 1.6 H
     - 2,483,905 um2
   * - Core height, 458 rows of 2.72 um
     - 1245.76 um
   * - Core width, 4334 sites of 0.46 um
     - 1993.64 um
   * - Die, with 4.6 um and 5.44 um margins
     - 2002.84 x 1256.64 um
   * - Placeable area as cut (rows outside the keep-outs)
     - 806,729 um2 (45.4%)

The row cut loses 7,900 um2 against the estimate, because rows are removed in
whole sites and rows around each keep-out.

A later synthesis of the RTL, with SORT_DEPTH 4 and the threshold unit's
carry-save multipliers, is smaller (306,165 um2 before scan), so the same outline now
starts at about 43%. We kept the outline, since it is derived from the first
synthesis, and the CI floorplan check holds utilization to 40-55%.
``make`` does not rerun the sizing. ``flow/size_core.tcl`` repeats it on the
current netlist, where it gives 1971.56 x 1232.16 um for 45%.
