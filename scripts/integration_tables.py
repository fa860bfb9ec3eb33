#!/usr/bin/env python3
"""Write the generated tables of the integration notes: port timing, insertion delay, pin map and supply straps."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

MODE_NAMES = {"high": "High-rate mode", "low": "Low-rate mode", "shift": "Scan shift mode"}
CORNER_NAMES = {"ss_100C_1v60": "ss", "tt_025C_1v80": "tt", "ff_n40C_1v95": "ff"}


def read_ports(path):
    clock, inputs, outputs = None, {}, {}
    if not path.exists():
        sys.exit(f"no port figures {path}")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "clock" and len(fields) == 3:
                clock = (fields[1], float(fields[2]))
            elif fields[0] == "input" and len(fields) == 4:
                inputs[fields[1]] = tuple(None if value == "-" else float(value) for value in fields[2:])
            elif fields[0] == "output" and len(fields) == 4:
                outputs[fields[1]] = (float(fields[2]), float(fields[3]))
            else:
                raise ValueError
        except ValueError:
            sys.exit(f"{path}:{number}: cannot read the line")
    if clock is None or not inputs or not outputs:
        sys.exit(f"{path}: the clock, the inputs and the outputs are needed")
    return clock, inputs, outputs


def read_insertion(path):
    if not path.exists():
        sys.exit(f"no timing figures {path}")
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "insertion" and len(fields) == 5:
            return int(fields[1]), float(fields[2]), float(fields[3]), float(fields[4])
    sys.exit(f"{path}: no insertion figures")


def read_pins(path):
    """Edge, layer and centre along the edge of every signal pin of the abstract."""
    text = path.read_text()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        sys.exit(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        body = match.group(2)
        if "USE SIGNAL" not in body:
            continue
        shape = re.search(r"LAYER (\S+) ;\s*RECT\s+([-\d. ]+);", body)
        if not shape:
            sys.exit(f"{path}: pin {match.group(1)} has no shape")
        x1, y1, x2, y2 = (float(value) for value in shape.group(2).split())
        if x1 <= 0.0:
            edge, place = "west", (y1 + y2) / 2
        elif x2 >= width:
            edge, place = "east", (y1 + y2) / 2
        elif y2 >= height:
            edge, place = "north", (x1 + x2) / 2
        elif y1 <= 0.0:
            edge, place = "south", (x1 + x2) / 2
        else:
            sys.exit(f"{path}: pin {match.group(1)} is not on an edge")
        pins[match.group(1)] = (edge, shape.group(1), place)
    if not pins:
        sys.exit(f"{path}: no signal pins")
    return width, height, pins


def read_straps(path):
    straps = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "strap":
            y1, y2 = float(fields[4]), float(fields[6])
            straps.setdefault(fields[1], []).append((fields[2], (y1 + y2) / 2, y2 - y1))
    if not straps:
        sys.exit(f"{path}: no supply straps")
    return straps


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def grouped(figures, pick):
    groups = {}
    for name, values in figures.items():
        groups.setdefault(bus(name), []).append(values)
    return {group: pick(values) for group, values in groups.items()}


def worst(values, index):
    present = [value[index] for value in values if value[index] is not None]
    return max(present) if present else None


def table(header, rows):
    cells = [header] + [[("-" if cell is None else cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return lines


def ns(value):
    return None if value is None else f"{value:.3f}"


# COMPARISON WITH AN EARLIER RELEASE
# Both documents are read back from their text, so that the figures are
# compared as published, to the picosecond.
FIGURES = ("setup", "hold", "earliest", "latest")
EDGES = ("west", "north", "east", "south")
INSERTION_HEADER = ["Mode", "Corner", "From", "Sinks", "Earliest (ns)", "Mean (ns)", "Latest (ns)"]
PIN_HEADER = ["Edge", "Port", "Pins", "Layer", "Centres (um)"]


def figure_order(key):
    group, figure = key
    return FIGURES.index(figure) // 2, group, FIGURES.index(figure)


def read_table(lines, start, fail):
    rule = lines[start]
    spans = [match.start() for match in re.finditer(r"=+", rule)]
    if start + 2 >= len(lines) or lines[start + 2] != rule:
        fail(start, "a table header needs a rule above and below it")

    def cells(number):
        line = lines[number]
        if any(line[column - 1:column].strip() for column in spans[1:]):
            fail(number, "a cell crosses a column boundary")
        return [line[begin:end].strip() for begin, end in zip(spans, spans[1:] + [None])]

    header = cells(start + 1)
    rows = []
    number = start + 3
    while number < len(lines) and lines[number] != rule:
        if not lines[number].strip():
            fail(number, "a table row is blank")
        rows.append((number, cells(number)))
        number += 1
    if number == len(lines):
        fail(start, "the table has no closing rule")
    return header, rows, number + 1


def read_tables(path):
    """Insertion delay, port figures in picoseconds, pin map and straps of a generated document."""
    if not path.exists():
        sys.exit(f"no tables to compare with: {path}")
    return parse_tables(path.read_text().splitlines(), str(path))


def parse_tables(lines, source):
    def fail(number, message):
        sys.exit(f"{source}:{number + 1}: {message}: {lines[number]!r}")

    def picoseconds(number, value):
        if value == "-":
            return None
        try:
            return round(float(value) * 1000)
        except ValueError:
            fail(number, f"{value} is not a figure")

    def port(number, value):
        match = re.fullmatch(r"``(\S+)``", value)
        if not match:
            fail(number, f"{value} is not a port")
        return match.group(1)

    modes = {name: mode for mode, name in MODE_NAMES.items()}
    tables = {"digest": None, "insertion": {}, "clocks": {}, "ports": {}, "pins": {}, "straps": []}
    mode = None
    number = 0
    while number < len(lines):
        line = lines[number]
        title = re.fullmatch(r"(.+), (\S+) at ([\d.]+) ns", line)
        digest = re.fullmatch(r"These figures were measured on the database with SHA-256 digest ``(\w+)\.\.\.``\.", line)
        underlined = number + 1 < len(lines) and line and lines[number + 1] == "~" * len(line)

        if not line.strip():
            number += 1
        elif line == ".. comparison":
            while number < len(lines) and lines[number] != ".. pin map":
                number += 1
        elif line.startswith(".. "):
            number += 1
        elif digest:
            tables["digest"] = digest.group(1)
            number += 1
        elif underlined and line == "Insertion delay":
            mode = None
            number += 2
        elif underlined and title and title.group(1) in modes:
            mode = modes[title.group(1)]
            tables["clocks"][mode] = (title.group(2), title.group(3))
            number += 2

        elif line.startswith("="):
            header, rows, next_line = read_table(lines, number, fail)
            if header == INSERTION_HEADER:
                for row_number, (row_mode, corner, clock, sinks, *delays) in rows:
                    if not sinks.isdigit():
                        fail(row_number, f"{sinks} is not a sink count")
                    tables["insertion"][row_mode, corner] = (clock, int(sinks),
                                                             *(picoseconds(row_number, delay) for delay in delays))
            elif header[0] in ("Inputs", "Outputs") and mode:
                columns = [re.fullmatch(r"(\w+) (\w+) \(ns\)", cell) for cell in header[1:]]
                if not all(columns) or any(column.group(2) not in FIGURES for column in columns):
                    fail(number + 1, "the columns are not corner figures")
                for row_number, (group, *values) in rows:
                    for column, value in zip(columns, values):
                        figures = tables["ports"].setdefault((mode, column.group(1)), {})
                        figures[port(row_number, group), column.group(2)] = picoseconds(row_number, value)
            elif header == PIN_HEADER:
                for row_number, (edge, group, count, layer, centres) in rows:
                    if edge not in EDGES or not count.isdigit():
                        fail(row_number, "the pin map row cannot be read")
                    tables["pins"][edge, port(row_number, group)] = (int(count), layer, centres)
            else:
                fail(number + 1, "the table is not one of the generated tables")
            number = next_line

        elif re.fullmatch(r"Each strap runs from x 0 to x [\d.]+ um, so it ends on both the west and the east edge\.", line) \
                or re.fullmatch(r"\* ``\w+``: \d+ straps on .+ um\.", line):
            tables["straps"].append(line)
            number += 1
        else:
            fail(number, "cannot read the line")

    for part in ("digest", "insertion", "ports", "pins", "straps"):
        if not tables[part]:
            sys.exit(f"{source}: no {part} found")
    return tables


def ps(value, sign=""):
    return None if value is None else f"{value / 1000:{sign}.3f}"


def change(new, old):
    return None if new is None or old is None else new - old


def comparison(new, old, name, threshold):
    for key in list(new["insertion"]) + list(new["ports"]):
        if key not in old["insertion"] or key not in old["ports"]:
            sys.exit(f"{name} has no figures for the {key[0]} mode at {key[1]}")

    # PIN MAP AND STRAPS
    # A drop-in replacement keeps every pin, so any difference stops the build.
    rows = []
    for key in sorted(set(new["pins"]) | set(old["pins"]), key=lambda key: (EDGES.index(key[0]), key[1])):
        if new["pins"].get(key) != old["pins"].get(key):
            before, after = ("none" if figures is None else f"{figures[0]} on {figures[1]}, {figures[2]}"
                             for figures in (old["pins"].get(key), new["pins"].get(key)))
            rows.append([key[0], f"``{key[1]}``", before, after])
    if rows or new["straps"] != old["straps"]:
        lines = table(["Edge", "Port", name, "New"], rows) if rows else []
        lines += [f"{name}: {line}" for line in old["straps"]] + [f"new: {line}" for line in new["straps"]] \
            if new["straps"] != old["straps"] else []
        print("\n".join(lines), file=sys.stderr)
        sys.exit(f"the pin map or the supply straps differ from {name}'s, so the block is no drop-in for it")

    title = f"Changes from {name}"
    out = [
        ".. comparison",
        "",
        title,
        "~" * len(title),
        "",
        f"The figures above are compared with those of {name}, measured on the database with SHA-256 digest "
        f"``{old['digest']}...``. A change is the new figure less that of {name}. Each figure is the worst bit "
        "of its bus, as in the tables above, so a bit that moves without setting its bus's figure is not seen.",
        "",
        f"The pin map and the supply straps are the same as in {name}, with every bus on the same edge and layer "
        "and with the same pin count and first and last centre.",
        "",
    ]

    moved = []
    for (mode, corner), figures in new["ports"].items():
        before = old["ports"][mode, corner]
        for group, figure in sorted(set(figures) | set(before), key=figure_order):
            after, earlier = figures.get((group, figure)), before.get((group, figure))
            delta = change(after, earlier)
            if (after is None) != (earlier is None) or (delta is not None and abs(delta) > threshold):
                moved.append([mode, corner, f"``{group}``", figure, ps(earlier), ps(after), ps(delta, "+")])
    if moved:
        out += [f"These port figures moved by more than {ps(threshold)} ns:", ""]
        out += table(["Mode", "Corner", "Port", "Figure", f"{name} (ns)", "New (ns)", "Change (ns)"], moved)
    else:
        out += [f"No port figure moved by more than {ps(threshold)} ns."]

    rows = []
    for (mode, corner), (_, sinks, _, mean, latest) in new["insertion"].items():
        _, old_sinks, _, old_mean, old_latest = old["insertion"][mode, corner]
        rows.append([mode, corner, str(old_sinks), str(sinks), ps(old_mean), ps(mean), ps(change(mean, old_mean), "+"),
                     ps(old_latest), ps(latest), ps(change(latest, old_latest), "+")])
    out += ["", "The clk_core insertion delay in both releases:", ""]
    out += table(["Mode", "Corner", f"Sinks {name}", "Sinks new", f"Mean {name} (ns)", "Mean new (ns)",
                  "Mean change (ns)", f"Latest {name} (ns)", "Latest new (ns)", "Latest change (ns)"], rows)

    corners = []
    for mode, corner in new["ports"]:
        if corner not in corners:
            corners.append(corner)
    for mode in dict.fromkeys(mode for mode, _ in new["ports"]):
        title = f"{MODE_NAMES[mode]} against {name}"
        out += ["", title, "~" * len(title), ""]
        if old["clocks"].get(mode) != new["clocks"][mode]:
            clock, period = old["clocks"].get(mode, ("no clock", "-"))
            out += [f"{name} timed this mode with {clock} at {period} ns.", ""]
        keys = set()
        for corner in corners:
            keys |= set(new["ports"].get((mode, corner), {})) | set(old["ports"].get((mode, corner), {}))
        rows = []
        for group, figure in sorted(keys, key=figure_order):
            row = [f"``{group}``", figure]
            for corner in corners:
                after = new["ports"].get((mode, corner), {}).get((group, figure))
                earlier = old["ports"].get((mode, corner), {}).get((group, figure))
                row += [ps(earlier), ps(after), ps(change(after, earlier), "+")]
            rows.append(row)
        out += table(["Port", "Figure"] + [f"{corner} {kind}" for corner in corners
                                           for kind in (f"{name} (ns)", "new (ns)", "change (ns)")], rows)
    return out + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", type=Path, required=True, help="folder of the views and their session figures")
    parser.add_argument("--layout", type=Path, required=True, help="the final database that was timed")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--lef", type=Path, required=True, help="the block's abstract")
    parser.add_argument("--straps", type=Path, required=True, help="the supply straps from scripts/views_layout.tcl")
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--compare", type=Path, help="tables of an earlier release, generated by this script")
    parser.add_argument("--compare-name", help="the earlier release's name in the comparison, such as 'release 1.1'")
    parser.add_argument("--compare-threshold", type=float, default=0.010,
                        help="a port figure that moves by more than this is listed (ns)")
    arguments = parser.parse_args()
    if arguments.compare and not arguments.compare_name:
        parser.error("--compare needs --compare-name")

    digest = hashlib.sha256(arguments.layout.read_bytes()).hexdigest()[:16]
    corners = [CORNER_NAMES[corner] for corner in arguments.corners]
    out = [
        ".. Generated by scripts/integration_tables.py from the views and timing sessions of make views.",
        "",
        ".. port timing",
        "",
        f"These figures were measured on the database with SHA-256 digest ``{digest}...``.",
        "",
        "Insertion delay",
        "~~~~~~~~~~~~~~~",
        "",
    ]
    rows = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            clock, _, _ = read_ports(arguments.stage / f"ports_{mode}_{corner}.tsv")
            sinks, earliest, mean, latest = read_insertion(arguments.stage / "check" / f"{mode}_{corner}.figures")
            rows.append([mode, CORNER_NAMES[corner], clock[0], str(sinks), ns(earliest), ns(mean), ns(latest)])
    out += table(["Mode", "Corner", "From", "Sinks", "Earliest (ns)", "Mean (ns)", "Latest (ns)"], rows)

    for mode in arguments.modes:
        sessions = {corner: read_ports(arguments.stage / f"ports_{mode}_{corner}.tsv") for corner in arguments.corners}
        clock = sessions[arguments.corners[0]][0]
        inputs = {corner: grouped(figures[1], lambda values: (worst(values, 0), worst(values, 1)))
                  for corner, figures in sessions.items()}
        outputs = {corner: grouped(figures[2], lambda values: (min(value[0] for value in values),
                                                               max(value[1] for value in values)))
                   for corner, figures in sessions.items()}
        title = f"{MODE_NAMES[mode]}, {clock[0]} at {clock[1]:g} ns"
        out += ["", title, "~" * len(title), ""]

        header = ["Inputs"] + [f"{corner} {kind} (ns)" for corner in corners for kind in ("setup", "hold")]
        rows = []
        for group in sorted(set().union(*inputs.values())):
            row = [f"``{group}``"]
            for corner in arguments.corners:
                row += [ns(value) for value in inputs[corner].get(group, (None, None))]
            rows.append(row)
        out += table(header, rows)
        out.append("")

        header = ["Outputs"] + [f"{corner} {kind} (ns)" for corner in corners for kind in ("earliest", "latest")]
        rows = []
        for group in sorted(set().union(*outputs.values())):
            row = [f"``{group}``"]
            for corner in arguments.corners:
                row += [ns(value) for value in outputs[corner].get(group, (None, None))]
            rows.append(row)
        out += table(header, rows)

    width, height, pins = read_pins(arguments.lef)
    out += ["", ".. pin map", ""]
    groups = {}
    for name, (edge, layer, place) in pins.items():
        groups.setdefault((edge, bus(name), layer), []).append(place)
    rows = []
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    for (edge, group, layer), places in sorted(groups.items(), key=lambda item: (order[item[0][0]], -max(item[1]))):
        along = "y" if edge in ("west", "east") else "x"
        rows.append([edge, f"``{group}``", str(len(places)), layer,
                     f"{along} {min(places):.2f} to {max(places):.2f}" if len(places) > 1 else f"{along} {places[0]:.2f}"])
    out += table(["Edge", "Port", "Pins", "Layer", "Centres (um)"], rows)

    out += ["", ".. supply straps", ""]
    rows = []
    for supply, straps in sorted(read_straps(arguments.straps).items()):
        layers = sorted({layer for layer, _, _ in straps})
        widths = sorted({f"{strap_width:.2f}" for _, _, strap_width in straps})
        centres = ", ".join(f"{centre:.2f}" for _, centre, _ in sorted(straps, key=lambda strap: strap[1]))
        rows.append([f"``{supply}``", str(len(straps)), "/".join(layers), "/".join(widths), centres])
    out += [f"Each strap runs from x 0 to x {width:g} um, so it ends on both the west and the east edge.", ""]
    for supply, count, layers, widths, centres in rows:
        out += [f"* {supply}: {count} straps on {layers}, {widths} um wide, centred at y = {centres} um."]

    if arguments.compare:
        old = read_tables(arguments.compare)
        new = parse_tables(out, "the new tables")
        at = out.index(".. pin map")
        out[at:at] = comparison(new, old, arguments.compare_name, round(arguments.compare_threshold * 1000))

    arguments.output.write_text("\n".join(out) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
