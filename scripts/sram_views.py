#!/usr/bin/env python3
# Run-time SRAM views
import argparse
import os
import re
import sys
from pathlib import Path

MACROS = [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
]
# Antenna gate area given to every SRAM input pin, whose LEF states none
GATE_AREA = "0.06"
# Transition limit on the SRAM address and mask pins, in ns, in place of the views' 0.04 ns, which
# no approved driver meets. The views' tables end at 0.04 ns, so a slower edge is read by
# extrapolation, and 0.2 ns keeps that within five times the last table point. The library
# default is set to the same figure, but the timer does not apply it to input pins, so the data
# and control inputs stay under the design's 0.75 ns. Holding those to 0.2 ns as well left the
# layout 1.5 ns short after the repair on the global routes (run r14, trial w3).
PIN_SLEW = "0.2"


def write_if_changed(path, text):
    if path.exists() and path.read_text() == text:
        return False
    path.write_text(text)
    return True


def main():
    parser = argparse.ArgumentParser(description="Write run-time copies of the SRAM Liberty and LEF")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--out", default="build/cells/sram")
    args = parser.parse_args()

    kit = Path(args.pdk_root) / "sky130A/libs.ref/sky130_sram_macros"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    for macro in MACROS:
        liberty = kit / "lib" / f"{macro}_TT_1p8V_25C.lib"
        lef = kit / "lef" / f"{macro}.lef"
        for path in (liberty, lef):
            if not path.is_file():
                sys.exit(f"sram_views: missing {path}")

        # Put the project's pin transition limit in place of the views' own
        text = liberty.read_text()
        text, limits = re.subn(r"^(\s*max_transition\s*:\s*)0\.04(\s*;)", rf"\g<1>{PIN_SLEW}\g<2>", text, flags=re.MULTILINE)
        if limits == 0:
            sys.exit(f"sram_views: no 0.04 ns limit found in {liberty.name}")
        text, defaults = re.subn(r"^(\s*default_max_transition\s*:\s*)0\.5(\s*;)", rf"\g<1>{PIN_SLEW}\g<2>", text, flags=re.MULTILINE)
        if defaults != 1:
            sys.exit(f"sram_views: no 0.5 ns default limit found in {liberty.name}")
        write_if_changed(out / liberty.name, text)

        # Give every input pin an antenna gate area
        text = lef.read_text()
        text, pins = re.subn(r"(^\s*PIN\s+\S+\n\s*DIRECTION INPUT ;\n)", rf"\g<1>      ANTENNAGATEAREA {GATE_AREA} ;\n",
                             text, flags=re.MULTILINE)
        write_if_changed(out / lef.name, text)
        print(f"sram_views: {macro}: {limits} pin limits and the default set to {PIN_SLEW} ns, {pins} input pins given a gate area")


if __name__ == "__main__":
    main()
