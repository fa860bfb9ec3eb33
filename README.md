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

The block is **not signed off**. The trial netlist is placed on the designed
floorplan; clock tree, routing, GDS and the whole sign-off run are still to
come. Figures name the run that made them (runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 8 events per cycle | 8.000 | bench `workload`, signoff --only bench |
| Latency | exactly 10 cycles | 10 to 10 | bench `workload` |
| Bench, coverage | all runs pass; 90% lines and branches | 12 of 12; 99% | signoff --only bench,coverage |
| Mutants | 26 of 30, 14 of 20 in control | passed, 5 survivors | signoff --only mutants |
| Setup at ss, high mode | WNS >= 0 | PENDING | placement |
| Setup at ss, low and shift | WNS >= 0 | PENDING | placement |
| Hold at ss and ff | >= 0 | not run (no clock tree) | |
| clk_core insertion delay | <= 3.5 ns | PENDING | clock-tree trial |
| Skew | <= 0.6 ns | PENDING | clock-tree trial |
| Static IR drop | <= 3% per rail | not run | |
| Source switch, clk_core phases | >= 6.0 ns | 6.000 ns on the RTL | tests/switch |
| DRC, LVS | clean | not run | |

## Use

    make test          # what CI runs: sign-off function checks, model tests, flow through global placement
    make place         # synthesis, floorplan, power grid, taps, scan flops, placement and repair
    make cts-trial     # a trial of the clock tree on the placed design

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
