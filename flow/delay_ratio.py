#!/usr/bin/env python3
"""Measure how much slower or faster the sky130_fd_sc_hd cells are at a corner than at typical.

The SRAM has only a typical Liberty view, so the constraints scale its arcs by this ratio.
With --check, the ratios typed into the SDC are compared with the measured ones.
"""

import argparse
import bisect
import os
import re
import statistics
import sys
from pathlib import Path

LIB_DIR = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/lib"
TYPICAL = "tt_025C_1v80"
CORNERS = ["ss_100C_1v60", "ff_n40C_1v95"]

# Common logic, buffers and the flop, as they appear on the paths into and out of the SRAM
CELLS = ["inv_1", "inv_2", "inv_4", "buf_1", "buf_2", "buf_4", "nand2_1", "nand2_2", "nor2_1", "nor2_2",
         "and2_1", "or2_1", "a21oi_1", "o21ai_0", "a22o_1", "mux2_1", "xor2_1", "xnor2_1", "clkbuf_4", "dfxtp_1"]

SLEW_NS = 0.2   # input transition of the sample point
LOAD_PF = 0.01  # output load of the sample point


def group_body(text, start):
    """Text between the brace that opens at or after start and its partner."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise ValueError("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", text)]


def interpolate(axis, value):
    index = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    return index - 1, (value - low) / (high - low)


def sample(table):
    """Bilinear value of a delay table at the sample point."""
    slews = numbers(re.search(r'index_1\s*\(\s*"([^"]*)"', table).group(1))
    loads = numbers(re.search(r'index_2\s*\(\s*"([^"]*)"', table).group(1))
    values = numbers(re.search(r"values\s*\((.*?)\)\s*;", table, re.S).group(1))
    row, row_part = interpolate(slews, SLEW_NS)
    column, column_part = interpolate(loads, LOAD_PF)
    width = len(loads)

    def at(i, j):
        return values[i * width + j]

    top = at(row, column) * (1 - column_part) + at(row, column + 1) * column_part
    bottom = at(row + 1, column) * (1 - column_part) + at(row + 1, column + 1) * column_part
    return top * (1 - row_part) + bottom * row_part


def delays(path, cell):
    """{(output pin, related pin, rise or fall): ns} for one cell."""
    text = path.read_text()
    match = re.search(r'cell\s*\(\s*"?sky130_fd_sc_hd__%s"?\s*\)' % re.escape(cell), text)
    body = group_body(text, match.end())
    found = {}
    for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)', body):
        pin_body = group_body(body, pin.end())
        if not re.search(r"direction\s*:\s*\"?output", pin_body):
            continue
        for arc in re.finditer(r"timing\s*\(\s*\)", pin_body):
            arc_body = group_body(pin_body, arc.end())
            related = re.search(r'related_pin\s*:\s*"?(\w+)"?', arc_body).group(1)
            for edge in ("rise", "fall"):
                table = re.search(r"cell_%s\s*\(\s*\"?\w*\"?\s*\)" % edge, arc_body)
                if table:
                    found[(pin.group(1), related, edge)] = sample(group_body(arc_body, table.end()))
    return found


def ratios(corner):
    typical_lib = LIB_DIR / f"sky130_fd_sc_hd__{TYPICAL}.lib"
    corner_lib = LIB_DIR / f"sky130_fd_sc_hd__{corner}.lib"
    per_cell = {}
    for cell in CELLS:
        typical, other = delays(typical_lib, cell), delays(corner_lib, cell)
        shared = [key for key in typical if key in other and typical[key] > 0]
        per_cell[cell] = statistics.mean(other[key] / typical[key] for key in shared)
    return per_cell


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", metavar="SDC", help="compare with the ratios in this SDC (set sram_ratio(CORNER) VALUE)")
    arguments = parser.parse_args()

    measured = {}
    for corner in CORNERS:
        per_cell = ratios(corner)
        measured[corner] = statistics.mean(per_cell.values())
        spread = ", ".join(f"{cell} {value:.3f}" for cell, value in per_cell.items())
        print(f"{corner}: mean {measured[corner]:.3f}, min {min(per_cell.values()):.3f}, max {max(per_cell.values()):.3f}")
        print(f"  {spread}")

    if not arguments.check:
        return 0
    text = Path(arguments.check).read_text()
    failed = False
    for corner, value in measured.items():
        written = re.search(r"set\s+sram_ratio\(%s\)\s+([\d.]+)" % corner, text)
        if not written:
            print(f"FAIL: {arguments.check} gives no sram_ratio({corner})")
            failed = True
        elif abs(float(written.group(1)) - value) > 0.01:
            print(f"FAIL: {arguments.check} has sram_ratio({corner}) {written.group(1)}, measured {value:.3f}")
            failed = True
    print("FAIL" if failed else "PASS: the SDC's SRAM ratios match the kit")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
