#!/usr/bin/env python3
"""Put the routes of the nets that the ECO routed into the placed ECO's DEF.

The route session holds every other net as special wiring, so its DEF is
read only for the routed nets. Their statements replace the unrouted ones
of the placed DEF, and nothing else changes.
"""

import re
import sys
from pathlib import Path


def statements(text):
    """{net: statement} of the NETS section, and the section's span."""
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        sys.exit("splice: no NETS section")
    found = {}
    for statement in re.findall(r"^- .*?;\n", match[2], re.M | re.S):
        found[statement.split()[1]] = statement
    if len(found) != int(match[1]):
        sys.exit(f"splice: the NETS section counts {match[1]} nets and holds {len(found)}")
    return found, match


def main():
    placed_file, routed_file, names_file, output = map(Path, sys.argv[1:5])
    names = set(names_file.read_text().split())
    placed_text = placed_file.read_text()
    placed, span = statements(placed_text)
    routed, _ = statements(routed_file.read_text())
    # DEF escapes brackets in names
    missing = [name for name in names if name.replace("[", "\\[").replace("]", "\\]") not in routed and name not in routed]
    if missing:
        sys.exit(f"splice: the route session did not route {', '.join(sorted(missing)[:10])}")
    replaced = 0
    body = []
    for name, statement in placed.items():
        plain = name.replace("\\", "")
        if plain in names:
            if "+ ROUTED" not in routed[name]:
                sys.exit(f"splice: {plain} has no route in the route session")
            statement = routed[name]
            replaced += 1
        body.append(statement)
    if replaced != len(names):
        sys.exit(f"splice: replaced {replaced} of {len(names)} nets")
    text = placed_text[:span.start(2)] + "".join(body) + placed_text[span.end(2):]
    output.write_text(text)
    print(f"splice: {replaced} nets take their routes from {routed_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
