#!/usr/bin/env python3
import argparse
import glob
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCENARIOS = {
    "pll_running_select_pll": ["+select_pll"],
    "pll_still_select_ref": ["+pll_still"],
    "pll_still_select_pll": ["+pll_still", "+select_pll"],
}


def main():
    parser = argparse.ArgumentParser(description="Check in Icarus that no control output is unknown after reset")
    parser.add_argument("--netlist", nargs="+", help="netlist files in place of rtl/*.sv")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "reset4state")
    parser.add_argument("plusargs", nargs="*", help="extra plusargs for every scenario")
    args = parser.parse_args()

    library = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    design = args.netlist or sorted(glob.glob(str(ROOT / "rtl" / "*.sv")))
    sources = [library / "primitives.v", library / "sky130_fd_sc_hd.v", *design, ROOT / "tb" / "sram_model.v",
               ROOT / "tests" / "reset4state" / "reset4state_tb.sv"]
    for source in sources:
        if not Path(source).is_file():
            sys.exit(f"reset4state: missing {source}")

    # BUILD
    args.build.mkdir(parents=True, exist_ok=True)
    program = args.build / "reset4state.vvp"
    build = ["iverilog", "-g2012", "-I", str(ROOT / "tests" / "include"), "-DFUNCTIONAL", "-DUNIT_DELAY=", "-s", "reset4state_tb", "-o", str(program),
             *map(str, sources)]
    result = subprocess.run(build, capture_output=True, text=True)
    (args.build / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode or not program.is_file():
        sys.exit(f"reset4state: Icarus cannot build the design, see {args.build / 'build.log'}")

    # RUN
    failed = []
    for name, plusargs in SCENARIOS.items():
        result = subprocess.run(["vvp", "-n", str(program), *plusargs, *args.plusargs], cwd=ROOT,
                                capture_output=True, text=True, timeout=600)
        (args.build / f"{name}.log").write_text(result.stdout + result.stderr)
        lines = [line for line in result.stdout.splitlines() if line.startswith("RESET4STATE")]
        for line in lines:
            print(f"{name}: {line}")
        if result.returncode or "RESET4STATE PASS" not in lines:
            failed.append(name)
    if failed:
        sys.exit(f"reset4state: FAIL in {', '.join(failed)}")
    print("reset4state: PASS")


if __name__ == "__main__":
    main()
