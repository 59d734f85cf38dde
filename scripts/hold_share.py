#!/usr/bin/env python3
# Hold-buffer area share
import argparse
import os
import re
import sys
from pathlib import Path

# Instances that hold repair adds, by the names the repair gives them
HOLD_NAME = re.compile(r"^hold\w*$")
# Cells left out of the standard-cell area
PHYSICAL = re.compile(r"__(tap\w*|fill_\d+|decap_\d+|diode_\d+)$")


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.MULTILINE | re.DOTALL):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.MULTILINE)
            if size:
                sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return sizes


def def_components(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        return []
    return re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description="Share of the standard-cell area taken by hold buffers")
    parser.add_argument("design", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, once a file (default: the kit's)")
    parser.add_argument("--limit", type=float, default=8.0, help="largest share allowed, in percent")
    args = parser.parse_args()

    lefs = args.lef or [Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef"]
    for path in [args.design, *lefs]:
        if not Path(path).is_file():
            print(f"hold_share: FAIL, {path} is missing")
            return 1

    sizes = cell_sizes(lefs)
    components = def_components(Path(args.design).read_text(errors="replace"))
    print(f"hold_share: {len(components)} instances in {args.design}")
    if not components:
        print("hold_share: FAIL, no instances found")
        return 1

    # Sum the standard cells and the hold buffers among them
    cells = 0.0
    hold = 0.0
    hold_count = 0
    unknown = set()
    for name, master in components:
        if master not in sizes:
            if master.startswith("sky130_fd_sc_hd__"):
                unknown.add(master)
            continue
        if PHYSICAL.search(master):
            continue
        cells += sizes[master]
        if HOLD_NAME.match(name.replace("\\", "")):
            hold += sizes[master]
            hold_count += 1
    if unknown:
        print(f"hold_share: FAIL, no LEF size for {', '.join(sorted(unknown))}")
        return 1

    share = 100.0 * hold / cells
    print(f"hold_share: {hold_count} hold buffers, {hold:.1f} um2 of {cells:.1f} um2 standard-cell area")
    print(f"hold_share: {share:.2f}% (limit {args.limit:.1f}%)")
    if share > args.limit:
        print("hold_share: FAIL, over the limit")
        return 1
    print("hold_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
