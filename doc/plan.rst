Alnilam-CF plan
===============

Alnilam-CF is the photon-coincidence filter of a 256x128 SPAD flash lidar
receiver. It takes eight event lanes from the TDC array on its west edge,
groups photons of one 4x4 cluster that arrive within the coincidence window,
and passes every completed group to the histogram engine on its east edge ten
clk_core cycles after the event that completed it. It is one flat sky130hd
block with eight ``sky130_sram_1kbyte_1rw1r_32x256_8`` memories, one per lane,
closed at 83.3 MHz (ss, 1.60 V, 100 C) in the high-rate mode. The port-level
behaviour is specified in the interface note; this note derives the sizes,
margins, floorplan and clocking.

Units
-----

==================  ==================  =========  ===============================
Unit                Module              Instances  Contents
==================  ==================  =========  ===============================
Input stage         ``input_stage``     1          port registers, lane 0 packet
                                                   decode, frame state,
                                                   configuration, error flags
Event lane          ``event_lane``      8          reorder and history
                                                   (``sort_window``), state and
                                                   update (``cluster_state``),
                                                   SRAM wrapper
Threshold unit      ``threshold_unit``  1          sweep datapath, shared
Output stage        ``output_stage``    1          alignment and port registers
Clock switch        ``clock_switch``    1          three gated sources, balanced
                                                   OR, handshake
Reset synchronizer  ``reset_sync``      1          core reset, clk_core
==================  ==================  =========  ===============================

Pipeline
--------

Cycle 0 is the cycle in which an event is on the pins and En is the n-th rising
clk_core edge after it.

=============  ==============================================================
Edge or cycle  Action
=============  ==============================================================
cycle 0        SRAM port 1 address and select driven from the pins
E1             input register; the SRAM samples the read address
cycle 1        packet decode; late check; newest event compared with every
               reorder entry; read data valid after the falling edge
E2             event inserted in time order with its state word (bypass from
               the writes at E1 and E2)
cycle r        head released when some entry has waited three cycles; repeat
               check and update (the loop)
E(r+1)         SRAM write on port 0; snoop into waiting entries of the same
               cluster; completion registered with ``8 - r``
E(r+2) to E9   alignment, ``8 - r`` stages
E10            output register; ``hist_*`` valid in cycle 10
=============  ==============================================================

The read is issued from the pins so that the state is in the entry at insertion
and the head can leave in its own insertion cycle. The loop is then register to
register: entry state, update, entry state. The SRAM read and its wiring are
outside it, and only the capture at E2 sees the half-cycle read.

Reorder bounds
~~~~~~~~~~~~~~

At most one event is inserted and at most one released per cycle, and a cycle
without a release has no entry that has waited three cycles, so at most three
entries in it. Hence at most four entries ever wait, whatever the input. Under
the disorder bound no entry waits more than six cycles after insertion; the
model checks this exhaustively over eight-event patterns. An entry inserted at
E2 and released after six cycles is released in cycle 8, registered at E9 and
placed directly in the output register at E10. There is no spare cycle, so no
stage can be added between the pins and the output register.

The late rule of the specification is a property of the accepted stream. The
lane evaluates it as "below the last released timestamp, or below an entry that
has waited three cycles", which is equivalent: an accepted event that arrived
four or more cycles earlier has either been released or has waited three
cycles, and a released head implies an entry of at least its timestamp that
had waited three cycles.

Cluster state word
------------------

=======  ======================================
Bits     Field
=======  ======================================
13:0     first timestamp of the open group
16:14    photon count of the open group, 0 none
28:17    background count, saturating at 4,095
30:29    order minus two
31       spare, written 0
=======  ======================================

Port 1 reads and port 0 writes, so both are used in every busy cycle. A read
and a write of one address on one edge return undefined data, which the bypass
replaces. After reset every word is written to ``0x6000_0000`` (order 5).

Frame timing
------------

With the frame-end packet on the pins in cycle c, the last event of the frame
can be on the pins in cycle c+3. It is released by cycle c+11 and its state is
written at E(c+12). Its output is in cycle c+13. The sweep starts at E(c+16),
with three cycles of margin, and the shadow configuration is copied then, so that a
packet on the pins up to cycle c+13 counts regardless of traffic. The sweep
reads one cluster per cycle for 2,048 cycles and its datapath is at most 32
cycles deep, so ``tdc_ready`` is held at 0 for a fixed 2,080 cycles. The
minimum frame gap is therefore 2,096 clk_core cycles, 25.2 us at 83.3 MHz and
52.4 us at 40 MHz.

Threshold unit
--------------

The sweep computes the order of each cluster from its background count B, the
window w and the target code Tc in the fixed point of the interface note. It
compares B mu^(k-1) against T (k-1)! so that no division is needed, and
the comparison for k = 5 is not made because 5 is also the fallback order. The
integer bits and the bounds of every intermediate are recorded in the
threshold datapath range analysis, which applies the method of
"An Efficient Hybrid Engine to Perform Range Analysis and Allocate Integer
Bit-widths for Arithmetic Circuits" (Section III).

Resets
------

==============  =============================  ===============================
Reset           Minimum length                 Reason
==============  =============================  ===============================
``core_rst_n``  four clk_core cycles           two synchronizer stages, one
                                               edge to clear, one of margin
``clk_rst_n``   100 ns (four clk_ref cycles)   asynchronous clear of the switch
                                               and the core reset synchronizer
==============  =============================  ===============================

The switch's flip-flops and the core reset synchronizer are the only
asynchronous clears. The switch needs its clear because clk_pll may be stopped
while it is in reset, and a synchronous clear of the clk_pll side would never
act. The core reset synchronizer is cleared by either reset, so a clk_core pulse
cut by ``clk_rst_n`` leaves no state behind: the filter is held in reset until
clk_core runs again and every SRAM word is rewritten.

Size and outline
----------------

The first synthesis of the full RTL, at SORT_DEPTH 6, gave 45,898 cells with
326,638 um2 of standard cells. Synthesis maps with ABC's delay script
(``ABC_AREA = 1``), because the speed script left the unsized netlist 1.1 ns
further from 12 ns at ss (33,276 cells). Each step of SORT_DEPTH costs about
170 cells a lane, so SORT_DEPTH is set to 4, the nearest to the planned size.

The planned size is about 37,000 standard-cell instances as placed, with the
eight SRAMs. SORT_DEPTH 4 gave 43,150 synthesized cells (306,165 um2 before
scan) and 45,829 placed cells after repair, and the routed design holds more
(taps, antenna diodes, clock buffers, repeaters and hold buffers). The design
misses the planned size. The main causes are the delay mapping, which the
12 ns period at ss needs, and the cells that the layout adds. Only the
specification's locked cell limit is met.

The core was first sized from the first synthesis with every clk_core flop
counted at the area of its scan twin (366,588 um2), for 45% of the placeable
area, W = 1.6 H and 10 um keep-outs round the SRAMs. That outline (1993.64 x
1245.76 um) did not route. Every west-east wire must pass each SRAM column in
the height that the two rows leave free, and the lanes spread over two or
three columns because the room beside their own SRAM was too small. A larger outline was
then fixed by the routing, and froze it with the RTL:

=======================================  ===============================
Quantity                                 Value
=======================================  ===============================
Die                                      2062.64 x 1302.88 um (2.687 mm2)
Core                                     2053.44 x 1292.00 um (2.653 mm2)
SRAMs with keep-outs                     8 x 499.78 x 417.5 um
Central region, keep-out to keep-out     423.2 um (428.5 um in release 1.x)
Gaps between SRAMs                       34.77 um
Placeable area as cut                    921,775 um2
Utilization at the first synthesis       39.8% (with scan flops)
Repeater strips, for repair only         in the outer channels
=======================================  ===============================

The outline was first frozen with the SRAMs rotated, when the same
synthesis filled 44.6% of 821,927 um2. With the rows unrotated (Floorplan,
below) the frozen outline leaves more placeable area, so the figure at the
first synthesis is now 39.8%, and the placed design fills 39.4% of it after
global placement (runs/r20).
Utilization is the standard-cell area, taps excluded, over the rows that the
floorplan leaves, less hard blockages.

RTL freeze
----------

The RTL is frozen with the outline of the table above: die 2062.64 x 1302.88
um (2.687 mm2) and core 2053.44 x 1292.00 um (2.653 mm2). The layout runs
called for no RTL change. A later RTL change needs a reason from a report, a
review or a failing test, and coverage runs in CI with the bench.

Floorplan
---------

Two rows of four unrotated SRAMs stand against the north and south core
edges, and all of the logic lies in the central region between them. The
north row is in R0 and the south row in MX, so the south edge of each SRAM in
R0 faces the central region. That edge carries all of port 0's data, wmask0,
clk0 and addr0[0], and addr1[7:4]; addr0[7:1], csb0 and web0 lie on the
west edge within 171 um of it and addr1[3:1] on the east edge within 84 um.
Only the port 1 read data (dout1), addr1[0], clk1 and csb1 lie on or near
the far edge.

====================  ===============================================
SRAM edge in R0       Pins
====================  ===============================================
south                 din0, dout0, clk0, wmask0, addr0[0], addr1[7:4]
north                 dout1, clk1, addr1[0]
west                  addr0[7:1], csb0, web0
east                  addr1[3:1], csb1
====================  ===============================================

Four unrotated SRAMs take 1,919 um of the 2,053 um core width. The end SRAMs
stand 15 um from the core edges and the gaps between SRAMs are 34.77 um.
Each row sits in the outer channel's width from its core edge (22.8 um in the
north, 31.0 um in the south), with the edge facing the central region 0.8 um
from a multiple of 6.9 um on the SRAM's side of it, so that the gcell row at
that edge is mostly SRAM and the keep-out's row is free. Release 1.x had the
south row's edge 0.8 um above the line, and its edge row then held 6.1 um of
keep-out that routes ran along and left on the one track a pin (runs/r27);
the south channel is wide enough that its met4 straps still reach the met5
strap at 19 um. The outer channels carry the 35 far-side nets of
each SRAM to the gaps, and the gaps carry them and the side pins to the
central region, 423.2 um high between the keep-outs, against 307 um with
rotated rows. The gaps hold no rows. Beyond the 10 um keep-out, the outer
channels keep repeater strips of rows, which global placement does not see,
so that repair places the drivers of the read data and of clk1 beside their
pins. Each far-edge read data net also gets a relay buffer at the mouth of
the gap nearest its pin, because global placement puts its loads straight
below the pin and the global router then found no route through a gap for
the middle bits of each SRAM (runs/r28). The north channel also keeps 120 um of rows at its middle for the clock
switch. Each SRAM carries a routing obstruction on met1 to met4 over all but
a 1.5 um ring along its edges, because its abstract leaves openings in its
met3 and met4 obstructions, and routes laid over them short to its wiring.

The detailed placer's check fails where a row height has no row, as beside
the SRAM rows, so the pieces of row between the west core edge and the first
SRAMs' keep-out stay at every height. They carry a hard blockage and hold
only their taps.

Each lane has a region against its own SRAM row, the four columns sharing
the width east of a 40 um strip at the west end equally, and each region
takes its lane's input registers, sort window, cluster state, alignment queue
and output registers. The threshold unit, frame control and shared logic lie
in the 88.5 um band between the two lane rows, and the input stage's shared
logic and the port buffers at the west end. The lane regions guide global
placement only and are removed before legalization, so that repair and tree
cells join their lanes. Release 1.x kept the input registers of all lanes in
a fence in the west strip, and their wires of up to 1.3 mm to the far lanes'
windows then lay inside the register-to-register cycle: 299 of the 300 worst
endpoints after the route (runs/r27). Placed with their lanes, those wires
lie on the input path, which holds only the port buffer and the wire, and
setup at placement rose from +0.09 to +0.97 ns. The threshold unit has no
fence: the placer treats every region as a fence, and with a fenced band the
cells outside all fences had only 12 um strips and global placement
diverged.

Every connected SRAM pin on the north and south edges has a buffer of its
own straight outside the keep-out, in the central region or the repeater
strip, so that no net branches along the pin row, where the global router
leaves one track a pin, and the read data's long wire is driven by a
``buf_4`` and not by the macro's output. The write mask register, which
synthesis shares between the eight SRAMs, then drives 32 buffers and not 32
pins.

Spare-cell groups for metal-only changes (integration notes, "Spare cells
and metal-only changes") are put in after global placement: 44 groups, 14 by
2 in the central region and 8 in each outer channel, so that every point of a
row lies within 130 um of a group's centre.

Lanes enter on the west edge in lane order, lane 0 northmost, within the
central region's height, and leave on the east edge in the same order.
Clocks, select, resets and test are on the north edge above the centre gap,
with the switch cells below them; the scan inputs and status lie above the
western gap and the scan outputs above the eastern one.

The grid has met1 rails, met4 straps at 27.6 um and met5 straps at 54.4 um.
Unrotated, each SRAM has an upright met4 bar of each supply along its west
and east edges, and every met5 strap of a net that crosses the SRAM is joined
to that net's bars by via4, at least six times a bar. The edge rows west of
the first SRAMs get a narrow met4 pair of their own. Supplies are fed at both
ends of every met5 strap on the west and east edges, 48 points for each
supply. Signals route on met1 to met4.

This floorplan was chosen over the same rows without repeater strips (runs/r20),
in which repair left 248 of the 256 read data pins over their capacitance
limit, at 0.09 pF against 0.028 pF, because no row lay within 400 um of them.

Clocking
--------

=====  =========  ========  =============  ===========
Mode   test_mode  scan_en   clk_core from  Period (ns)
=====  =========  ========  =============  ===========
high   0          0         clk_pll        12.0
low    0          0         clk_ref        25.0
shift  1          1         scan_clk       50.0
=====  =========  ========  =============  ===========

Each source has an integrated clock gate (``dlclkp``). The clk_pll and clk_ref
gates are enabled by a flip-flop behind a synchronizer of one registered
request and a synchronizer of the other side's enable, so a source is enabled
only after the other's enable has been seen low. The scan_clk gate is enabled
by ``test_mode``, which also holds the other two closed. The three gated
clocks are combined by inverters and a NAND3, whose rise and fall delays
match, and there is no mux behind them.

The insertion budget at ss is 3.5 ns from the clock pin: 0.7 ns through the
switch, 1.8 ns of trunk down the centre gap to the band, and 1.0 ns from
the H-tree through the functional clock gates to the registers. The skew
budget is 0.6 ns over all clk_core sinks, the SRAM clock pins included.
As built in the released layout (r24, extracted, the project's own clock
report), the high-rate mode's insertion at ss runs from 2.933 to 3.438 ns
(mean 3.196 ns), the SRAM clock pins from 2.950 to 3.349 ns, and the skew
is 0.505 ns; at ff the insertion is 1.109 to 1.269 ns and the skew
0.159 ns. The low-rate and shift modes are 0.06 and 0.09 ns earlier at ss.

The built tree also holds every clock pin to 150 ps of slew at the typical
corner, as sign-off requires, so no tree net carries more than its driver
can switch in that time. Every sink hangs seven stages below the switch,
behind an even number of inverters: a clkinv_8 root, a clkinv_16 trunk to
each side and two band inverters, clkinv_16 tap groups, each of two columns
split into a north and a south half, buf_16 taps driving up to three
distribution buffers within 200 um, buf_16 distribution buffers, and at the
leaves a copy of the functional clock gate (sdlclkp_4) for about eight
registers within 60 um. Ungated clusters get a clkbuf_8 and each SRAM clock
pin a clkdlybuf4s18_2, whose delays match a loaded gate within 0.04 ns at ss
and ff. The lane regions are compact enough that no branch level is needed
between the taps and the distribution buffers, which saved 0.22 ns at ss
(runs/r20). Once the tree is legal, a distribution buffer whose earliest
sink comes more than 0.22 ns before the mean arrival at ss gets a slower
master, and then every leaf driver whose earliest sink comes more than
0.15 ns before the mean does, the core reset synchronizer's among them.

IR drop
-------

The specification allows 3% per rail, 54 mV at the typical corner's 1.80 V, and
the block takes it whole. Drop in the chip's grid up to the block's feed
points belongs to the receiver's top level and must be budgeted there.
Sign-off's static analysis of the released layout, fed at the met5 straps'
ends, reads 10.70 mV (0.59%) (r24).

Closure
-------

Release 1.0 closed setup only after seven ECO rounds on the routed layout,
each of which disturbed nets it had not edited, because the estimates before
the route read 0.34 ns better than the extracted route (runs/r27). Release
2.0 closes from margins set before the route:

=============================================  ==================================
Rule                                           Value
=============================================  ==================================
Routed-layer RC of the estimates               platform's values, capacitance
                                               x 1.08, resistance x 1.8
Setup repair at placement, tree, global route  to +0.3 ns
Hold repair after the tree, on the global      to +0.08 ns and +0.05 ns
route
Detailed route starts on                       a global route with no overflow
ECO rounds after the route                     at most two, each from its own
                                               extraction, to +0.15 ns setup,
                                               +0.03 ns hold, 90% of the slew
                                               limit
Sign-off goal                                  setup +0.1 ns, high mode at ss
Build from an empty folder, sign-off included  6 hours on 15 cores at 2.0 GHz,
                                               budgets by step in
                                               ``runs/stage_budgets.txt``
=============================================  ==================================

A round whose layout is inside its margins passes it through unchanged.
A round mends setup on the extracted timing: on the worst path to each
endpoint under its margin, a cell with over 0.4 ns of output slew gets twice
its drive, and a logic cell at its strongest a ``buf_8`` beside it. Only new
and resized cells move in its legalization. Diodes go in before its route at
the pins that the antenna check of the routed wires lists. The second round
also moves the first round's diodes that stand over 20 um from their pins,
and routes again any net at an SRAM output pin over the pin's capacitance
limit, inside the gcells of its pins and one gcell round them where the
incremental global route takes it further (runs/r28).
