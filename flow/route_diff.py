#!/usr/bin/env python3
"""Count the nets whose routing differs between two DEFs of one layout."""
import argparse
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"route_diff: {message}")


def net_routes(path):
    text = path.read_text()
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.MULTILINE | re.DOTALL)
    if not section:
        fail(f"{path} has no NETS section")
    routes = {}
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            fail(f"{path}: a net statement that this script does not read: {statement[:80]}")
        name = match.group(1)
        # Only the wiring counts; pins, properties and the use stay aside.
        wiring = re.findall(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s+(.*?)(?=\+\s+[A-Z]+\s|$)", statement, re.DOTALL)
        routes[name] = " ".join(" ".join(part.split()) for part in wiring)
    if len(routes) != int(section.group(1)):
        fail(f"{path}: NETS declares {section.group(1)} nets, {len(routes)} read")
    return routes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", type=Path, help="DEF before the change")
    parser.add_argument("end", type=Path, help="DEF after the route")
    parser.add_argument("changed", type=Path, help="names of the nets that the change stripped, one a line")
    args = parser.parse_args()

    start = net_routes(args.start)
    end = net_routes(args.end)
    changed = {line.strip() for line in args.changed.read_text().splitlines() if line.strip()}
    differing = {name for name in end if start.get(name) != end[name]}
    differing |= {name for name in start if name not in end}
    neighbours = sorted(differing - changed)
    for name in neighbours:
        print(f"neighbour {name}")
    print(f"ROUTES rerouted {len(differing)} changed {len(differing & changed)} neighbours {len(neighbours)}")


if __name__ == "__main__":
    main()
