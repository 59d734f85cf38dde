#!/usr/bin/env python3
# Approved cell list
import argparse
import os
import re
import sys
from pathlib import Path

PREFIX = "sky130_fd_sc_hd__"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]

# Removal rules, each matched against the name without the library prefix
RULES = [
    ("four-input NAND, NOR, AND or OR", r"(nand|nor|and|or)4(b|bb)?_\d+"),
    ("2111, 221 or 222 compound gate", r"[ao](2111|221|222)(o|oi|a|ai)_\d+"),
    ("four-input multiplexer", r"mux4_\d+"),
    ("scan flop of drive 1", r"s(e)?df\w*_1"),
    ("delay cell", r"(dly|clkdly)\w+"),
    ("low-power flow cell", r"lpflow_\w+"),
    ("probe cell", r"probec?_\w+"),
]
KEPT_DELAY = "dlygate4sd3_1"


def liberty_cells(path):
    text = path.read_text(errors="replace")
    return set(re.findall(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text, re.MULTILINE))


def lef_macros(path):
    text = path.read_text(errors="replace")
    return set(re.findall(r"^MACRO\s+(\S+)", text, re.MULTILINE))


def removal_reason(name):
    short = name[len(PREFIX):]
    if short == KEPT_DELAY:
        return None
    for reason, pattern in RULES:
        if re.fullmatch(pattern, short):
            return reason
    return None


def write_if_changed(path, text):
    if path.exists() and path.read_text() == text:
        return False
    path.write_text(text)
    return True


def main():
    parser = argparse.ArgumentParser(description="Build the approved sky130_fd_sc_hd cell list")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--out", default="build/cells")
    args = parser.parse_args()

    library = Path(args.pdk_root) / "sky130A/libs.ref/sky130_fd_sc_hd"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read every corner's Liberty
    timed = None
    for corner in CORNERS:
        path = library / "lib" / f"sky130_fd_sc_hd__{corner}.lib"
        if not path.is_file():
            sys.exit(f"approved_cells: missing Liberty {path}")
        cells = liberty_cells(path)
        print(f"approved_cells: {len(cells)} cells in {path.name}")
        timed = cells if timed is None else timed & cells

    # Read the cell LEF
    lef = library / "lef" / "sky130_fd_sc_hd.lef"
    if not lef.is_file():
        sys.exit(f"approved_cells: missing LEF {lef}")
    drawn = lef_macros(lef)
    print(f"approved_cells: {len(drawn)} macros in {lef.name}")

    # Keep cells with a layout, timed at every corner or physical only
    physical = {name for name in drawn if re.fullmatch(PREFIX + r"(fill|tap|tapvgnd2?|tapvpwrvgnd|decap)_\d+", name)}
    candidates = sorted(name for name in drawn if name.startswith(PREFIX) and (name in timed or name in physical))
    missing = sorted(name for name in drawn if name.startswith(PREFIX) and name not in candidates)

    # Apply the removal rules
    approved, removed = [], []
    for name in candidates:
        reason = removal_reason(name)
        if reason:
            removed.append((name, reason))
        else:
            approved.append(name)
    removed += [(name, "no Liberty view at every corner") for name in missing]
    removed.sort()

    if KEPT_DELAY not in (name[len(PREFIX):] for name in approved):
        sys.exit(f"approved_cells: {KEPT_DELAY} is missing from the kit")

    # Write the lists
    changed = write_if_changed(out / "approved.txt", "".join(f"{name}\n" for name in approved))
    changed |= write_if_changed(out / "dont_use.txt", "".join(f"{name}\n" for name, _ in removed))
    changed |= write_if_changed(out / "removed.tsv", "".join(f"{name}\t{reason}\n" for name, reason in removed))
    print(f"approved_cells: {len(approved)} approved, {len(removed)} removed"
          f" ({'updated' if changed else 'unchanged'}) in {out}")


if __name__ == "__main__":
    main()
