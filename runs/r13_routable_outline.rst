A routable outline
==================

The first outline (core 1993.64 x 1245.76 um) overflowed global routing by
25,482, because the lanes spread over two or three SRAM columns and every
west-east wire had to pass the SRAM rows in too little height (r11). We
changed the outline in two steps and judged each at global route in the full
flow (timing-driven placement, scan, the designed tree and repair, 8
threads).

Step 1: taller core, routing-only outer channels
-------------------------------------------------

- Core 1993.64 x 1272.96 um, 27.2 um higher, as r11 proposed.
- The SRAM rows sit 10 um inside the core edge, so the outer channels are
  the keep-out alone, and their rows between the strips are removed. The
  central region grows from 230.9 to 286.1 um.
- The column channels keep their rows only within 240 um of the central
  region, so that no logic sits at their far ends. The centre channel keeps
  its rows to the north edge for the clock switch, whose cells the placement
  script puts on the second and third rows below the clock pins. A first try
  without that exception put them 480 um down the channel, and detailed
  placement stopped (``DPL-0033``, ``u_clock_switch.u_gate_scan``).

Placeable area 802,012 um2, 45.7% at the first synthesis. After the tree and
repair, setup was +0.15 ns and hold +0.08 ns. Global route::

    met1            208946        129259           61.86%             3 /  1 / 1912
    met2            218775        145185           66.36%             1 /  5 / 3033
    met3            180892         98526           54.47%             2 /  1 / 135
    met4            117362         30690           26.15%             0 /  4 / 475
    Total           725975        403660           55.60%             6 / 11 / 5555

.. list-table::
   :header-rows: 1

   * - Region
     - Overflow
     - Share
   * - over the SRAMs
     - 3,995
     - 72%
   * - column channels
     - 1,284
     - 23%
   * - central region
     - 182
     - 3%
   * - outer channels
     - 54
     - 1%

The overflow fell by four fifths, and what is left lies at the mouths of the
column channels. Vertical overflow concentrates within 100 um of the SRAM
row edges at the three channels, and spills over the SRAMs' edge gcells
beside them. The nets that cross SRAMs are of two kinds: port 0 address
nets (``addr0``), whose pins face the block edge and which the router takes
straight over the SRAM from the central region (69 gcells each), and nets
between lane cells deep in two neighbouring channels, 100 to 250 um above
the central region, which cross the SRAM between them west to east.

Step 2: wider channels with a routing spine
-------------------------------------------

- Column channels 80.2 um from SRAM to SRAM (60.2 before), which adds a
  third to the vertical tracks at each mouth. The core grows by the same 60
  um to 2053.44 um, so W is 1.61 H.
- A routing-only spine of 20 um down the middle of every channel, so that
  the wires to the SRAM pins further out pass no cell pins.

Placeable area 819,313 um2, 44.7% at the first synthesis. After the new
clock tree (r14) and repair, setup was 0.00 ns and hold +0.08 ns. Global
route::

    met1            226777        126416           55.74%             2 /  1 / 732
    met2            236118        151956           64.36%             1 /  5 / 699
    met3            194936        104344           53.53%             2 /  1 / 64
    met4            125706         34923           27.78%             0 /  2 / 130
    Total           783537        417639           53.30%             5 /  9 / 1625

Over the SRAMs 1,090 remained (67%), from 103 nets. The worst are lane 1's
``done_*`` nets, between cells 150 to 230 um up the centre channel and cells
in the next channel, straight across SRAM 2. The centre channel had kept its
rows along its whole north length for the switch, and lane 1 filled them.
Cells 160 um down channel 0 drew the input strip's nets across SRAM 4 in the
same way. The repair after global routing then stopped in legalization::

    [INFO DPL-0035]  wire11253
    [ERROR DPL-0036] Detailed placement failed.

A repeater that ``repair_design`` puts over an SRAM or in a routing-only
channel can lie further from a row than the legalizer searches by default.
Every legalization after a repair on routed estimates now allows 800 um.

Step 3: shallow channels, taller core
-------------------------------------

- Column channel rows only within 100 um of the central region. The centre
  channel keeps 40 um of rows under the north edge for the switch, and no
  rows between.
- Core 1292.00 um high, so the central region is 306.8 um. The height is
  also bound by the power grid: the regular met5 straps must clear the SRAM
  bars of both rows by 1.6 um, and the next lower heights left 1.16 um
  (1286.56 um) and 1.36 um (1281.12 um)::

    [ERROR FLW-0021] no met5 offset keeps the regular straps 1.6 um from the SRAM bars (best 1.16 um)
    [INFO FLW-0022] met5 straps at offset 6.4 um, 4.34 um clear of the SRAM bars

Placeable area 821,927 um2, 44.6% at the first synthesis. Die 2062.64 x
1302.88 um, so W is 1.58 H.
