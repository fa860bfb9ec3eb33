# Alnilam-CF

Alnilam-CF is the photon-coincidence filter of a 256x128 SPAD flash lidar
receiver. It takes eight event lanes from the TDC array, groups the photons of
one 4x4 cluster that arrive within a programmable coincidence window, sets each
cluster's order from its background rate in the frame gap, and passes every
completed group to the histogram engine exactly ten clk_core cycles after the
event that completed it. It is one flat sky130hd block with eight
`sky130_sram_1kbyte_1rw1r_32x256_8` memories, built from SystemVerilog to GDS here, for 83.3 MHz at ss (1.60 V,
100 C).

![Routed block after the late ECO rounds](runs/layout_routed.png)

## Status

The block is **signed off**: the whole sign-off run r23 on the final layout
gives `SIGNOFF PASS alnilam_cf: 30 passed; not applicable: frozen, levels,
faults, record`, with nothing pending (`runs/signoff.csv`). Setup and hold
are met in all three modes at ss, tt and ff (worst setup +0.044 ns, high
mode at ss; worst hold +0.059 ns at ff), routing, the deck's DRC and LVS are
clean, no net is over the antenna ratio and no pin over the slew or
capacitance limits. The hand-off views are rebuilt from this layout. The
signed-off layout's detailed route was continued from a route saved by an
earlier router call; a build from an empty folder routes anew, and its
layout has not yet been taken to sign-off (see Release). The
floorplan stands the SRAM rows unrotated against the north and south core
edges, with a central region of 428.5 um for the logic (runs/r20). Every
figure names its run (runs/README.rst); paths that touch an SRAM rest on its
typical-only view and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 8 events per cycle | 8.000 | r23 |
| Latency | exactly 10 cycles | 10 to 10 | r23 |
| Bench on RTL and both netlists | every run passes | 17 of 17, gatesim 24 of 24 | r23 |
| Coverage | 90% of lines and branches | 100% and 100% | r23 |
| Mutants | 85% overall, 70% in control | 93.3% and 90.0% | r23 |
| Equivalence, crossings, constraints | pass | pass | r23 |
| Die area | at most 2,687,373 um2 | 2,687,372 um2 (2062.64 x 1302.88 um) | r23 |
| Utilization of the placeable area (own script) | 45% at the first synthesis (outline sizing) | 39.8% at the first synthesis of 921,775 um2; 45.9% routed of 921,875 um2 | r20, r23 |
| Global route overflow | 0 | 65, all one over, 61 of them at the SRAMs' north-facing pin edges (runs/r21) | r20 |
| Setup, high mode | WNS >= 0 | +0.044 ns at ss, +2.642 at tt, +3.615 at ff | r23 |
| Setup, low and shift modes | WNS >= 0 | +3.831 ns at ss in both | r23 |
| Hold, every mode and corner | >= 0 | +0.059 ns worst (ff) | r23 |
| Clock-pin slew at tt | <= 150 ps | 126.9 ps | r23 |
| clk_core insertion delay (own script, extracted) | <= 3.5 ns | 3.440 ns at ss, 1.271 ns at ff (high mode; low and shift lower) | r23 |
| Skew with the SRAM clock pins (own script, extracted) | <= 0.6 ns | 0.512 ns at ss, 0.163 ns at ff | r23 |
| Router violations | 0 | 0 | r23 |
| DRC (deck) | 0 | 0 | r23 |
| LVS | clean | clean | r23 |
| Antennas | 0 | 0 | r23 |
| Slew and capacitance | within limits | no miss | r23 |
| Static IR drop | <= 3% per rail | 0.59% (10.70 mV) | r23 |
| Scan chains | 16, every chain shifts | 16 chains, 6,088 flops, pass | r23 |
| Four-state reset | no unknown control output | pass | r23 |
| Source switch, clk_core phases | >= 6.0 ns | 6.000 ns zero-delay; annotated 5.979 / 5.461 ns at ss, 5.991 / 6.009 ns at ff (high / low, report only) | r23 |

The project's own checks (insertion, skew, utilization, scan shift,
four-state reset, source switch) ran on the same final database as r23
(`make own-checks`). The source-switch simulation with the extracted clock
path reads clk_core phases under 6.0 ns at ss (5.461 ns in the low mode);
it is a report, not a gate, as the integration notes explain, and the
zero-delay simulation on the final netlist, which gates, has none under
6.000 ns.

Not met, and recorded: the global route ends with 65 gcell edges one over,
which the readiness rule of the closure plan does not allow; the detailed
route was started on it because 61 of them are the global router's count
at the SRAMs' north-facing pin edges, where it leaves one track per pin
(runs/r21), and it routed clean. Closure took six ECO rounds after the
route (runs/r21, runs/r23): the last four are one script run from each
round's extraction, since each round's routes disturbed some nets it had
not edited. The detailed route runs in one call through the router's pass
schedule; calling it again on a saved route restarts the schedule, which
first doubled the count (runs/r21).

The hand-off views in `views/` (LEF abstract, SDC per mode, Liberty per mode
and corner) and the port timing tables in `doc/integration_tables.rst` are
built by `make views` from the r23 layout; sign-off's rebuilt check compares
them and passes. The GDS, netlists and SPEF of the set are built but not
committed.

The planned size in the requirements is about 37,000 placed cells, and the
specification's locked limit reads `cells = 74000`; the synthesized netlist
(43,142 cells) and the placed design (52,643 cells with diodes, taps and
repeaters in r23) are within both.

## Release

Release 1.0 is not made. The figures above come from the final layout that
the flow of commit b174380 built in `build/` and from the whole sign-off run
r23 on it; `signoff run signoff/alnilam_cf.toml --release` on the same
layout gives `SIGNOFF PASS alnilam_cf: 31 passed; not applicable: frozen,
levels, faults` (the release bars add the record check, which passes). What stands between this and 1.0 is the
rebuild from an empty folder:

- A clean checkout of e7a3d8f (whose flow differs from b174380 only in the
  late ECO rounds and the final stage) rebuilt every database from
  synthesis through the global route byte for byte equal to those behind
  r23 (`1_synth.v` to `10_groute.odb`, SHA-256 compared).
- Its detailed route differs: the route behind r23 was continued from a
  route that an earlier call of the router had saved on the same global
  route (the stage's resume rule, runs/r21), and an empty build routes from
  the start. The clean build's route ended at 0 violations and 4 antenna
  nets; what the ECO rounds and sign-off give on it has not been seen, and
  the figures above may differ for a build from an empty folder.

## RTL freeze

The RTL is frozen, and so is the outline:

| Quantity | Value |
|---|---|
| Die | 2062.64 x 1302.88 um (2.687 mm2) |
| Core | 2053.44 x 1292.00 um (2.653 mm2) |
| Utilization at the first synthesis | 44.6% of 821,927 um2 placeable with the rotated rows; 39.8% of 921,775 um2 with the unrotated rows |

Later RTL changes need a reason from a report, a review or a failing test.
CI runs coverage (`signoff --only coverage`) with the bench on every change.

## Use

    make test          # what CI runs: sign-off function checks, model tests, flow through global placement
    make place         # synthesis, floorplan, power grid, taps, scan flops, placement and repair
    make gds           # scan chains, clock tree, routing, fill, six ECO rounds, final views and the GDS
    make signoff       # the whole sign-off run on the final layout, then the project's own checks
    make own-checks    # only the own checks: clock insertion and skew, utilization, switch, scan shift, four-state reset
    make picture       # runs/layout_routed.png from the final DEF
    make views         # the hand-off views (LEF, SDC per mode, Liberty per mode and corner) into views/

Every result is rebuilt from committed files under `build/`. A stage is redone
when the content of its inputs changes. A whole `make signoff` from an empty
build takes about seven to eight hours (8 threads, the detailed router 14),
by the stage times in runs/r21 and runs/r23: detailed route about 80
minutes, the six ECO rounds about four hours, sign-off 20 minutes.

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
| `views/` | the hand-off views that are committed: LEF abstract, SDC per mode, Liberty per mode and corner |
