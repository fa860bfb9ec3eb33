#!/usr/bin/env python3
"""Show that the change is seen by both benches.

The bench of the patched copy runs on release 1.0's final netlist, and
release 1.0's bench on the ECO's, each through sign-off's gate-level check
with the other layout's build folder. Each bench must pass on its own
synthesized netlist and fail some run on the other layout's netlist.
"""

import argparse
import json
import subprocess
import sys
from pathlib import Path


def crossed(config, build, out, jobs):
    command = ["signoff", "run", config, "--only", "gatesim", "-D", f"build={build}", "--out", str(out), "-j", str(jobs)]
    print("both_ways:", " ".join(command), flush=True)
    subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    report = out / "report.json"
    if not report.is_file():
        sys.exit(f"both_ways: FAIL {report} was not written")
    items = json.loads(report.read_text())["checks"].get("gatesim", {}).get("items", [])
    synth = {item["name"]: item for item in items if item["name"].startswith("synth/") and "/build" not in item["name"]}
    final = {item["name"]: item for item in items if item["name"].startswith("final/") and "/build" not in item["name"]}
    if not synth or not final:
        sys.exit(f"both_ways: FAIL {report} holds no gate-level runs of both netlists")
    return synth, final


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release-config", default="signoff/alnilam_cf.toml")
    parser.add_argument("--eco-config", default="signoff/alnilam_cf_eco1.toml")
    parser.add_argument("--release-build", default="build/flow")
    parser.add_argument("--eco-build", default="build/eco1/flow")
    parser.add_argument("--work", type=Path, default=Path("build/eco1/both_ways"))
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()

    # Release 1.0's configuration reads both netlists from one folder: its
    # own synthesized netlist beside the ECO's layout
    crossing = (args.work / "release_synth_eco_layout").resolve()
    crossing.mkdir(parents=True, exist_ok=True)
    for name, source in (("1_synth.v", Path(args.release_build) / "1_synth.v"), ("6_final.odb", Path(args.eco_build) / "6_final.odb")):
        if not source.is_file():
            sys.exit(f"both_ways: FAIL missing {source}")
        (crossing / name).unlink(missing_ok=True)
        (crossing / name).symlink_to(source.resolve())

    faults = []
    for label, config, build in (("patched bench on release 1.0's layout", args.eco_config, args.release_build),
                                 ("release 1.0's bench on the ECO's layout", args.release_config, crossing)):
        synth, final = crossed(config, build, args.work / label.split()[0], args.jobs)
        failed_synth = [name for name, item in synth.items() if item["status"] != "pass"]
        failed_final = [name.removeprefix("final/") for name, item in final.items() if item["status"] != "pass"]
        print(f"{label}: {len(synth) - len(failed_synth)} of {len(synth)} runs pass on its own synthesized netlist, "
              f"{len(failed_final)} of {len(final)} fail on the other layout's: {', '.join(failed_final) or 'none'}")
        for name in failed_final[:3]:
            print(f"  {name}: {final['final/' + name]['text'][:200]}")
        if failed_synth:
            faults.append(f"{label}: fails on its own synthesized netlist ({', '.join(failed_synth)})")
        if not failed_final:
            faults.append(f"{label}: every run passes on the other layout's netlist")
    if faults:
        sys.exit("both_ways: FAIL " + "; ".join(faults))
    print("both_ways: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
