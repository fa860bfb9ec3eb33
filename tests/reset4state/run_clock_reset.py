#!/usr/bin/env python3
import argparse
import glob
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCENARIOS = {
    "reset_100ns": ["+reset_ns=100"],
    "reset_1us": ["+reset_ns=1000"],
    "reset_100ns_pll_still": ["+reset_ns=100", "+pll_still"],
}


def main():
    parser = argparse.ArgumentParser(description="Check in Icarus that clk_rst_n clears hist_* and stat_error at once, "
                                                 "at every clk_ref edge through the reset and the restart")
    parser.add_argument("--netlist", nargs="+", help="netlist files in place of rtl/*.sv")
    parser.add_argument("--rtl", nargs="+", help="RTL files in place of rtl/*.sv")
    parser.add_argument("--scenario", nargs="+", choices=list(SCENARIOS), default=list(SCENARIOS))
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "clock_reset")
    args = parser.parse_args()

    library = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    design = args.netlist or args.rtl or sorted(glob.glob(str(ROOT / "rtl" / "*.sv")))
    sources = [library / "primitives.v", library / "sky130_fd_sc_hd.v", *design, ROOT / "tb" / "sram_model.v",
               ROOT / "tests" / "reset4state" / "clock_reset_tb.sv"]
    for source in sources:
        if not Path(source).is_file():
            sys.exit(f"clock_reset: missing {source}")

    # BUILD
    args.build.mkdir(parents=True, exist_ok=True)
    program = args.build / "clock_reset.vvp"
    program.unlink(missing_ok=True)
    build = ["iverilog", "-g2012", "-I", str(ROOT / "tests" / "include"), "-DFUNCTIONAL", "-DUNIT_DELAY=", "-s", "clock_reset_tb", "-o", str(program),
             *map(str, sources)]
    result = subprocess.run(build, capture_output=True, text=True)
    (args.build / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode or not program.is_file():
        sys.exit(f"clock_reset: Icarus cannot build the design, see {args.build / 'build.log'}")

    # RUN
    failed = []
    for name in args.scenario:
        log = args.build / f"{name}.log"
        try:
            result = subprocess.run(["vvp", "-n", str(program), *SCENARIOS[name]], cwd=ROOT, capture_output=True,
                                    text=True, timeout=600)
        except subprocess.TimeoutExpired:
            log.write_text("time-out after 600 s\n")
            print(f"clock_reset: {name}: FAIL, time-out after 600 s")
            failed.append(name)
            continue
        log.write_text(result.stdout + result.stderr)
        lines = [line for line in result.stdout.splitlines() if line.startswith("CLOCKRESET")]
        for line in lines:
            print(f"{name}: {line}")
        verdicts = [line for line in lines if line in ("CLOCKRESET PASS", "CLOCKRESET FAIL")]
        if result.returncode or verdicts != ["CLOCKRESET PASS"]:
            print(f"clock_reset: {name}: FAIL, see {log}")
            failed.append(name)
        else:
            print(f"clock_reset: {name}: PASS")
    if failed:
        sys.exit(f"clock_reset: FAIL in {', '.join(failed)}")
    print("clock_reset: PASS")


if __name__ == "__main__":
    main()
