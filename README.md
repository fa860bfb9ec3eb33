# Alnilam-CF

Alnilam-CF is the photon-coincidence filter of a 256x128 SPAD flash lidar
receiver. It takes eight event lanes from the TDC array, groups the photons of
one 4x4 cluster that arrive within a programmable coincidence window, sets each
cluster's order from its background rate in the frame gap, and passes every
completed group to the histogram engine exactly ten clk_core cycles after the
event that completed it. It is one flat sky130hd block with eight
`sky130_sram_1kbyte_1rw1r_32x256_8` memories, built from SystemVerilog to a
placed database here, for 83.3 MHz at ss (1.60 V, 100 C).

![Placed block](runs/layout_place.png)

## Status

The block is **not signed off**. The full RTL is placed on the designed
floorplan and meets setup at ss in every mode with ideal clocks. The clock
tree misses its budgets, and routing, GDS and the whole sign-off run are still
to come. Every figure names its run (runs/README.rst); placed figures come
from `make place` at 8 threads and are estimates where they rest on the
typical-only SRAM view.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 8 events per cycle | 8.000 | bench `workload`, `signoff --only bench` |
| Latency | exactly 10 cycles | 10 to 10 | bench `workload` |
| Bench | every run passes | 12 of 12 | `signoff --only bench` |
| Coverage | 90% of lines and branches | 99% and 99% | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | bars met, 5 survivors (doc/verification.rst) | `signoff --only mutants` |
| Placed cells | about 37,000 planned | 45,763 (SORT_DEPTH 4, doc/plan.rst) | r05 |
| Utilization of the placeable area | 45% at the first synthesis | 45.4% first, 46.6% placed now | r01, r05 |
| Setup at ss, high mode | WNS >= 0 | +0.690 ns, ideal clocks | r05 |
| Setup at ss, low and shift | WNS >= 0 | +4.354 ns, ideal clocks | r05 |
| Hold at ss and ff | >= 0 | -0.084 ns at ff after the tree trial, not repaired | r07 |
| clk_core insertion delay | <= 3.5 ns | 3.93 ns at ss (designed tree trial) | r07 |
| Skew | <= 0.6 ns | 0.80 ns at ss | r07 |
| Scan chains | 16, every chain shifts | 16 of 381 or 380 flops, shift simulation passes | r06 |
| Source switch, clk_core phases | >= 6.0 ns | 6.000 ns on the RTL | tests/switch |
| Early sign-off of the placed design | PARTIAL, nothing failed | lock, taps, sdc, constrained, exceptions pass | CI |
| Static IR drop | <= 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

The planned size in the requirements is about 37,000 placed cells, and the
specification's locked limit reads `cells = 74000`; the synthesized netlist
(43,150 cells) is within both the limit and its 1.5 times allowance.

Open items stand in `signoff/pending`: the clock insertion delay and skew,
which the project's own `scripts/clock_report.tcl` measures. No item is held
against the `signoff` command itself.

## Use

    make test          # what CI runs: sign-off function checks, model tests, flow through global placement
    make place         # synthesis, floorplan, power grid, taps, scan flops, placement and repair
    make scan          # 16 chains stitched on the placed design, and the shift simulation
    make clock-tree    # the designed clock tree, with insertion delay and skew in every mode and corner
    make cts-trial     # the stock tree builder on the placed design, for comparison

Every result is rebuilt from committed files under `build/`. A stage is redone
when the content of its inputs changes.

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
