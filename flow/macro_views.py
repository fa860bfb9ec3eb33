#!/usr/bin/env python3
"""Write the run-time copies of the SRAM views that the flow and sign-off read.

Liberty: the 0.04 ns max_transition on the address and mask buses is dropped,
since no cell meets it. The SDC's design-wide max transition holds those pins.
LEF: every input pin gets ANTENNAGATEAREA, so that antenna repair protects the
nets into the macro.
"""

import argparse
import os
import re
import sys
from pathlib import Path

MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_sram_macros"
GATE_AREA = "0.06"


def liberty(text):
    text, count = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)
    if count != 3:
        sys.exit(f"expected three max_transition lines (addr0, wmask0, addr1), found {count}")
    return text


def lef(text):
    count = 0

    def add_area(match):
        nonlocal count
        count += 1
        return match.group(0) + f"      ANTENNAGATEAREA {GATE_AREA} ;\n"

    text = re.sub(r"^\s*DIRECTION INPUT ;\s*\n", add_area, text, flags=re.M)
    # din0 32, addr0 8, addr1 8, wmask0 4, csb0, csb1, web0, clk0, clk1
    if count != 57:
        sys.exit(f"expected 57 input pins, found {count}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    arguments = parser.parse_args()
    arguments.folder.mkdir(parents=True, exist_ok=True)

    source = (KIT / "lib" / f"{MACRO}_TT_1p8V_25C.lib").read_text()
    (arguments.folder / f"{MACRO}_TT_1p8V_25C.lib").write_text(liberty(source))

    source = (KIT / "lef" / f"{MACRO}.lef").read_text()
    (arguments.folder / f"{MACRO}.lef").write_text(lef(source))
    return 0


if __name__ == "__main__":
    sys.exit(main())
