#!/usr/bin/env python3
"""Write a digest of the given files to STAMP, touching it only when the digest changes.

Make rules depend on the stamp, so a stage is redone when the content of its
inputs changes and never because a file was merely rewritten.
"""

import hashlib
import sys
from pathlib import Path


def main():
    stamp, inputs = Path(sys.argv[1]), sys.argv[2:]
    digest = hashlib.sha256()
    for name in inputs:
        # A setting that is no file, given as --value=NAME=VALUE, counts as text.
        if name.startswith("--value="):
            digest.update(name.encode() + b"\0")
            continue
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: {name} does not exist")
        digest.update(name.encode() + b"\0")
        with path.open("rb") as handle:
            if path.suffix == ".spef":
                # An extraction of the same layout differs only in its date.
                for line in handle:
                    if not line.startswith(b"*DATE "):
                        digest.update(line)
                continue
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    text = digest.hexdigest() + "\n"
    if not stamp.is_file() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
