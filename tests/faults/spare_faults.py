#!/usr/bin/env python3
# Faulty copies of a placed DEF for the spare check: one spare removed, and one spare input
# taken off its tie net and wired into the logic, as a metal-only change would
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Write two faulty copies of a DEF for the spare check")
    parser.add_argument("design", help="placed DEF with spares")
    parser.add_argument("out", help="folder for removed.def and used.def")
    args = parser.parse_args()
    text = Path(args.design).read_text()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # A spare removed from the components and from its net
    removed = "spare_c0_r0_xor2_1_0"
    copy, count = re.subn(rf"^\s*- {removed} .*?;\n", "", text, count=1, flags=re.MULTILINE | re.DOTALL)
    copy = re.sub(rf"\(\s*{removed}\s+\S+\s*\)", "", copy)
    if count != 1:
        sys.exit(f"spare_faults: {removed} not found in {args.design}")
    (out / "removed.def").write_text(copy)

    # A spare input moved onto the net of a register's output
    spare_pin = "( spare_c0_r0_nand2_2_0 A )"
    if spare_pin not in text:
        sys.exit(f"spare_faults: {spare_pin} not found in {args.design}")
    copy = text.replace(spare_pin, "", 1)
    nets = re.search(r"^NETS\s+\d+\s*;\n", copy, re.MULTILINE)
    register = re.compile(r"^\s*- (\S+)(?=[^;]*\(\s*(?!spare_)\S+\$_DFF\S*\s+Q\s*\))", re.MULTILINE)
    match = register.search(copy, nets.end())
    if not match:
        sys.exit(f"spare_faults: no register output net found in {args.design}")
    copy = copy[:match.end(1)] + " " + spare_pin + copy[match.end(1):]
    (out / "used.def").write_text(copy)
    print(f"spare_faults: removed {removed}; moved {spare_pin} onto net {match.group(1)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
