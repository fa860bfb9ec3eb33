#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PREFIX = "spare_"
LIMIT = 150.0              # um from a cell of the function to the nearest spare flop and spare gate
BUCKET = 50.0              # um, side of the search grid

# A group as built must hold at least these, by master name.
CONTENT = [
    ("scan flop", r"__sdfxtp_\d+$", 2),
    ("NAND2", r"__nand2_\d+$", 1),
    ("NOR2", r"__nor2_\d+$", 1),
    ("inverter", r"__inv_\d+$", 1),
    ("MUX2", r"__mux2_\d+$", 1),
    ("AND-OR", r"__a21oi_\d+$", 1),
    ("OR-AND", r"__o21ai_\d+$", 1),
    ("XOR2", r"__xor2_\d+$", 1),
    ("strong buffer", r"__buf_(8|12|16)$", 1),
    ("antenna diode", r"__diode_2$", 2),
    ("tie", r"__conb_1$", 1),
]
FLOP = re.compile(CONTENT[0][1])
TIE = re.compile(r"__conb_1$")
DIODE = re.compile(r"__diode_2$")
PHYSICAL = re.compile(r"__(tapvpwrvgnd|fill|decap|diode)_\d+$")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.DOTALL)


def fail(message):
    print(f"SPARE FAIL {message}")
    sys.exit(1)


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in path.read_text().splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                master = {"class": "", "size": None, "inputs": [], "outputs": []}
                masters[fields[1]] = master
            elif master is None:
                continue
            elif fields[0] == "CLASS" and pin is None:
                master["class"] = " ".join(fields[1:]).rstrip(" ;")
            elif fields[0] == "SIZE":
                master["size"] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN":
                pin = {"name": fields[1], "direction": "", "use": "SIGNAL"}
            elif pin is not None and fields[0] == "DIRECTION":
                pin["direction"] = fields[1]
            elif pin is not None and fields[0] == "USE":
                pin["use"] = fields[1]
            elif pin is not None and fields[0] == "END" and fields[1:] == [pin["name"]]:
                if pin["use"] not in ("POWER", "GROUND"):
                    master["inputs" if pin["direction"] == "INPUT" else "outputs"].append(pin["name"])
                pin = None
    return masters


def read_def(path):
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if not units or start < 0 or end < 0:
        fail(f"{path} has no units or no COMPONENTS section")
    scale = float(units.group(1))
    cells = {}
    for entry in text[start:end].split(";")[1:]:
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        name = fields[1].replace("\\", "")
        cells[name] = {"master": fields[2], "origin": None if not place else
                       (int(place.group(2)) / scale, int(place.group(3)) / scale), "orient": place and place.group(4)}
    return cells


def read_netlist(path):
    text = path.read_text()
    ports = set()
    for names in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[[^]]*\]\s*)?([^;]+);", text, re.MULTILINE):
        ports.update(name.strip().lstrip("\\") for name in names.split(","))
    instances = {}
    for master, name, body in INSTANCE.findall(text):
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net:
                pins[pin] = net.replace("\\", "").strip()
        instances[name.lstrip("\\")] = {"master": master, "pins": pins}
    return instances, ports


def read_groups(path):
    groups = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "group" and len(fields) == 5:
            groups.append({"name": fields[1], "centre": (float(fields[2]), float(fields[3])),
                           "count": int(fields[4]), "cells": []})
        elif len(fields) == 2 and groups:
            groups[-1]["cells"].append((fields[0], fields[1]))
        else:
            fail(f"{path} line {number} is neither a group nor a cell: {line!r}")
    return groups


def read_uses(path):
    uses = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) < 2:
            fail(f"{path} line {number} names no change for {fields[0]}")
        uses[fields[0]] = fields[1]
    return uses


def centre(cell, masters):
    width, height = masters[cell["master"]]["size"]
    if cell["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return cell["origin"][0] + width / 2, cell["origin"][1] + height / 2


class Nearest:
    def __init__(self, points):
        self.buckets = {}
        for point in points:
            key = (int(point[0] // BUCKET), int(point[1] // BUCKET))
            self.buckets.setdefault(key, []).append(point)

    def find(self, x, y):
        column, row = int(x // BUCKET), int(y // BUCKET)
        best = (math.inf, None)
        ring = 0
        while self.buckets and (best[1] is None or (ring - 1) * BUCKET < best[0]):
            for key in ((column + i, row + j) for i in range(-ring, ring + 1) for j in range(-ring, ring + 1)
                        if max(abs(i), abs(j)) == ring):
                for point in self.buckets.get(key, ()):
                    distance = math.hypot(point[0] - x, point[1] - y)
                    if distance < best[0]:
                        best = (distance, point)
            ring += 1
        return best


def main():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "sky130hd" / "lef"
    parser = argparse.ArgumentParser(description="Check the spare cell groups of the final layout")
    parser.add_argument("--def", dest="def_file", type=Path, default=ROOT / "build" / "flow" / "6_final.def")
    parser.add_argument("--netlist", type=Path, default=ROOT / "build" / "flow" / "6_final.v")
    parser.add_argument("--groups", type=Path, default=ROOT / "build" / "flow" / "spare_groups.txt")
    parser.add_argument("--uses", type=Path, default=ROOT / "flow" / "spare_uses.txt")
    parser.add_argument("--lef", type=Path, nargs="+", default=[platform / "sky130_fd_sc_hd_merged.lef"])
    parser.add_argument("--table", type=Path, default=ROOT / "build" / "own" / "spare_cells.txt")
    args = parser.parse_args()
    for path in [args.def_file, args.netlist, args.groups, args.uses, *args.lef]:
        if not path.is_file():
            fail(f"missing {path}")

    masters = read_lef(args.lef)
    cells = read_def(args.def_file)
    instances, ports = read_netlist(args.netlist)
    groups = read_groups(args.groups)
    uses = read_uses(args.uses)
    if not groups:
        fail(f"{args.groups} lists no group")
    unknown = sorted({cell["master"] for cell in cells.values()
                      if cell["master"] not in masters and not cell["master"].startswith("sky130_sram_")})
    if unknown:
        fail(f"masters without a LEF view: {unknown[:5]}")
    faults = []

    # RECORD AGAINST THE LAYOUT
    recorded = {}
    for group in groups:
        if group["count"] != len(group["cells"]):
            faults.append(f"{group['name']} is recorded with {group['count']} cells but lists {len(group['cells'])}")
        for name, master in group["cells"]:
            recorded[name] = group["name"]
            cell = cells.get(name)
            if cell is None:
                group.setdefault("missing", []).append(name)
            elif cell["master"] != master:
                faults.append(f"{name} is {cell['master']}, recorded as {master}")
            elif name not in instances:
                faults.append(f"{name} is in the DEF but not in the netlist")
        for kind, pattern, least in CONTENT:
            count = sum(1 for name, master in group["cells"] if re.search(pattern, master))
            if count < least:
                group.setdefault("short", []).append(f"{count} {kind}")
        if "missing" in group:
            faults.append(f"group {group['name']} is missing {len(group['missing'])} of {len(group['cells'])} cells "
                          f"({', '.join(group['missing'][:3])})")
        if "short" in group:
            faults.append(f"group {group['name']} is incomplete: {', '.join(group['short'])}")
    spares = sorted(name for name in cells if name.startswith(PREFIX))
    unrecorded = [name for name in spares if name not in recorded]
    if unrecorded:
        faults.append(f"{len(unrecorded)} spare cells are in no group ({', '.join(unrecorded[:3])})")
    for name in uses:
        if name not in cells or not name.startswith(PREFIX):
            faults.append(f"{args.uses.name} names {name}, which is no spare cell of the layout")

    # TIES AND LOADS
    # An unused spare's inputs hang on a net driven by a spare tie cell, and
    # its outputs drive nothing but, for a tie, spare inputs. A spare that a
    # recorded change uses is free.
    pins_on = {}
    for name, instance in instances.items():
        master = masters.get(instance["master"])
        for pin, net in instance["pins"].items():
            pins_on.setdefault(net, []).append((name, pin, bool(master) and pin in master["outputs"]))
    tie_nets = {}
    for name in spares:
        if name in instances and name not in uses and TIE.search(cells[name]["master"]):
            for pin, net in instances[name]["pins"].items():
                tie_nets[net] = name
    states = {}
    for name in spares:
        if name not in instances or name in uses:
            states[name] = f"used by {uses[name]}" if name in uses else "missing"
            continue
        master_name = cells[name]["master"]
        master = masters[master_name]
        problems = []
        for pin in master["inputs"]:
            net = instances[name]["pins"].get(pin)
            if net is None:
                problems.append(f"{pin} floats")
            elif net not in tie_nets:
                problems.append(f"{pin} is on {net}, not on a spare tie")
        for pin in master["outputs"]:
            net = instances[name]["pins"].get(pin)
            if net is None:
                continue
            loads = [other for other, other_pin, output in pins_on.get(net, ()) if other != name
                     and not (TIE.search(master_name) and other.startswith(PREFIX) and not output)]
            if net in ports or re.sub(r"\[\d+\]$", "", net) in ports:
                loads.append(f"port {net}")
            if loads:
                problems.append(f"{pin} drives {net} ({', '.join(loads[:3])})")
        states[name] = "; ".join(problems) if problems else "tied"
        if problems:
            faults.append(f"{name}: {'; '.join(problems)}")

    # DISTANCES
    # From every placed cell of the function to the nearest unused spare flop
    # and spare gate. Taps, fill, decaps, diodes and the SRAMs are left out.
    flops = []
    gates = []
    function = []
    standard_area = 0.0
    spare_area = 0.0
    for name, cell in cells.items():
        master = cell["master"]
        view = masters.get(master)
        if view is None or view["class"].startswith("BLOCK"):
            continue
        if view["class"] not in ("CORE WELLTAP", "CORE SPACER"):
            area = view["size"][0] * view["size"][1]
            standard_area += area
            if name.startswith(PREFIX):
                spare_area += area
        if cell["origin"] is None:
            if not name.startswith(PREFIX):
                continue
            faults.append(f"{name} is not placed")
            continue
        point = (*centre(cell, masters), name)
        if name.startswith(PREFIX) and name not in uses:
            if FLOP.search(master):
                flops.append(point)
            elif not TIE.search(master) and not DIODE.search(master):
                gates.append(point)
        elif not PHYSICAL.search(master) and view["class"] == "CORE":
            function.append(point)
    if not function:
        fail(f"{args.def_file} has no placed cell of the function")
    nearest_flop = Nearest(flops)
    nearest_gate = Nearest(gates)
    farthest = {"flop": (0.0, None, None), "gate": (0.0, None, None)}
    over = {"flop": 0, "gate": 0}
    for x, y, name in function:
        for kind, search in (("flop", nearest_flop), ("gate", nearest_gate)):
            distance, point = search.find(x, y)
            if distance > farthest[kind][0]:
                farthest[kind] = (distance, name, point and point[2])
            if distance > LIMIT:
                over[kind] += 1
    for kind in ("flop", "gate"):
        if over[kind]:
            distance, name, spare = farthest[kind]
            faults.append(f"{over[kind]} cells lie over {LIMIT:.0f} um from a spare {kind}, "
                          f"the farthest {name} at {distance:.1f} um")

    # TABLE
    lines = [f"{'group':<12} {'centre x':>9} {'centre y':>9} {'cells':>5} {'flops':>5} {'gates':>5} "
             f"{'diodes':>6} {'ties':>4}  verdict"]
    for group in groups:
        kinds = {"flops": 0, "gates": 0, "diodes": 0, "ties": 0}
        for name, master in group["cells"]:
            kind = ("flops" if FLOP.search(master) else "ties" if TIE.search(master)
                    else "diodes" if DIODE.search(master) else "gates")
            kinds[kind] += 1
        verdict = "missing cells" if "missing" in group else "incomplete" if "short" in group else "complete"
        lines.append(f"{group['name']:<12} {group['centre'][0]:9.1f} {group['centre'][1]:9.1f} "
                     f"{len(group['cells']):5d} {kinds['flops']:5d} {kinds['gates']:5d} {kinds['diodes']:6d} "
                     f"{kinds['ties']:4d}  {verdict}")
    lines += ["", f"{'cell':<24} {'master':<28} {'x':>9} {'y':>9}  state"]
    for group in groups:
        for name, master in group["cells"]:
            cell = cells.get(name)
            if cell is None or cell["origin"] is None:
                lines.append(f"{name:<24} {master:<28} {'-':>9} {'-':>9}  missing")
                continue
            x, y = centre(cell, masters)
            lines.append(f"{name:<24} {cell['master']:<28} {x:9.2f} {y:9.2f}  {states.get(name, '')}")
    lines.append("")
    for kind in ("flop", "gate"):
        distance, name, spare = farthest[kind]
        lines.append(f"farthest from a spare {kind}: {name} at {distance:.1f} um, nearest {spare}")
    lines += [f"fault: {fault}" for fault in faults]
    args.table.parent.mkdir(parents=True, exist_ok=True)
    args.table.write_text("\n".join(lines) + "\n")

    verdict = "FAIL" if faults else "PASS"
    print(f"SPARE {verdict} {len(groups)} groups, {len(spares)} spare cells, {spare_area:.0f} um2 "
          f"({100 * spare_area / standard_area:.2f}% of {standard_area:.0f} um2 of standard cells), "
          f"farthest cell {farthest['flop'][0]:.1f} um from a spare flop and {farthest['gate'][0]:.1f} um "
          f"from a spare gate (limit {LIMIT:.0f} um), {len(uses)} used, {len(faults)} faults")
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
