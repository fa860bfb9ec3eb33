#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ENDPOINT = re.compile(r"^(.*[^\\])/([A-Za-z]\w*)$")


def fail(message):
    sys.exit(f"switch_timing: FAIL {message}")


def plain(name):
    return name.replace("\\", "")


def rename_endpoint(token, names, ports):
    match = ENDPOINT.match(token)
    if not match:
        return token if token in ports else None
    instance = names.get(plain(match.group(1)))
    return f"{instance}/{match.group(2)}" if instance else None


def filter_sdf(text, names, ports, loads):
    """Keep the path cells' own blocks and the wires between them, under the path's names."""
    text = text.rstrip()
    if not text.endswith(")"):
        fail("the SDF file is cut short")
    header, *blocks = text[:-1].rstrip().split("\n (CELL")
    kept = []
    cells = 0
    sinks = []
    for block in blocks:
        instance = re.search(r"\(INSTANCE ?([^)]*)\)", block)
        if instance is None:
            fail("an SDF cell without an INSTANCE line")
        name = instance.group(1).strip()
        if not name:
            lines = []
            for line in block.splitlines():
                wire = re.match(r"^(\s*)\(INTERCONNECT (\S+) (\S+) (.*)$", line)
                if not wire:
                    lines.append(line)
                    continue
                source = rename_endpoint(wire.group(2), names, ports)
                sink = rename_endpoint(wire.group(3), names, ports)
                if source and sink:
                    lines.append(f"{wire.group(1)}(INTERCONNECT {source} {sink} {wire.group(4)}")
                    sinks.append(sink)
            kept.append("\n".join(lines))
        elif plain(name) in names and plain(name) not in loads:
            kept.append(block.replace(instance.group(0), f"(INSTANCE {names[plain(name)]})"))
            cells += 1
    body = "\n (CELL".join([header, *kept]) + "\n)\n"
    body = re.sub(r'\(DESIGN "[^"]*"\)', '(DESIGN "clock_path")', body, count=1)
    return re.sub(r'\(CELLTYPE "[^"]*"\)(\s*\(INSTANCE\))', r'(CELLTYPE "clock_path")\1', body, count=1), cells, sinks


def main():
    parser = argparse.ArgumentParser(description="Simulate the annotated clock path through source switches")
    parser.add_argument("--path", type=Path, required=True, help="folder written by clock_path.tcl")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--limit", type=float, default=6.0, help="phase in ns that the figures are compared with")
    parser.add_argument("--gate", action="store_true", help="fail when a phase is under the limit")
    parser.add_argument("--table", type=Path, help="file to which a row of figures is appended")
    args = parser.parse_args()
    args.path = args.path.resolve()

    library = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    sources = [library / "primitives.v", library / "sky130_fd_sc_hd.v", args.path / "clock_path.v",
               HERE / "switch_timing_tb.sv"]
    for source in [*sources, args.path / "final.sdf", args.path / "clock_path.map", args.path / "clock_path.vh"]:
        if not source.is_file():
            fail(f"missing {source}")

    # SDF OF THE PATH
    # A stand-in for a macro leaf takes only its wire delay.
    names = {}
    loads = set()
    for line in (args.path / "clock_path.map").read_text().splitlines():
        fields = line.split()
        if len(fields) < 2:
            continue
        names[fields[0]] = fields[1]
        if fields[2:] == ["load"]:
            loads.add(fields[0])
    text, cells, sinks = filter_sdf((args.path / "final.sdf").read_text(), names, {"clk_pll", "clk_ref", "scan_clk"},
                                    loads)
    if cells != len(names) - len(loads):
        fail(f"the SDF has delays for {cells} of the {len(names) - len(loads)} path cells")
    wires = len(sinks)
    if wires < len(names):
        fail(f"only {wires} wires of the path are annotated")
    leaf = re.search(r"^`define LEAF_PROBE (\S+)\.(\w+)$", (args.path / "clock_path.vh").read_text(), re.M)
    if not leaf or f"{leaf.group(1)}/{leaf.group(2)}" not in sinks:
        fail("the wire into the leaf clock pin is not annotated")
    sdf = args.path / "clock_path.sdf"
    sdf.write_text(text)

    # BUILD AND RUN
    # Late values of each triple, from the kit's timing models (no FUNCTIONAL).
    program = args.path / "switch_timing.vvp"
    build = ["iverilog", "-g2012", "-gspecify", "-ginterconnect", "-Tmax", f"-I{args.path}",
             f'-DSDF_FILE="{sdf}"', "-s", "switch_timing_tb", "-o", str(program), *map(str, sources)]
    result = subprocess.run(build, capture_output=True, text=True)
    (args.path / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode or not program.is_file():
        fail(f"Icarus cannot build the path, see {args.path / 'build.log'}")
    result = subprocess.run(["vvp", "-n", str(program)], cwd=args.path, capture_output=True, text=True, timeout=600)
    log = result.stdout + result.stderr
    (args.path / "run.log").write_text(log)
    errors = [line for line in log.splitlines() if re.search(r"SDF ERROR|VPI error|Could not", line)]
    if result.returncode or errors:
        fail(f"annotation or run failed: {errors[:3]}, see {args.path / 'run.log'}")

    # FIGURES
    figures = {}
    for point in ("clk_core", "leaf"):
        match = re.search(rf"^PULSE {point} phases (\d+) high ([\d.]+) low ([\d.]+)$", log, re.M)
        if not match:
            fail(f"no phase line for {point}, see {args.path / 'run.log'}")
        figures[point] = (int(match.group(1)), float(match.group(2)), float(match.group(3)))
    match = re.search(r"^PULSE latency clk_pll ([\d.]+) clk_ref ([\d.]+)$", log, re.M)
    if not match:
        fail(f"no latency line, see {args.path / 'run.log'}")
    latency = (float(match.group(1)), float(match.group(2)))

    # The sources have exact 6.0 ns phases at 83.3 MHz, so any difference
    # between rise and fall delays puts one phase under the limit. The figure
    # is therefore a report unless --gate is given.
    faults = []
    short = []
    for point, (phases, high, low) in figures.items():
        if phases < 200:
            faults.append(f"{phases} phases at {point}")
        if min(high, low) < args.limit:
            short.append(f"{min(high, low):.3f} ns phase at {point}")
    if min(latency) <= 0.5:
        faults.append("no path delay, so the annotation did not act")
    if args.gate:
        faults += short
    verdict = "FAIL" if faults else f"under {args.limit:.1f}" if short else "pass"
    row = (f"{args.corner:<13s} {figures['clk_core'][1]:7.3f} {figures['clk_core'][2]:7.3f} "
           f"{figures['leaf'][1]:7.3f} {figures['leaf'][2]:7.3f} {latency[0]:7.3f} {latency[1]:7.3f}  {verdict}")
    if args.table:
        with open(args.table, "a") as handle:
            handle.write(row + "\n")
    print(f"switch_timing {args.corner}: clk_core high {figures['clk_core'][1]:.3f} low {figures['clk_core'][2]:.3f} ns, "
          f"leaf high {figures['leaf'][1]:.3f} low {figures['leaf'][2]:.3f} ns, "
          f"latency {latency[0]:.3f} (clk_pll) {latency[1]:.3f} (clk_ref) ns, {cells} cells, {wires} wires, {verdict}")
    if faults:
        fail("; ".join(faults))


if __name__ == "__main__":
    main()
