# Alnilam-CF

Alnilam-CF is the photon-coincidence filter of a 256x128 SPAD flash lidar
receiver. It takes eight event lanes from the TDC array, groups the photons of
one 4x4 cluster that arrive within a programmable coincidence window, sets each
cluster's order from its background rate in the frame gap, and passes every
completed group to the histogram engine exactly ten clk_core cycles after the
event that completed it. It is one flat sky130hd block with eight
`sky130_sram_1kbyte_1rw1r_32x256_8` memories, built from SystemVerilog to GDS here, for 83.3 MHz at ss (1.60 V,
100 C). The tree holds release 1.1's function, and main builds release 2.0,
a new implementation of it for the production tape-out: the same outline,
ports and pins, spare cells for metal-only changes, and a closure with
headroom. Release 2.0 is in work; releases 1.1 and 1.0 are signed off and
are built from their own commits.

![Floorplan of main's layout: SRAM rows north and south, the eight lanes beside them, the input stage at the west edge, the threshold unit in the central band and the output stage at each lane's east end](runs/layout_floorplan.png)

The picture shades the placed cells by unit and marks the spare cell
groups, and leaves the routing out. It was drawn by `make picture` from
main's final DEF (runs/r28), and so was the routed block,
`runs/layout_routed.png`. Release 1.x's pictures are at their commits.

## Status

Main's layout of the mended RTL **passes sign-off**: the whole run on it,
`signoff run signoff/alnilam_cf.toml -j 8 --record`, ended `SIGNOFF PASS
alnilam_cf: 30 passed; not applicable: frozen, levels, faults, record`, and
the release run on the same layout (`--release`) ended `SIGNOFF PASS
alnilam_cf: 31 passed; not applicable: frozen, levels, faults` (runs/r28).
The layout was built stage by stage in one build folder, not by one `make
signoff` from an empty folder, and it is no release: it misses release
2.0's goal of release 1.x's pins (the own LEF check fails) and the size,
both in the pending list, so `make signoff` ends with an error at the own
checks. Main holds release
1.1's function with two faults of releases 1.0 and 1.1 mended, and main's
flow for a new implementation of the block.

- A change of `clk_sel` seen before the frame gap now holds `tdc_ready` at 0
  from the first gap cycle until the switch has completed, so a TDC that
  starts each frame at the minimum gap can no longer starve the switch.
  Either reset now forces `hist_*` and `stat_error` to 0 at once, as it did
  `tdc_ready`, so no group or flag stays on the pins while `clk_rst_n` stops
  clk_core (interface note, sections "Clock source switch" and "Reset and
  initialization").
- Function checks on the mended RTL (runs/r28, the function groups on
  commit 33bd82c): the locked bench 17 of 17,
  coverage 100% of lines and branches, mutants 90.0% overall and 90.0% in
  control. The own simulations of both faults fail on the RTL before the
  mend and pass on main, and on main's final netlist too.
- The flow adds spare cells for metal-only changes with their own check,
  the LEF check against release 1.x's abstract, the closure changes of
  runs/r27, a relay at a gap for each far-edge read data net, and ECO rounds
  that mend setup on the extracted timing, legalize among locked neighbours,
  put diodes at the listed pins, and route an SRAM pin net over its
  capacitance limit again inside its pins' gcells (runs/r28).

| Target | Limit | Main | Run |
|---|---|---|---|
| Bench, coverage, mutants | 17 of 17; 90%; 85% and 70% | 17 of 17; 100% and 100%; 93.3% and 90.0% | r28 sign-off |
| Setup, high mode at ss | the goal of +0.1 ns | +0.134 ns (worst of all modes and corners) | r28 sign-off |
| Hold | 0 | +0.041 ns (ff) | r28 sign-off |
| Power, high mode (sign-off's estimate) | estimate | 114.47 mW | r28 sign-off |
| Electrical (slew, capacitance, fanout) | no pin over | pass: 28 of 28 items | r28 sign-off |
| Antenna, DRC, LVS, routing | clean | pass | r28 sign-off |
| Insertion and skew (own) | 3.50 ns, 0.60 ns | 2.916 / 3.141 / 3.339 ns, skew 0.423 ns at ss; 0.137 ns at ff | r28 own checks |
| Utilization (own) | | 48.2% of 921,850 um2 placeable, 49.9% with taps | r28 own checks |
| Scan shift (own) | every chain shifts | 16 chains, 6,092 flops | r28 own checks |
| Four-state reset, `clk_rst_n` in traffic (own) | no unknown control output; no group kept | pass, final netlist | r28 own checks |
| Source switch (own) | no clk_core phase under 6.0 ns; switch in the gap | miss: zero-delay on the final netlist no phase under 6.000 ns, and the switch in the gap at the minimum gap both ways and at power-up; with the extracted clock path at ss, high / low 5.986 / 6.014 ns at clk_core and 6.021 / 5.979 ns at a leaf, the same in steady running and around the switch | r28 own checks |
| Drop-in pins (own LEF check) | release 1.x's pins | miss: 395 of 519 pin shapes elsewhere, by up to 5.44 um; pending | r28 own checks |
| Size as placed | about 37,000 cells | miss: 43,885 synthesized; 59,833 at placement with 12,964 taps, 880 spares and 832 SRAM pin buffers and relays | r28 |
| Global route overflow | 0 | first route 0; whole route after repair 13 | r28 |
| Router violations | 0 | 0 | r28 |

The size misses the requirements' figure from synthesis on: the delay
mapping that the 12 ns period at ss needs, then the taps, spares, buffers,
diodes and repeaters of the layout. Only the specification's locked limit
(`cells = 74000`) is met, and the miss stands in the pending list.

The source switch misses its 6.0 ns phase target in the delay-annotated
run: the clock path's duty-cycle distortion from an ideal 50% source takes
the high phase at clk_core to 5.986 ns at ss (5.979 ns at a leaf's low
phase), in steady running as much as around the switch. The own check gates
only that the phases around the switch equal steady running's, and the
zero-delay run, so it passes while the target is missed.

Open, each in `tb/pending`: the pin map, since the south SRAM row moved in
runs/r27, and the size. The first ECO round took 101 minutes against its
budget of 30. The global route's 13 gcell edges over after repair do not
meet the closure plan's rule either.

## Releases 1.1 and 1.0

This section and the next describe the releases as their own commits build
them. The make targets named here (`make eco1-signoff` and the other ECO 1
targets) are those of release 1.1's commit; main has none of them. ECO 1's
patch and scripts stay in `eco/eco1/` as release 1.1 used them: they run at
commit b17ae7e, and main's build and CI do not use them.

Release 1.1 is **signed off**. It is release 1.0's final layout with ECO 1,
which makes `stat_error` report the flags of the last frame period
(interface note, section "Error flags"). The RTL and test change is a patch
(`eco/eco1/eco1.patch`) that `make eco1-source` applies to a copy of the
tree; the script `eco/eco1/eco1.tcl` edits release 1.0's final database:
37 cells in free sites (four gathering flops with their hold multiplexers
and clear gates, 12 gates of the obeyed frame start, the period-end gate,
11 tap buffers and one wire driver), no start cell removed, moved or
resized, 63 nets of its own routed again and 539 neighbours moved by the
router, the clock trunk and band nets held with their wires. Its
configuration `signoff/alnilam_cf_eco1.toml` holds the specification's
limits for it, a `[frozen]` table with release 1.0's final layout as the
start, and goals on the change's counts. On that layout
`signoff run signoff/alnilam_cf_eco1.toml -j 8 --record` (`make
eco1-signoff`) gave `SIGNOFF PASS alnilam_cf_eco1: 31 passed; not
applicable: levels, faults, record`, and the release run is in the Release
section. Equivalence of the ECO's final netlist with the patched RTL, the
patched bench on that netlist, DRC, LVS and every timing check passed.
Release 1.0's and the ECO's benches each fail on the other's final netlist
(`make eco1-both-ways`), and the clock trunk and band nets keep release
1.0's wires (`make eco1-clock-wires`). The LEF and the three SDCs built
from the ECO's layout are byte for byte release 1.0's; its Liberty models
are in `views/eco1/` and its port tables in
`doc/integration_tables_eco1.rst` (runs/r26).

| Target | Limit | Release 1.1 | Release 1.0 |
|---|---|---|---|
| Frozen layout | ports, pins, order, outline, placement kept | kept; 37 cells added, 0 removed, 0 moved, 0 resized | - |
| Nets rerouted (goal) | at most 602 | 602 (63 of the change) | - |
| Bench on RTL and both netlists | every run passes | 17 of 17, gatesim 24 of 24 | 17 of 17, 24 of 24 |
| Throughput, latency | 8 events per cycle, exactly 10 cycles | 8.000, 10 to 10 | the same |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% |
| Mutants | 85% overall, 70% in control | 90.0% and 90.0% | 93.3% and 90.0% |
| Equivalence, crossings, constraints | pass | pass | pass |
| Setup, high mode | WNS >= 0 | +0.007 ns at ss, +2.637 at tt, +3.611 at ff | +0.074 ns at ss |
| Setup, low and shift modes | WNS >= 0 | +3.829 ns at ss | +3.830 ns at ss |
| Hold, every mode and corner | >= 0 | +0.060 ns worst (ff) | +0.060 ns |
| Clock-pin slew at tt | <= 150 ps | 125.7 ps | 125.7 ps |
| clk_core insertion delay (own script, extracted) | <= 3.5 ns | 3.438 ns at ss, 1.268 ns at ff | 3.438 ns, 1.269 ns |
| Skew with the SRAM clock pins (own script, extracted) | <= 0.6 ns | 0.504 ns at ss, 0.159 ns at ff | 0.505 ns, 0.159 ns |
| Router violations, DRC (deck), LVS | 0, 0, clean | 0, 0, clean | 0, 0, clean |
| Antennas, slew and capacitance | 0, within limits | 0, no miss | 0, no miss |
| Static IR drop | <= 3% per rail | 0.59% (10.70 mV) | 0.59% (10.70 mV) |
| Power, high mode (workload, tt) | estimate | 116.5 mW | 116.5 mW |
| Utilization of the placeable area (own script) | - | 46.0% of 921,875 um2 | 45.9% |
| Scan chains (own script) | every chain shifts | 16 chains, 6,092 flops, pass | 16 chains, 6,088 flops, pass |
| Four-state reset (own script) | no unknown control output after reset | miss: unknown from 201 to 288 ns, checked from the release at 200 ns | the same miss |
| Size as placed | about 37,000 cells | miss: 52,680 cells (release 1.0's and the ECO's 37) | miss: 52,643 cells |
| Source switch, clk_core phases (own script) | >= 6.0 ns | 6.000 ns zero-delay; extracted 5.979 / 6.021 ns at ss | 6.000 ns zero-delay |

Release 1.1's figures come from the ECO's sign-off run and own checks of
r26; release 1.0's are r24's, which r26's rebuild of it gave again. The
worst setup path of release 1.1, +0.007 ns, is a path of release 1.0's
(`u_input_stage.event_time[55]` to lane 3's `head_state[9]`) that no new
cell is on, whose nets the router moved while it routed the change; it
meets the target with 7 ps where release 1.0 had 74. The ECO's constraints
keep release 1.0's port reference registers by name (the four new sinks
move the mean clock arrival by under 1 ps), so that its hand-off SDCs stay
release 1.0's. `stat_error` now leaves a register of its own, whose latest
clock-to-output at ss in the high mode reads 5.693 ns against release 1.0's
5.620 ns (port tables).

Release 1.0 is **signed off**. `make signoff` from an empty build folder,
with the committed files of commit be55ed1 (every flow input is unchanged
since), built the final layout and ran the whole sign-off run r24 on it:
`SIGNOFF PASS alnilam_cf: 30 passed; not applicable: frozen, levels, faults,
record`, with nothing pending (`runs/signoff.csv`). The release run on the
same layout is in the Release section. Setup and hold are met in all three
modes at ss, tt and ff (worst setup +0.074 ns, high mode at ss; worst hold
+0.060 ns at ff), routing, the deck's DRC and LVS are clean, no net is over
the antenna ratio and no pin over the slew or capacitance limits. The
floorplan stands the SRAM rows unrotated against the north and south core
edges, with a central region of 428.5 um for the logic (runs/r20). Every
figure names its run (runs/README.rst); paths that touch an SRAM rest on its
typical-only view and are estimates.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Throughput | 8 events per cycle | 8.000 | r24 (be55ed1) |
| Latency | exactly 10 cycles | 10 to 10 | r24 (be55ed1) |
| Bench on RTL and both netlists | every run passes | 17 of 17, gatesim 24 of 24 | r24 (be55ed1) |
| Coverage | 90% of lines and branches | 100% and 100% | r24 (be55ed1) |
| Mutants | 85% overall, 70% in control | 93.3% and 90.0% | r24 (be55ed1) |
| Equivalence, crossings, constraints | pass | pass | r24 (be55ed1) |
| Die area | at most 2,687,373 um2 | 2,687,372 um2 (2062.64 x 1302.88 um) | r24 (be55ed1) |
| Utilization of the placeable area (own script) | 45% at the first synthesis (outline sizing) | 39.8% at the first synthesis of 921,775 um2; 45.9% routed of 921,875 um2 | r20 (4863b68), r24 (be55ed1) |
| Global route overflow | 0 | 65, all one over, 61 of them at the SRAMs' north-facing pin edges (runs/r21) | r24 (be55ed1) |
| Setup, high mode | WNS >= 0 | +0.074 ns at ss, +2.637 at tt, +3.611 at ff | r24 (be55ed1) |
| Setup, low and shift modes | WNS >= 0 | +3.830 ns at ss in both | r24 (be55ed1) |
| Hold, every mode and corner | >= 0 | +0.060 ns worst (ff) | r24 (be55ed1) |
| Clock-pin slew at tt | <= 150 ps | 125.7 ps | r24 (be55ed1) |
| clk_core insertion delay (own script, extracted) | <= 3.5 ns | 3.438 ns at ss, 1.269 ns at ff (high mode; low and shift lower) | r24 (be55ed1) |
| Skew with the SRAM clock pins (own script, extracted) | <= 0.6 ns | 0.505 ns at ss, 0.159 ns at ff | r24 (be55ed1) |
| Router violations | 0 | 0 | r24 (be55ed1) |
| DRC (deck) | 0 | 0 | r24 (be55ed1) |
| LVS | clean | clean | r24 (be55ed1) |
| Antennas | 0 | 0 | r24 (be55ed1) |
| Slew and capacitance | within limits | no miss | r24 (be55ed1) |
| Static IR drop | <= 3% per rail | 0.59% (10.70 mV) | r24 (be55ed1) |
| Power, high mode (workload, tt) | estimate | 116.5 mW, 45.8 mW of it in the SRAMs | r24 (be55ed1) |
| Scan chains | 16, every chain shifts | 16 chains, 6,088 flops, pass | r24 (be55ed1) |
| Four-state reset | no unknown control output after reset | miss: `hist_valid` and `stat_error` unknown from 201 to 288 ns, checked from the release at 200 ns on the release's RTL | r24's check started 250 ns after the release |
| Size as placed | about 37,000 cells | miss: 43,142 synthesized, 52,643 placed with taps, diodes and repeaters | r24 (be55ed1) |
| Source switch, clk_core phases | >= 6.0 ns | 6.000 ns zero-delay on the final netlist; extracted 5.979 / 6.021 ns at ss, 5.991 / 6.009 ns at ff (high / low), the same in steady running and around the switches | r24 (be55ed1) |

The project's own checks (insertion, skew, utilization, scan shift,
four-state reset, source switch) are the second step of `make signoff` and
ran on the same final database. The source-switch simulation without delays,
on the final netlist, has no clk_core phase under 6.000 ns, loses no event
and keeps the ten-cycle latency after each switch. With the extracted clock
path, the phases around each switch equal those of steady running, which the
step gates; the high phase at ss reads 5.979 ns in steady running too, the
clock path's duty-cycle distortion from an ideal 50% source, and is reported,
not gated (runs/r24).

Open, and recorded: the global route ends with 65 gcell edges one over,
which the readiness rule of the closure plan does not allow; the detailed
route is started on it because 61 of them are the global router's count at
the SRAMs' north-facing pin edges, where it leaves one track per pin
(runs/r21), and it routes clean. Closure takes seven ECO rounds after the
route (runs/r21, runs/r23, runs/r24): the last five are one script run from
each round's extraction, since each round's routes disturb some nets it had
not edited. The detailed route runs in one call through the router's pass
schedule (runs/r21). Four mutants survive, none of which changes a port
(doc/verification.rst).

The hand-off views in `views/` (LEF abstract, SDC per mode, Liberty per mode
and corner) and the port timing tables in `doc/integration_tables.rst` are
built by `make views` from the release layout; sign-off's rebuilt check
compares them and passes. The GDS, netlists and SPEF of the set are built
but not committed.

Both releases miss the planned size of about 37,000 placed cells: release
1.0's synthesized netlist has 43,142 cells and its placed design 52,643
(r24), and release 1.1 adds 37. The causes are synthesis's delay mapping,
which the 12 ns period at ss needs, and the taps, antenna diodes, clock
buffers and repeaters of the layout. Only the specification's locked limit
(`cells = 74000`) is met.

Both releases carry two function faults that main mends. A source switch
requested before the frame gap never runs while the TDC starts each frame in
the first cycle with `tdc_ready` at 1, and `clk_rst_n` leaves the last group
on `hist_*` and the old flags on `stat_error` (unknown after power-up) until
clk_core restarts, about four clk_ref cycles after the release. Their
four-state checks passed only because they started 250 ns after the
release.

## Release

### Building an earlier release

Releases 1.0 and 1.1 are built from their own commits, be55ed1 and b17ae7e,
in a clean checkout that has no specification lock beside it: sign-off's
lock check is then not applicable, and the release's own bench is the one
judged (the lock now holds release 1.1's bench, which release 1.0's RTL
fails). In that checkout, link `build/` to an empty folder and run `make
signoff`; where a session ends, the same command resumes from the content
stamps. Release 1.0 takes about 8 h 06 min to its final database on r26's
machine (15 cores at 2.0 GHz), and release 1.1, which builds release 1.0's
layout first and applies ECO 1 to it, about ten hours with its views and
both sign-off runs (runs/r26).

### Release 1.1

Release 1.1 is release 1.0's layout with ECO 1, made from the fifth ECO
layout of run r26.

- **Commit of the figures**: b17ae7e. Its committed files, with
  release 1.0's final database built from them, give the ECO's database,
  views and sign-off run; no flow input of release 1.0 changed since be55ed1,
  and the ECO's inputs are those of this commit.
- **How it was built**: the build folder was empty when release 1.0's
  rebuild started (r26). Make reached release 1.0's final database after
  8 h 06 min of running over two sessions, redoing each stopped stage from
  its content stamps, and release 1.0's sign-off run (`make
  release-signoff`: `SIGNOFF PASS alnilam_cf: 30 passed`, figures equal to
  r24's) and its own checks ran on it. ECO 1's stage then ran on that
  database with the committed script (`make eco1-views-stage`, 47 minutes
  for the script, then the final stage, extraction, GDS and views), and
  `make eco1-signoff` signed it off and ran its own checks. `make signoff`
  runs these same targets in this order; it was not run as one command
  from the empty folder, which on this machine takes longer than a session
  (Use).
- **Views**: release 1.0's LEF abstract and SDCs in `views/` stand for both
  releases (sign-off's rebuilt check of the ECO compared them with the ones
  built from its layout: equal); the ECO's Liberty models
  `views/eco1/alnilam_cf_MODE_CORNER.lib` for the three modes at
  `ss_100C_1v60` and `ff_n40C_1v95`; the port tables in
  `doc/integration_tables_eco1.rst`. The GDS, netlists and SPEF are built by
  `make views` into `build/eco1/flow/views/` and not committed.
- **Whole sign-off run** (`make eco1-signoff`): `SIGNOFF PASS alnilam_cf_eco1:
  31 passed; not applicable: levels, faults, record`.
- **Release run** (`signoff run signoff/alnilam_cf_eco1.toml --release` on
  the same layout, its own output folder): `SIGNOFF PASS alnilam_cf_eco1:
  32 passed; not applicable: levels, faults`. Its record check compared 21
  figures with `runs/signoff.csv` as the recorded run wrote it. Nothing is
  open in the ECO's configuration, and `signoff/pending` does not exist.
- **Own checks** (`make eco1-own-checks`, from the patched copy, on the
  ECO's final database and chain record) all pass: insertion 2.934 / 3.196 /
  3.438 ns and skew 0.504 ns at ss (high mode), 0.159 ns at ff; utilization
  46.0%; scan shift on 16 chains (6,092 flops, 447 shift cycles); the
  four-state reset as it then ran, starting 250 ns after the release (from
  the release it fails); the switch without delays (no phase under 6.000 ns) and
  with the extracted clock path (5.979 / 6.021 ns at ss, 5.991 / 6.009 ns at
  ff, the same around the switches as in steady running).
- **Open items that sign-off does not judge**: the two function faults and
  the size miss above; the worst setup path keeps
  7 ps; the router moved 539 neighbours of the change's 63 nets, since the
  change strips whole nets that only gain a pin (runs/r26); and release
  1.0's open items below.

### Release 1.0

Release 1.0 is made from the layout of run r24.

- **Commit of the figures**: be55ed1. Its committed files, in an empty build
  folder, built every database from synthesis to the GDS, the views and the
  picture, and `make signoff` ran the whole sign-off run and the own checks
  (runs/r24, 3 h 37 min on 15 cores). The release commit adds only the
  views, tables, picture, `runs/signoff.csv` and documents that this build
  wrote or that describe it; no flow input changed.
- **Views** (`views/`, described in `views/README.rst`): the LEF abstract
  `alnilam_cf.lef`; the SDC of each mode, `alnilam_cf_high.sdc`,
  `alnilam_cf_low.sdc` and `alnilam_cf_shift.sdc`; the Liberty models
  `alnilam_cf_MODE_CORNER.lib` for the three modes at `ss_100C_1v60` and
  `ff_n40C_1v95`. The GDS with the SRAMs merged, the netlists with and
  without supply pins and the SPEF at ss, tt and ff are rebuilt by
  `make views` into `build/flow/views/` and not committed. The port timing
  and pin map are in `doc/integration_tables.rst`, generated from the same
  sessions.
- **Whole sign-off run** (r24, `make signoff`): `SIGNOFF PASS alnilam_cf: 30
  passed; not applicable: frozen, levels, faults, record`.
- **Release run** (`signoff run signoff/alnilam_cf.toml --release` on the
  same layout): `SIGNOFF PASS alnilam_cf: 31 passed; not applicable: frozen,
  levels, faults`. Nothing is open in the sign-off configuration.
- **Open items that sign-off does not judge**: the two function faults and
  the size miss above, the global route's 65
  one-over gcell edges, the 5.979 ns high phase of the delay-annotated switch
  run at ss (duty-cycle distortion, the same in steady running), and the
  four mutants that survive within the specification's bars, as the Status
  section says.

An earlier layout, r23, was signed off from a detailed route continued from
one that an earlier router call had saved; an empty build routes from the
start and gives the route of r24, which is the one released.

## RTL freeze

The RTL is frozen again with release 1.1's function and the mends of the
source switch and of the reset outputs, and so is the outline:

| Quantity | Value |
|---|---|
| Die | 2062.64 x 1302.88 um (2.687 mm2) |
| Core | 2053.44 x 1292.00 um (2.653 mm2) |
| Utilization at the first synthesis | 44.6% of 821,927 um2 placeable with the rotated rows; 39.8% of 921,775 um2 with the unrotated rows |

Later RTL changes need a reason from a report, a review or a failing test.
CI runs coverage (`signoff --only coverage`) with the bench on every change.

## Use

    make test          # what CI runs: sign-off function checks, model tests, flow through global placement, own scripts
    make place         # synthesis, floorplan, power grid, taps, scan flops, spare cells, placement and repair
    make gds           # scan chains, clock tree, routing, fill, up to two ECO rounds, the final stage and the GDS
    make signoff       # the layout and its views, the recorded sign-off run beside the own checks, then the release run
    make own-checks    # only the own checks: insertion and skew, utilization, switch (with frame starts at the minimum gap), scan shift, four-state reset and clk_rst_n in traffic, LEF, spare cells
    make picture       # the floorplan picture and the routed picture from the final DEF
    make views         # the hand-off views into views/, and the port tables

Every result is rebuilt from committed files under `build/`. A stage is redone
when the content of its inputs changes, and each stage appends its wall time
to `build/flow/stage_times.txt`. `make signoff` runs up to three layout
stages side by side by itself (`LAYOUT_JOBS`), so that the two extractions
of each ECO round run together, and then the recorded sign-off run beside
the own checks; every stage pins its own thread count (8, the detailed
router 14).

## Tools

The project needs the machine's `signoff` command (only its SIGNOFF PASS is a
sign-off), OpenROAD and OpenROAD-flow-scripts, Yosys with its built-in slang
reader, Verilator 5, Icarus Verilog, the sky130A kit with `sky130_fd_sc_hd` and
`sky130_sram_macros`, and Python 3 with pytest (installed by `.ci/run`).

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file |
| `tb/`, `tests/` | the self-checking testbench, its generated cases, own scripts |
| `model/` | the Python reference model, its tests, the range analysis |
| `constraints/` | the SDC for the three modes |
| `flow/`, `Makefile` | synthesis settings and the Tcl stages |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | plan, interface, integration notes, design review, verification |
| `runs/` | the table of runs, their records and the layout pictures |
| `views/` | the hand-off views that are committed: LEF abstract, SDC per mode, Liberty per mode and corner; release 1.x's LEF as the drop-in reference; release 1.1's Liberty models |
| `signoff/alnilam_cf_eco1.limits.toml` | the specification's limits of ECO 1, kept as the lock's copy |
| `eco/eco1/` | ECO 1's patch and scripts as release 1.1 ran them at b17ae7e; main's build and CI do not use them |
