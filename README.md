# Alnilam-CF

Alnilam-CF is the photon-coincidence filter of a 256x128 SPAD flash lidar
receiver. It takes eight event lanes from the TDC array, groups the photons of
one 4x4 cluster that arrive within a programmable coincidence window, sets each
cluster's order from its background rate in the frame gap, and passes every
completed group to the histogram engine exactly ten clk_core cycles after the
event that completed it. It is one flat sky130hd block with eight
`sky130_sram_1kbyte_1rw1r_32x256_8` memories, built from SystemVerilog to GDS here, for 83.3 MHz at ss (1.60 V,
100 C).

![Placed and globally routed block, frozen outline](runs/layout_place.png)

## Status

The block is **not signed off**. The full RTL is placed, clocked and globally
routed on the frozen outline, with 337 of overflow left, and its detailed
route is not yet clean. Every open item is below and in
`signoff/pending`. Every figure names its run (runs/README.rst). Flow figures
come from `make gds` at 8 threads; paths that touch an SRAM rest on its
typical-only view and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 8 events per cycle | 8.000 | whole sign-off run, r12 |
| Latency | exactly 10 cycles | 10 to 10 | r12 |
| Bench on RTL and both netlists | every run passes | 17 of 17, gatesim 24 of 24 | r12 |
| Coverage | 90% of lines and branches | 100% and 100% | r12 |
| Mutants | 85% overall, 70% in control | 90% and 90% | r12 |
| Utilization of the placeable area | 45% at the first synthesis | 44.6% of 821,927 um2 | r13 |
| Global route overflow | 0 | 337 | r15 |
| Setup at ss, high mode | WNS >= 0 | -1.51 ns on global-route estimates | r15 |
| Hold | >= 0 | +0.07 ns on global-route estimates | r15 |
| Clock-pin slew at tt | <= 150 ps | 1 of 7,267 pins over (0.159 ns), placement estimates | r14 |
| clk_core insertion delay | <= 3.5 ns | 3.476 ns at ss, placement estimates | r14 |
| Skew | <= 0.6 ns | 0.544 ns at ss, placement estimates | r14 |
| Detailed route | clean | 45,594 router violations after two passes | r15 |
| Static IR drop | <= 3% per rail | 0.58% on the first outline's grid | r12 |
| DRC, LVS, antennas | clean | failing on the first route (26,722 deck violations, 1,330 shorts, 699 antenna nets) | r12 |

The whole sign-off run on the frozen outline is being made on a route of
two passes (r15); until it is recorded, the last whole run is r12 on the
first outline, whose verdict was FAIL (routing, antenna, drc, lvs, slack,
clocks, electrical). Open items stand in `signoff/pending`. No item is held
against the `signoff` command itself.

The planned size in the requirements is about 37,000 placed cells, and the
specification's locked limit reads `cells = 74000`; the synthesized netlist
(43,142 cells) is within both.

## RTL freeze

The RTL is frozen, and so is the outline:

| Quantity | Value |
|---|---|
| Die | 2062.64 x 1302.88 um (2.687 mm2) |
| Core | 2053.44 x 1292.00 um (2.653 mm2) |
| Utilization at the first synthesis | 44.6% of 821,927 um2 placeable |

Later RTL changes need a reason from a report, a review or a failing test.
CI runs coverage (`signoff --only coverage`) with the bench on every change.

## Use

    make test          # what CI runs: sign-off function checks, model tests, flow through global placement
    make place         # synthesis, floorplan, power grid, taps, scan flops, placement and repair
    make gds           # scan chains, clock tree, routing, fill, ECO, final views and the GDS
    make signoff       # the whole sign-off run on the final layout, then the project's own checks
    make own-checks    # only the own checks: clock insertion and skew, utilization, switch, scan shift, four-state reset
    make picture       # runs/layout_routed.png from the final DEF

Every result is rebuilt from committed files under `build/`. A stage is redone
when the content of its inputs changes. A whole `make signoff` from an empty
build takes about three hours at 8 threads.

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
| `runs/` | the table of runs, their records and the layout picture |
