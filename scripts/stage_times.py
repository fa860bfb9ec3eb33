#!/usr/bin/env python3
"""Table of a build's step times against their budgets, for the run record."""
import argparse
import sys
from datetime import datetime, timedelta
from pathlib import Path


def fail(message):
    sys.exit(f"stage_times: FAIL {message}")


def read_budgets(path):
    total = None
    budgets = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        try:
            minutes = float(fields[-1])
        except ValueError:
            fail(f"{path}:{number}: no budget in minutes: {line}")
        if fields[0] == "total":
            total = minutes
        else:
            budgets.append((fields[:-1], minutes))
    if total is None:
        fail(f"{path} gives no total")
    return total, budgets


def read_times(path):
    times = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            fail(f"{path}:{number}: a line that this script does not read: {line}")
        name, end, seconds = fields
        end = datetime.strptime(end, "%Y-%m-%dT%H:%M:%SZ")
        # A step that ran again replaces its earlier time.
        times[name] = (end - timedelta(seconds=int(seconds)), end)
    return times


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("times", type=Path, help="build/flow/stage_times.txt")
    parser.add_argument("--budgets", type=Path, default=Path(__file__).resolve().parents[1] / "runs" / "stage_budgets.txt")
    args = parser.parse_args()

    total, budgets = read_budgets(args.budgets)
    times = read_times(args.times)
    rows = []
    missing = []
    over = 0
    for names, budget in budgets:
        spans = [times[name] for name in names if name in times]
        missing += [name for name in names if name not in times]
        if not spans:
            rows.append((" and ".join(names), budget, None))
            continue
        minutes = (max(end for _, end in spans) - min(start for start, _ in spans)).total_seconds() / 60
        over += minutes > budget
        rows.append((" and ".join(names), budget, minutes))
    unlisted = sorted(set(times) - {name for names, _ in budgets for name in names})

    starts = [start for start, _ in times.values()]
    ends = [end for _, end in times.values()]
    wall = (max(ends) - min(starts)).total_seconds() / 60 if times else 0.0
    width = max(len(row[0]) for row in rows + [("Total, first start to last end", 0, 0)])
    rule = f"{'=' * width}  ========  ========  ======"
    print(rule)
    print(f"{'Step':<{width}}  {'Budget':>8}  {'Measured':>8}  {'':6}")
    print(rule)
    for name, budget, minutes in rows:
        shown = "not run" if minutes is None else f"{minutes:.1f}"
        verdict = "" if minutes is None else ("over" if minutes > budget else "within")
        print(f"{name:<{width}}  {budget:>8.0f}  {shown:>8}  {verdict:6}")
    verdict = "over" if wall > total else "within"
    print(f"{'Total, first start to last end':<{width}}  {total:>8.0f}  {wall:>8.1f}  {verdict:6}")
    print(rule)
    print(f"Minutes. {over} steps over their budgets; not run: {' '.join(missing) or 'none'}; "
          f"not budgeted: {' '.join(unlisted) or 'none'}.")
    if missing or unlisted or wall > total:
        sys.exit(1)


if __name__ == "__main__":
    main()
