#!/usr/bin/env python3
"""Write the patched copy's design.json with its paths taken from the project's root.

Sign-off runs the bench from the project's root, so every file that the
copy's design.json names is given from there. The copy's bench finds its
cases beside its own source file.
"""

import json
import sys
from pathlib import Path


def main():
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    design = json.loads((source / "design.json").read_text())
    prefix = f"{source.as_posix()}/"

    def moved(value):
        return [prefix + name for name in value] if isinstance(value, list) else prefix + value

    for key in ("files", "spec", "model"):
        design[key] = moved(design[key])
    design["inc"] = moved(design["inc"])
    design["bench"]["files"] = moved(design["bench"]["files"])
    design["bench"]["inc"] = moved(design["bench"]["inc"])
    design["bench"]["data"] = moved(design["bench"]["data"])
    design["flow"]["config"] = moved(design["flow"]["config"])
    design["flow"]["sdc"] = moved(design["flow"]["sdc"])
    target.write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
