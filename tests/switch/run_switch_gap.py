#!/usr/bin/env python3
import argparse
import glob
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RTL_PROBE = "u_clock_switch.clk_core"
NETLIST_PROBE = "\\u_clock_switch.u_core_nand .Y"
SCENARIOS = ["to_pll", "to_ref", "power_up"]


def main():
    parser = argparse.ArgumentParser(description="Check that a clk_sel change made in the sweep is carried out in "
                                                 "the next gap while the TDC starts every frame at the minimum gap")
    parser.add_argument("--netlist", nargs="+", help="netlist files in place of rtl/*.sv")
    parser.add_argument("--rtl", nargs="+", help="RTL files in place of rtl/*.sv")
    parser.add_argument("--probe", help=f"clk_core net below dut (default {RTL_PROBE}, or {NETLIST_PROBE} "
                                        "for a netlist)")
    parser.add_argument("--pll-period", type=float, default=12.0, help="clk_pll period in ns")
    parser.add_argument("--limit", type=float, default=6.0, help="shortest allowed clk_core phase in ns")
    parser.add_argument("--frames", type=int, default=6, help="frames judged after the request")
    parser.add_argument("--scenario", nargs="+", choices=SCENARIOS, default=SCENARIOS)
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "switch_gap")
    args = parser.parse_args()

    library = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    design = args.netlist or args.rtl or sorted(glob.glob(str(ROOT / "rtl" / "*.sv")))
    probe = args.probe or (NETLIST_PROBE if args.netlist else RTL_PROBE)
    sources = [library / "primitives.v", library / "sky130_fd_sc_hd.v", *design, ROOT / "tb" / "sram_model.v",
               ROOT / "tests" / "switch" / "switch_gap_tb.sv"]
    for source in sources:
        if not Path(source).is_file():
            sys.exit(f"switch_gap: missing {source}")

    # BUILD
    args.build.mkdir(parents=True, exist_ok=True)
    program = args.build / "switch_gap.vvp"
    program.unlink(missing_ok=True)
    build = ["iverilog", "-g2012", "-I", str(ROOT / "tests" / "include"), "-DFUNCTIONAL", "-DUNIT_DELAY=", f"-DCLK_CORE_PROBE={probe}", "-s",
             "switch_gap_tb", "-o", str(program), *map(str, sources)]
    result = subprocess.run(build, capture_output=True, text=True)
    (args.build / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode or not program.is_file():
        sys.exit(f"switch_gap: Icarus cannot build the design, see {args.build / 'build.log'}")

    # RUN
    failed = []
    for name in args.scenario:
        log = args.build / f"{name}.log"
        command = ["vvp", "-n", str(program), f"+scenario={name}", f"+frames={args.frames}",
                   f"+period_ns={args.pll_period}", f"+limit_ns={args.limit}"]
        try:
            result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
        except subprocess.TimeoutExpired:
            log.write_text("time-out after 600 s\n")
            print(f"switch_gap: {name}: FAIL, time-out after 600 s")
            failed.append(name)
            continue
        log.write_text(result.stdout + result.stderr)
        lines = [line for line in result.stdout.splitlines() if line.startswith("SWITCHGAP")]
        for line in lines:
            if not line.startswith("SWITCHGAP frame") or " accepted " in line:
                print(f"{name}: {line}")
        verdicts = [line for line in lines if line in ("SWITCHGAP PASS", "SWITCHGAP FAIL")]
        if result.returncode or verdicts != ["SWITCHGAP PASS"]:
            print(f"switch_gap: {name}: FAIL, see {log}")
            failed.append(name)
        else:
            print(f"switch_gap: {name}: PASS")
    if failed:
        sys.exit(f"switch_gap: FAIL in {', '.join(failed)}")
    print("switch_gap: PASS")


if __name__ == "__main__":
    main()
