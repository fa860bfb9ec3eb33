Alnilam-CF interface
====================

Alnilam-CF takes eight event lanes from the TDC array, groups the photons of one
4x4 cluster that arrive within the coincidence window, and passes each completed
group to the histogram engine. Every rule a testbench needs is given here once.
Cycle numbers count rising clk_core edges: an event "on the pins in cycle a" is
sampled by the input register at edge E(a+1).

Ports
-----

Lane L of a multi-lane bus occupies bits ``[W*L+W-1 : W*L]``, where W is the
per-lane width. Lane 0 is the northmost lane on both the west and the east edge.

================  ===  =====  =====  ==========================================
Port              Dir  Width  Edge   Description
================  ===  =====  =====  ==========================================
``tdc_valid``     in   8      west   lane carries an event or packet
``tdc_cluster``   in   64     west   cluster index, 8 bits per lane
``tdc_spad``      in   32     west   SPAD index in the cluster, 4 bits per lane
``tdc_time``      in   112    west   timestamp, 14 bits per lane, 62.5 ps LSB
``tdc_cfg``       in   1      west   lane 0 word is a configuration packet
``tdc_ready``     out  1      west   words on the pins are accepted
``hist_valid``    out  8      east   a group completed on this lane
``hist_cluster``  out  64     east   cluster of the group
``hist_time``     out  112    east   first timestamp of the group
``hist_count``    out  24     east   photon count of the group, 3 bits per lane
``clk_pll``       in   1      north  83.3 MHz source clock (12.0 ns)
``clk_ref``       in   1      north  40 MHz source clock (25.0 ns)
``scan_clk``      in   1      north  20 MHz scan shift clock (50.0 ns)
``clk_sel``       in   1      north  asynchronous, 1 requests clk_pll
``clk_sel_ack``   out  1      north  1 while clk_core runs from clk_pll
``clk_rst_n``     in   1      north  asynchronous, resets the clock switch
``core_rst_n``    in   1      north  asynchronous, resets the filter
``test_mode``     in   1      north  static, 1 in scan test
``scan_en``       in   1      north  scan shift enable
``scan_in``       in   16     north  scan chain inputs
``scan_out``      out  16     north  scan chain outputs
``stat_error``    out  4      north  error flags of the last frame period
================  ===  =====  =====  ==========================================

All data ports are timed to clk_core. Inputs are sampled on the rising edge and
outputs change after it. The output is valid-only. There is no back-pressure
from the histogram engine.

Events and packets
------------------

An event on lane L is ``{cluster, spad, time}`` taken from the lane's bits of
``tdc_cluster``, ``tdc_spad`` and ``tdc_time`` while ``tdc_valid[L]`` is 1.

When ``tdc_cfg`` and ``tdc_valid[0]`` are both 1, lane 0 carries a configuration
packet instead of an event. The packet word is the 26-bit concatenation
``{tdc_cluster[7:0], tdc_spad[3:0], tdc_time[13:0]}``. Bits 25:24 are the opcode
and bits 23:0 the payload. ``tdc_cfg`` is ignored while ``tdc_valid[0]`` is 0.
Lanes 1 to 7 carry ordinary events in the same cycle.

======  ===================  =================================================
Opcode  Packet               Payload
======  ===================  =================================================
0       frame start          ignored
1       frame end            ignored
2       coincidence window   bits 6:0, window in LSB, valid from 4 to 64
3       false-alarm target   bits 15:0, target T in UQ8.8 (groups per frame)
======  ===================  =================================================

Payload bits outside the listed field are ignored.

Window and target packets write shadow registers. A window value outside 4 to
64 is ignored and sets ``stat_error[3]``. Reset values are a window of 16 LSB
(1 ns) and a target of 0x0100 (1.0).

A word is accepted only in a cycle with ``tdc_ready`` at 1. Every valid word,
packet or event, offered while ``tdc_ready`` is 0 is dropped and sets
``stat_error[0]``.

Frames
------

The frame state follows lane 0's packets. Let the frame-end packet be on the
pins in cycle c.

======================  =========================================  ===========
State                   Cycles                                     tdc_ready
======================  =========================================  ===========
gap                     after initialization or a sweep            1 (0 during
                                                                   a switch)
open                    from the cycle after frame start to c      1
closing                 c+1 to c+3                                 1
drain                   c+4 to c+15                                1
sweep                   c+16 to c+2095                             0
======================  =========================================  ===========

* Events are accepted in the open and closing states. An event on the pins in
  the same cycle as the frame-start packet is outside the frame. Events accepted
  in any other state are dropped and set ``stat_error[1]``.
* A frame-start packet is obeyed only in the gap state. A frame-end packet is
  obeyed only in the open state. Any other frame packet is ignored and sets
  ``stat_error[3]``.
* At edge E(c+16) the shadow window and target become active, every lane's
  last-released timestamp and repeat history are cleared, and the sweep starts.
  A window or target packet on the pins in cycle c+13 or earlier is used by the
  sweep and by the next frame. A later packet waits for the following frame end.
* The sweep holds ``tdc_ready`` at 0 for exactly 2,080 cycles (c+16 to c+2095).
  The gap state begins in cycle c+2096, so the minimum frame gap, from the
  frame-end packet to the next frame-start packet, is 2,096 cycles, and longer
  when a source switch is pending (see "Clock source switch").
* Timestamps do not wrap within a frame. The TDC offers no event of a frame
  before that frame's start packet has been on the pins.

Disorder bound and late events
------------------------------

Each lane carries at most one event per cycle. Within a frame, an event arrives
at most three cycles after any event of its lane with a later timestamp. Equal
timestamps keep their arrival order.

An event that breaks the bound is late. Precisely, an event on lane L on the
pins in cycle a is dropped and sets ``stat_error[2]`` when an accepted event of
lane L of the same frame, on the pins in cycle a-4 or earlier, has a larger
timestamp. The rule depends only on the accepted events and their arrival
cycles, never on the filter's internal timing. A late event changes no cluster
state and no history. Accepted events of one lane are processed in time order
(by timestamp, then by arrival cycle).

Groups
------

Each cluster has a state word with the first timestamp of its open group, the
group's photon count (0 when no group is open), a 12-bit background count and
its order, from 2 to 5. Each accepted event of lane L with cluster k, SPAD s and
timestamp t is processed in time order as follows. The window w is the active
coincidence window.

1. The event is a repeat when one of the lane's last SORT_DEPTH processed events
   of the frame (repeats included) has cluster k and SPAD s and a timestamp t'
   with t - t' <= w.
2. The background count of cluster k is incremented, saturating at 4,095. This
   is done for every accepted event, repeats included.
3. A repeat changes nothing else.
4. Otherwise, when no group is open, a group opens with first timestamp t and
   count 1.
5. Otherwise, when t - first <= w, the count is incremented. When the count
   reaches the cluster's order the group is complete and closes.
6. Otherwise the open group closes without output, and a new group opens with
   first timestamp t and count 1.

A completed group appears on lane L of the outputs exactly ten cycles after the
completing event was on the pins: ``hist_valid[L]`` is 1 in cycle a+10, with
``hist_cluster`` = k, ``hist_time`` = the group's first timestamp and
``hist_count`` = the order. Since each lane accepts at most one event a cycle,
two completions of one lane never meet in one output cycle. Outputs of a lane
with ``hist_valid`` at 0 are 0.

SORT_DEPTH is a design parameter from 4 to 8, set to 4 in this block. Only the
repeat rule depends on it. Throughput is one event per lane per cycle at every
depth.

Sweep and thresholds
--------------------

The sweep visits all 2,048 clusters, lane 0 cluster 0 first and lane 7 cluster
255 last. For each cluster it reads the background count B and writes a state
word with no open group, background 0 and the new order. With the active window
w and target T (code Tc, T = Tc / 256) the order is computed in fixed point:

==========  ==========================================  ========  ============
Quantity    Definition                                  Format    Meaning
==========  ==========================================  ========  ============
m           floor(B * w / 64)                           UQ4.8     mu
p2          B * m                                       UQ16.8    A_2
p3          floor(p2 * m / 256)                         UQ20.8    2 A_3
p4          floor(p3 * m / 256)                         UQ24.8    6 A_4
==========  ==========================================  ========  ============

Here mu = B * w / 2^14 is the mean number of other photons within the window of
a photon, and A_k = B * mu^(k-1) / (k-1)! the expected accidental k-fold groups
in a frame. The order is 2 if p2 <= Tc, else 3 if p3 <= 2 Tc, else 4 if
p4 <= 6 Tc, else 5. Each comparison uses exact integers, so the result is fixed
bit for bit. The integer bits of each quantity and their bounds are recorded in
the threshold datapath range analysis.

Reset and initialization
------------------------

Both resets are asynchronous inputs, active low.

``core_rst_n`` alone resets the filter: frame state, lane pipelines, outputs,
``stat_error``, shadow and active configuration. It passes a two-stage
synchronizer in clk_core. After the synchronized reset ends, the filter writes
every cluster state word (order 5, no group, background 0) in 256 cycles while
``tdc_ready`` stays 0, and enters the gap state with ``tdc_ready`` at 1.
``tdc_ready`` rises at the 258th clk_core edge after ``core_rst_n`` rises, and
at the 261st clk_ref edge after ``clk_rst_n`` rises, one edge later where the
release falls at a synchronizer's sampling edge. A source switch pending at the
end of the initialization runs first (see "Clock source switch"). The minimum
length of ``core_rst_n`` is four cycles of the running clk_core, and 100 ns
(four clk_ref cycles) while a source switch pauses clk_core.

``clk_rst_n`` resets the clock switch and the filter together. It clears the
switch's own flip-flops asynchronously, stops clk_core, and asserts the filter
reset asynchronously. When it rises, the switch leaves reset on clk_ref through
its normal handshake, clk_core restarts, and the filter reset is released two
clk_core cycles later, followed by the initialization above. The switch then
moves to clk_pll by the rules below if ``clk_sel`` is 1. clk_pll may be stopped
(held low) during and after this reset. The minimum length of ``clk_rst_n`` is
100 ns (four clk_ref cycles).

Either reset forces ``tdc_ready``, every ``hist_*`` output and ``stat_error``
to 0 at once, without waiting for a clk_core edge, and holds them at 0 until
the synchronized reset ends. No word is accepted while the logic behind the
port is in reset, and no group or flag stays on the pins while clk_core is
stopped. With both resets applied together, the longer of the two governs.

A reset drops every event in flight and every group that has not left the
output register. A group in the output register is on the pins only until the
reset is asserted.

Clock source switch
-------------------

``clk_sel`` passes a two-stage synchronizer in clk_core. The filter acts on a
change only in the gap state, with no switch in progress:

1. A change on the pins in gap cycle x is acted on in cycle x+2, and
   ``tdc_ready`` is 0 from cycle x+3.
2. Two cycles later, if the frame state is still gap (no frame-start packet was
   accepted in the last cycle with ``tdc_ready`` at 1), the switch request
   register takes the new value. If a frame opened instead, ``tdc_ready``
   returns to 1 and the change waits for the end of that frame's sweep.
3. The old source's gate closes after two of its own edges, the new source's
   gate opens only after its synchronizer has seen the old gate closed, and
   clk_core runs from the new source. Only full source pulses reach clk_core.
4. ``clk_sel_ack`` follows the clk_pll gate through a two-stage synchronizer in
   clk_core. When it equals the request, ``tdc_ready`` returns to 1 at the next
   edge.

A change seen before the gap state begins (in a frame, the drain, the sweep or
the initialization) holds ``tdc_ready`` at 0 from the first gap cycle until the
switch has completed, so it is carried out in that gap whatever cycle the TDC
picks for the next frame start. After a frame end in cycle c, a change on the
pins by cycle c+2093 is seen in time, and a later one is acted on by rule 1.
The request cannot change again until ``clk_sel_ack`` matches it, so a reversal
of ``clk_sel`` during a switch is acted on when the first switch has completed,
with ``tdc_ready`` still 0. The power controller may stop clk_pll only after
``clk_sel_ack`` has fallen. Latency stays ten cycles after a switch.

In scan test (``test_mode`` at 1) both functional gates are held closed and
clk_core runs from scan_clk.

Requests that meet
------------------

=====================================================  =========================
Case                                                   Outcome
=====================================================  =========================
Same-cluster events of one lane in consecutive cycles  processed in time order;
                                                       each sees its
                                                       predecessor's state
SRAM write and read of one address on one edge         read data is replaced by
                                                       the write (bypass)
Late event against the sweep                           no event is accepted in
                                                       the drain or sweep state
Configuration packet inside a frame                    written to the shadow,
                                                       active from the next sweep
Window and target packet in one cycle                  impossible, one lane 0
                                                       word per cycle
Frame-end packet with lane 1-7 events in its cycle     events belong to the frame
Frame-start packet with lane 1-7 events in its cycle   events are outside it
Reset during a switch                                  clk_rst_n restarts on
                                                       clk_ref; core_rst_n alone
                                                       lets the switch finish
Events of different lanes in one cycle                 independent
=====================================================  =========================

Error flags
-----------

A flag is set by a word on the pins in cycle a and gathered from cycle a+2.
A word offered while ``tdc_ready`` is 0 sets flag 0 and no other.

===  =====================================================================
Bit  Set by
===  =====================================================================
0    a valid word offered while ``tdc_ready`` is 0
1    an event accepted outside the open and closing states
2    a late event
3    a window packet out of range, or a frame packet in the wrong state
===  =====================================================================

The flags are gathered over frame periods and reported once a period, so
that ``stat_error`` is stable for a whole frame. A period ends at an obeyed
frame start, that is a frame-start packet accepted (``tdc_ready`` at 1 in its
cycle) in the gap state. A dropped frame start (``tdc_ready`` at 0, during
initialization, the sweep or a source switch) sets flag 0, an ignored one
(accepted in any other state) sets flag 3, and neither ends a period.

For an obeyed frame start on the pins in cycle s, ``stat_error`` shows from
cycle s+2 the flags set by the words of every cycle up to and including s
since the previous obeyed frame start, or since the reset. Gathering starts
again with the words of cycle s+1. ``stat_error`` changes at no other time,
except that either reset forces it to 0 at once and clears the gathered and
the reported flags. It reads 0 from the reset until cycle s+2 of the first obeyed frame start after
it, and the words dropped during the initialization are reported then. Each
error is therefore reported in exactly one period, and the firmware reads
the flags of a period in any cycle from s+2 of the start that ends it to the
next obeyed frame start.

In the table, s is an obeyed frame start, s' the next one and s'' the one
after that. A flag shown from s'+2 stands until s''+1.

=================================================  ====  ==========================
Case                                               Flag  ``stat_error`` shows it
=================================================  ====  ==========================
Error by a word after the start before s           any   s+2 to s'+1
Lane 1-7 event in cycle s, outside the frame       1     s+2 to s'+1
Error by a word from cycle s+1 on, up to s'        any   from s'+2
Frame start dropped (``tdc_ready`` at 0)           0     from s'+2, and ends no
                                                         period
Frame start ignored (open, closing or drain)       3     from s'+2, and ends no
                                                         period
Word offered during the sweep                      0     from s'+2
Event offered in the gap state                     1     from s'+2
Words offered during a source switch in the gap    0     from s'+2, and a frame
                                                         start then is dropped
``core_rst_n`` alone                               all   cleared, 0 until the first
                                                         obeyed start's s+2
``clk_rst_n`` alone                                all   as for ``core_rst_n``
=================================================  ====  ==========================

Release 1.0 behaves differently: its ``stat_error`` is the gathered set
itself, sticky from a+2 and cleared only by a reset, and a frame start ends
nothing. Release 1.1, which is release 1.0's layout with ECO 1, behaves as
this section says.

Registers
---------

The block has no software-visible register file. The configuration registers
are written only by packets.

==============  =====  ==========  ==========================================
Register        Bits   Reset       Written by
==============  =====  ==========  ==========================================
window shadow   7      16          window packet
target shadow   16     0x0100      target packet
window active   7      16          copy at the start of each sweep
target active   16     0x0100      copy at the start of each sweep
==============  =====  ==========  ==========================================
