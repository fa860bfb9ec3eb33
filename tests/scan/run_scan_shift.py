#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHAINS = 16
SPARE_PREFIX = "spare_"    # spare flops, tied and off the chains
MARGIN = 64                # cycles shifted beyond the longest chain
SNAPSHOTS = 32             # last cycles in which every flop is read
CELL = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\S+)\s*\(", re.MULTILINE)


def fail(message):
    sys.exit(f"scan_shift: FAIL {message}")


def read_chains(path):
    chains = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "chain":
            chains.append({"index": int(fields[1]), "length": int(fields[4]), "flops": []})
        elif fields:
            chains[-1]["flops"].append(fields[0])
    return chains


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of the netlist")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "flow", help="flow build folder")
    parser.add_argument("--netlist", type=Path, help="netlist in place of BUILD/7_scan.v")
    parser.add_argument("--chains", type=Path, help="chain record in place of BUILD/7_scan_chains.txt")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.work = args.work.resolve()

    library = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    netlist = args.netlist or args.build / "7_scan.v"
    record = args.chains or args.build / "7_scan_chains.txt"
    sources = [library / "primitives.v", library / "sky130_fd_sc_hd.v", netlist, ROOT / "tb" / "sram_model.v",
               ROOT / "tests" / "scan" / "scan_shift_tb.sv"]
    for source in [*sources, record]:
        if not source.is_file():
            fail(f"missing {source}")

    # CHAIN RECORD AGAINST THE NETLIST
    # Every scan flop without an asynchronous pin, spares aside, must be on
    # exactly one chain.
    chains = read_chains(record)
    if [chain["index"] for chain in chains] != list(range(CHAINS)):
        fail(f"{record} does not list chains 0 to {CHAINS - 1}")
    scan_flops = set()
    for master, name in CELL.findall(netlist.read_text()):
        name = name.lstrip("\\")
        if re.match(r"sky130_fd_sc_hd__s(e)?df[xb]", master) and not name.startswith(SPARE_PREFIX):
            scan_flops.add(name)
    listed = [flop for chain in chains for flop in chain["flops"]]
    faults = []
    if len(listed) != len(set(listed)):
        faults.append("a flop is listed twice")
    if set(listed) != scan_flops:
        faults.append(f"{len(scan_flops - set(listed))} scan flops of the netlist are on no chain, "
                      f"{len(set(listed) - scan_flops)} listed flops are not in it")
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            faults.append(f"chain {chain['index']} is recorded as {chain['length']} long but lists {len(chain['flops'])}")
    if faults:
        fail("; ".join(faults))

    # PATTERN AND FLOP PROBES
    # Flop p of a chain (1 next to scan_in) holds the bit applied p cycles ago.
    # One reading matches a misplaced flop by chance half the time, so every
    # flop is read in each of the last cycles.
    cycles = max(chain["length"] for chain in chains) + MARGIN
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
    args.work.mkdir(parents=True, exist_ok=True)
    (args.work / "pattern.txt").write_text("".join("".join(str(bit) for bit in reversed(word)) + "\n" for word in pattern))
    probes = []
    for chain in chains:
        for position, flop in enumerate(chain["flops"], 1):
            probes.append(f'$display("FLOP %0d {chain["index"]} {position} %b", cycle, dut.\\{flop} .Q);\n')
    (args.work / "flops.svh").write_text("".join(probes))

    # BUILD AND RUN
    # Flops and latches get a unit delay of 1 ns, so that the shift does not
    # rest on the order of delta cycles behind the clock gates.
    program = args.work / "scan_shift.vvp"
    build = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", f"-I{args.work}", "-s", "scan_shift_tb",
             "-o", str(program), *map(str, sources)]
    result = subprocess.run(build, capture_output=True, text=True)
    (args.work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode or not program.is_file():
        fail(f"Icarus cannot build the design, see {args.work / 'build.log'}")
    result = subprocess.run(["vvp", "-n", str(program), f"+cycles={cycles}", f"+snapshots={SNAPSHOTS}"], cwd=args.work,
                            capture_output=True, text=True, timeout=3600)
    (args.work / "run.log").write_text(result.stdout + result.stderr)
    if result.returncode or "SCAN DONE" not in result.stdout:
        fail(f"the simulation did not finish, see {args.work / 'run.log'}")

    outputs = {}
    contents = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["SHIFT"]:
            outputs[int(fields[1])] = fields[2][::-1]
        elif fields[:1] == ["FLOP"]:
            contents[(int(fields[1]), int(fields[2]), int(fields[3]))] = fields[4]

    # CHAIN LENGTH
    # The measured length is the smallest lag at which scan_out repeats scan_in
    # in every cycle, so a short, long, broken or looped chain cannot match.
    faults = []
    for chain in chains:
        index = chain["index"]
        measured = None
        for lag in range(1, cycles - MARGIN // 2):
            if all(outputs[cycle][index] == str(pattern[cycle - lag][index]) for cycle in range(lag, cycles + 1)):
                measured = lag
                break
        wrong = [position for position in range(1, chain["length"] + 1)
                 if any(contents.get((cycle, index, position)) != str(pattern[cycle - position][index])
                        for cycle in range(cycles - SNAPSHOTS + 1, cycles + 1))]
        verdict = "pass" if measured == chain["length"] and not wrong else "FAIL"
        print(f"chain {index:2d}: recorded {chain['length']}, measured {measured}, "
              f"{len(wrong)} flops out of place {wrong[:5]}  {verdict}")
        if verdict != "pass":
            faults.append(str(index))
    if faults:
        fail(f"chains {', '.join(faults)}")
    print(f"scan_shift: PASS, {len(chains)} chains, {len(listed)} flops, {cycles} shift cycles")


if __name__ == "__main__":
    main()
