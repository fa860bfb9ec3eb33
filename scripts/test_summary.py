#!/usr/bin/env python3

import sys
from pathlib import Path


def main():
    folder, parts = Path(sys.argv[1]), sys.argv[2:]
    passed = failed = 0
    for part in parts:
        verdict_file = folder / f"{part}.verdict"
        verdict = verdict_file.read_text().strip() if verdict_file.is_file() else "missing"
        if verdict == "pass":
            passed += 1
        else:
            failed += 1
            log = folder / f"{part}.log"
            if log.is_file():
                print(f"--- last lines of {log}")
                print("\n".join(log.read_text(errors="replace").splitlines()[-40:]))
        print(f"{part}: {verdict}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed == len(parts) and parts else 1


if __name__ == "__main__":
    sys.exit(main())
