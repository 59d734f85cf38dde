#!/usr/bin/env python3
# Cell audit against the approved list
import argparse
import collections
import re
import sys
from pathlib import Path

MACROS = {
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0",
            "supply1", "tri", "parameter", "localparam", "defparam", "specify", "endspecify", "always"}

# Kinds for the summary, by name without the library prefix
KINDS = [
    ("tap", r"tap\w*"), ("fill", r"fill_\d+"), ("decap", r"decap_\d+"), ("tie", r"conb_\d+"),
    ("clock", r"(clkbuf|clkinv|clkinvlp|dlclkp|sdlclkp)_\d+"), ("hold/delay", r"(dlygate|dlymetal|clkdlybuf)\w+"),
    ("antenna", r"diode_\d+"),
    ("scan flop", r"s(e)?df\w+"), ("flop", r"(df|edf)\w+"), ("buffer", r"(buf|bufbuf|inv)_\d+"),
]


def verilog_instances(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    defined = set(re.findall(r"\bmodule\s+(\\\S+|\w+)", text))
    found = []
    for statement in text.split(";"):
        match = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(",
                         statement, re.DOTALL)
        if match and match.group(1) not in KEYWORDS:
            found.append((match.group(2), match.group(1)))
    return [(name, master) for name, master in found if master not in defined]


def def_instances(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        return []
    return re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.MULTILINE)


def kind_of(master):
    short = master.split("__", 1)[-1]
    if master in MACROS:
        return "SRAM"
    for kind, pattern in KINDS:
        if re.fullmatch(pattern, short):
            return kind
    return "logic"


def main():
    parser = argparse.ArgumentParser(description="Fail on any instance outside the approved cells and SRAM macros")
    parser.add_argument("design", help="gate-level Verilog or DEF")
    parser.add_argument("--approved", default="build/cells/approved.txt")
    parser.add_argument("--summary", help="also write the counts by kind and by cell to this file")
    args = parser.parse_args()

    approved_path, design = Path(args.approved), Path(args.design)
    for path in (approved_path, design):
        if not path.is_file():
            print(f"audit_cells: FAIL, {path} is missing")
            return 1
    approved = set(approved_path.read_text().split())
    if not approved:
        print(f"audit_cells: FAIL, {approved_path} is empty")
        return 1

    # Collect instances and their masters
    text = design.read_text(errors="replace")
    is_def = design.suffix.lower() == ".def" or re.search(r"^DESIGN\s", text, re.MULTILINE)
    instances = def_instances(text) if is_def else verilog_instances(text)
    print(f"audit_cells: {len(instances)} instances in {design}")
    if not instances:
        print("audit_cells: FAIL, no instances found")
        return 1

    # Count by kind and find outsiders
    kinds = collections.Counter(kind_of(master) for _, master in instances)
    outsiders = collections.defaultdict(list)
    for name, master in instances:
        if master not in approved and master not in MACROS:
            outsiders[master].append(name)
    for kind, count in sorted(kinds.items()):
        print(f"audit_cells:   {kind:10s} {count}")
    macros = kinds.get("SRAM", 0)
    if macros != 6:
        print(f"audit_cells: note, {macros} SRAM macros where the design has 6")
    outside = sum(map(len, outsiders.values()))

    # Write the counts by kind, then by cell
    if args.summary:
        cells = collections.Counter(master for _, master in instances)
        lines = [f"Cell audit of {design}", "", f"{len(instances)} instances, {outside} outside the approved list",
                 "", f"{'kind':12} {'instances':>9}"]
        lines += [f"{kind:12} {count:9d}" for kind, count in sorted(kinds.items())]
        lines += ["", f"{'cell':44} {'kind':12} {'instances':>9}"]
        lines += [f"{master:44} {kind_of(master):12} {count:9d}" for master, count in sorted(cells.items())]
        Path(args.summary).write_text("\n".join(lines) + "\n")
        print(f"audit_cells: summary in {args.summary}")

    if outsiders:
        for master, names in sorted(outsiders.items()):
            print(f"audit_cells: not approved: {master} x{len(names)} (e.g. {names[0]})")
        print(f"audit_cells: FAIL, {outside} instances outside the approved list")
        return 1
    print("audit_cells: PASS, every instance is an approved cell or an SRAM macro")
    return 0


if __name__ == "__main__":
    sys.exit(main())
