#!/usr/bin/env python3
"""Power of a sign-off run by cell kind and by top-level unit.

Sums the per-instance table of sign-off's power check (power/instances.tsv), adds each SRAM's
fixed share from the configuration's [power] macro_mw, and fails unless the total equals the
run's power_mw within 0.1%. With --base, each row also shows the change from another run.
"""
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

KINDS = ["clock buffers and nets", "clock gates", "flops", "logic", "hold buffers", "SRAMs", "spares",
         "fill, tap, decap, diodes"]
FLOP = re.compile(r"__(s?e?df|dlx|dlr)")
PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|diode)_")
CLOCK_BUFFER = re.compile(r"^(clkbuf_|clkload|skew_buffer)")
HOLD = re.compile(r"^hold\w*$")
CLONE = re.compile(r"^clone_\d+_(.*)$")


def fail(message):
    print(f"power_breakdown: FAIL, {message}")
    sys.exit(1)


def macro_shares(config):
    """[power] macro_mw of a configuration and the files it includes"""
    shares = {}
    paths = [Path(config)]
    while paths:
        path = paths.pop()
        data = tomllib.loads(path.read_text())
        shares.update(data.get("power", {}).get("macro_mw", {}))
        if "include" in data:
            paths.append(Path(data["include"]))
    return shares


def kind_of(name, cell):
    if cell.startswith("sky130_sram_"):
        return "SRAMs"
    if name.startswith("spare_"):
        return "spares"
    if PHYSICAL.search(cell):
        return "fill, tap, decap, diodes"
    if "dlclkp" in cell:
        return "clock gates"
    if FLOP.search(cell):
        return "flops"
    if HOLD.match(name):
        return "hold buffers"
    if CLOCK_BUFFER.match(name):
        return "clock buffers and nets"
    return "logic"


def unit_of(name, units):
    if "." in name:
        return name.split(".", 1)[0]
    clone = CLONE.match(name)
    if clone:
        for unit in sorted(units, key=len, reverse=True):
            if clone.group(1).startswith(unit + "_"):
                return unit
    return "top level (added by the flow)"


def read_run(folder, shares):
    folder = Path(folder)
    for path in (folder / "report.json", folder / "power" / "instances.tsv"):
        if not path.is_file():
            fail(f"{path} is missing")
    report = json.loads((folder / "report.json").read_text())
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        fail(f"{folder}/report.json has no power_mw")
    rows = []
    lines = (folder / "power" / "instances.tsv").read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{folder}/power/instances.tsv has an unknown header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"instances.tsv line {number} is unread: {line[:80]}")
        try:
            values = [float(value) * 1e3 for value in fields[2:]]
        except ValueError:
            fail(f"instances.tsv line {number} has a figure that is not a number: {line[:80]}")
        rows.append((fields[0], fields[1], *values))
    units = {name.split(".", 1)[0] for name, *_ in rows if "." in name}
    table = {}
    added = 0.0
    for name, cell, internal, switching, leakage, total in rows:
        fixed = shares.get(cell, 0.0)
        added += fixed
        key = (kind_of(name, cell), unit_of(name, units))
        entry = table.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += internal + fixed
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total + fixed
    summed = sum(entry[4] for entry in table.values())
    if abs(summed - figures["power_mw"]) > 0.001 * figures["power_mw"]:
        fail(f"the table sums to {summed:.3f} mW with {added:.1f} mW of fixed SRAM power, "
             f"the run's power_mw is {figures['power_mw']:.3f} mW")
    return table, figures


def group(table, index):
    grouped = {}
    for key, entry in table.items():
        row = grouped.setdefault(key[index], [0, 0.0, 0.0, 0.0, 0.0])
        for position, value in enumerate(entry):
            row[position] += value
    return grouped


def print_table(title, grouped, order, total, base):
    print(f"\n{title}")
    header = f"{'':30s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total mW':>9s} {'share':>6s}"
    if base is not None:
        header += f" {'base mW':>8s} {'change':>7s}"
    print(header)
    for name in order:
        row = grouped.get(name, [0, 0.0, 0.0, 0.0, 0.0])
        line = (f"{name:30s} {row[0]:7d} {row[1]:9.3f} {row[2]:9.3f} {row[3]:8.4f} {row[4]:9.3f} "
                f"{100.0 * row[4] / total:5.1f}%")
        if base is not None:
            before = base.get(name, [0, 0.0, 0.0, 0.0, 0.0])[4]
            line += f" {before:8.3f} {row[4] - before:+7.3f}"
        print(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="sign-off run folder (report.json and power/instances.tsv)")
    parser.add_argument("--config", default="signoff/toadflax_demod.toml", help="configuration with [power] macro_mw")
    parser.add_argument("--base", help="another run folder to compare with")
    args = parser.parse_args()

    shares = macro_shares(args.config)
    if not shares:
        fail(f"{args.config} gives no [power] macro_mw")
    table, figures = read_run(args.run, shares)
    base_table, base_figures = read_run(args.base, shares) if args.base else (None, None)

    total = figures["power_mw"]
    print(f"power_breakdown: {args.run}: power_mw {total:.3f}, over {figures.get('workload_ns', 0.0):.1f} ns"
          + (f"; base {args.base}: {base_figures['power_mw']:.3f} mW "
             f"({100.0 * (total / base_figures['power_mw'] - 1):+.2f}%)" if args.base else ""))
    by_kind = group(table, 0)
    by_unit = group(table, 1)
    base_kind = group(base_table, 0) if base_table else None
    base_unit = group(base_table, 1) if base_table else None
    print_table("By cell kind (SRAMs with their fixed share)", by_kind, KINDS, total, base_kind)
    units = sorted(set(by_unit) | set(base_unit or {}), key=lambda name: -by_unit.get(name, [0, 0, 0, 0, 0.0])[4])
    print_table("By top-level unit", by_unit, units, total, base_unit)
    print("\npower_breakdown: PASS, the rows add up to power_mw")


if __name__ == "__main__":
    main()
