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


def path_nets(netlist):
    """Net on every instance pin of the path netlist, by instance/pin."""
    nets = {}
    for instance, connections in re.findall(r"^  \S+ (\S+) \((.*)\);$", netlist, re.M):
        for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", connections):
            nets[f"{instance}/{pin}"] = net
    return nets


def filter_sdf(text, names, ports, loads, nets):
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
                if source and sink and nets.get(source, source) == nets.get(sink):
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

    # A wire is kept only where the path netlist joins its two ends, since a
    # path pin may be tied or fed by the testbench instead of its layout net.
    nets = path_nets((args.path / "clock_path.v").read_text())
    text, cells, sinks = filter_sdf((args.path / "final.sdf").read_text(), names, {"clk_pll", "clk_ref", "scan_clk"},
                                    loads, nets)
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
    steady = {}
    for source, point, phases, high, low in re.findall(
            r"^PULSE steady (\S+) (\S+) phases (\d+) high ([\d.]+) low ([\d.]+)$", log, re.M):
        steady[source, point] = (int(phases), float(high), float(low))
    switches = []
    for index, before, after, point, phases, high, low in re.findall(
            r"^PULSE switch (\d+) (\S+) (\S+) (\S+) phases (\d+) high ([\d.]+) low ([\d.]+)$", log, re.M):
        switches.append((int(index), before, after, point, int(phases), float(high), float(low)))
    gates = {}
    for source, changes, early, late in re.findall(
            r"^PULSE gate (\S+) changes (\d+) after clock ([\d.]+) to ([\d.]+)$", log, re.M):
        gates[source] = (int(changes), float(early), float(late))
    latency = re.search(r"^PULSE latency clk_pll ([\d.]+) clk_ref ([\d.]+)$", log, re.M)
    unknown = re.search(r"^PULSE unknown clk_core (\d+) leaf (\d+)$", log, re.M)
    sources = ("clk_pll", "clk_ref")
    points = ("clk_core", "leaf")
    if len(steady) != 4 or len(switches) < 2 * len(points) or len(gates) != 2 or not latency or not unknown:
        fail(f"the phase report is incomplete, see {args.path / 'run.log'}")
    if len(re.findall(r"^PULSE", log, re.M)) != len(steady) + len(switches) + len(gates) + 2:
        fail(f"a phase report line is not understood, see {args.path / 'run.log'}")
    latency = (float(latency.group(1)), float(latency.group(2)))

    # CHECKS
    # A phase around a switch fails when it is shorter than the steady running
    # of the sources on either side (1 ps for rounding), since only the switch
    # can make it so. Against the specification's 6.0 ns every phase is a report
    # unless --gate is given, because the sources have exact 6.0 ns phases and
    # any difference between rise and fall delays puts one phase under it.
    faults = []
    for point in points:
        phases = sum(steady[source, point][0] for source in sources)
        phases += sum(entry[4] for entry in switches if entry[3] == point)
        if phases < 200:
            faults.append(f"{phases} phases at {point}")
        for source in sources:
            if steady[source, point][0] < 20:
                faults.append(f"{steady[source, point][0]} steady phases of {source} at {point}")
    for index, before, after, point, phases, high, low in switches:
        floor = min(min(steady[source, point][1:]) for source in (before, after) if source in sources)
        if phases == 0:
            faults.append(f"no phase at {point} around switch {index}")
        elif min(high, low) < floor - 0.001:
            faults.append(f"{min(high, low):.3f} ns phase at {point} around switch {index} ({before} to {after}), "
                          f"steady {floor:.3f} ns")
    count = max(entry[0] for entry in switches)
    for source, (changes, early, late) in gates.items():
        if changes < count:
            faults.append(f"{changes} enable changes at the {source} gate")
    if int(unknown.group(1)) or int(unknown.group(2)):
        faults.append(f"unknown values at clk_core ({unknown.group(1)}) and leaf ({unknown.group(2)})")
    if min(latency) <= 0.5:
        faults.append("no path delay, so the annotation did not act")

    def shortest(kind, point):
        if kind == "steady":
            return (min(steady[source, point][1] for source in sources),
                    min(steady[source, point][2] for source in sources))
        entries = [entry for entry in switches if entry[3] == point and entry[4]]
        return min(entry[5] for entry in entries), min(entry[6] for entry in entries)

    figures = {(kind, point): shortest(kind, point) for kind in ("steady", "switch") for point in points}
    short = min(min(pair) for pair in figures.values())
    if args.gate and short < args.limit:
        faults.append(f"{short:.3f} ns phase under {args.limit:.1f} ns")
    verdict = "FAIL" if faults else f"under {args.limit:.1f}" if short < args.limit else "pass"

    columns = "".join(f"{high:.3f}/{low:.3f}".ljust(14) for high, low in figures.values())
    row = (f"{args.corner:<13s} {columns}{latency[0]:7.3f} {latency[1]:7.3f} "
           f"{gates['clk_pll'][1]:8.3f} {gates['clk_ref'][1]:8.3f}  {verdict}")
    if args.table:
        with open(args.table, "a") as handle:
            handle.write(row + "\n")
    for (kind, point), (high, low) in figures.items():
        print(f"switch_timing {args.corner}: {kind} {point} high {high:.3f} low {low:.3f} ns")
    for source, (changes, early, late) in gates.items():
        print(f"switch_timing {args.corner}: {source} gate enable changes {changes} times, "
              f"{early:.3f} to {late:.3f} ns after its CLK rise")
    print(f"switch_timing {args.corner}: latency {latency[0]:.3f} (clk_pll) {latency[1]:.3f} (clk_ref) ns, "
          f"{cells} cells, {wires} wires, {verdict}")
    if faults:
        fail("; ".join(faults))


if __name__ == "__main__":
    main()
