#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RTL_PROBE = "u_clock_switch.clk_core"
NETLIST_PROBE = "\\u_clock_switch.u_core_nand .Y"


def main():
    parser = argparse.ArgumentParser(description="Measure every clk_core phase through source switches")
    parser.add_argument("--netlist", nargs="+", help="netlist files in place of rtl/*.sv")
    parser.add_argument("--rtl", nargs="+", help="RTL files in place of rtl/*.sv")
    parser.add_argument("--probe", help=f"clk_core net below dut (default {RTL_PROBE}, or {NETLIST_PROBE} "
                                        "for a netlist)")
    parser.add_argument("--pll-period", type=float, default=12.0, help="clk_pll period in ns")
    parser.add_argument("--limit", type=float, default=6.0, help="shortest allowed phase in ns")
    parser.add_argument("--test", default="switch", help="bench run that drives the switches")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "switch")
    args = parser.parse_args()

    library = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    design = args.netlist or args.rtl or sorted(glob.glob(str(ROOT / "rtl" / "*.sv")))
    probe = args.probe or (NETLIST_PROBE if args.netlist else RTL_PROBE)
    sources = [library / "primitives.v", library / "sky130_fd_sc_hd.v", *design,
               ROOT / "tb" / "sram_model.v", ROOT / "tb" / "alnilam_cf_tb.sv", ROOT / "tests" / "switch" / "switch_probe.sv"]
    for source in sources:
        if not Path(source).is_file():
            sys.exit(f"switch: missing {source}")

    # BUILD
    args.build.mkdir(parents=True, exist_ok=True)
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "--top-module", "switch_probe", "-DFUNCTIONAL", "-DUNIT_DELAY=",
             f"-DCLK_CORE_PROBE={probe}", "-Mdir", str(args.build / "obj"), "-o", "switch_sim", "-j", "2",
             "--build-jobs", "2", "--output-split", "20000", "--output-split-cfuncs", "1000", "-CFLAGS", "-O1",
             *map(str, sources)]
    log = args.build / "build.log"
    with open(log, "w") as handle:
        if subprocess.run(build, stdout=handle, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"switch: build failed, see {log}")

    # RUN
    run = [str(args.build / "obj" / "switch_sim"), f"+test={args.test}", f"+limit_ns={args.limit}",
           f"+period_ns={args.pll_period}"]
    result = subprocess.run(run, cwd=ROOT, capture_output=True, text=True)
    (args.build / "run.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith(("SWITCH", "ERROR", "MISMATCH")):
            print(line)
    bench = [line for line in lines if line.strip() and not re.match(r"(SWITCH|FIGURE|- )", line)]
    if result.returncode or not bench or bench[-1] != "BENCH PASS":
        sys.exit(f"switch: bench run failed, see {args.build / 'run.log'}")
    if "SWITCH PASS" not in lines:
        sys.exit("switch: FAIL")
    print("switch: PASS")


if __name__ == "__main__":
    main()
