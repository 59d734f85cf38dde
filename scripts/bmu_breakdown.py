#!/usr/bin/env python3
"""Cells of the branch-metric unit by function"""
import argparse
import collections
import re
import sys

SEQUENTIAL = re.compile(r"sky130_fd_sc_hd__(s?df\w+|s?edf\w+|dl\w+)$")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")


def liberty_outputs(paths):
    outputs = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                outputs.setdefault(cell, set())
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin and match.group(1) == "output":
                outputs[cell].add(pin)
    return outputs


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", " ", text)
    cells = []
    for match in re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text,
                             re.MULTILINE | re.DOTALL):
        master, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", body):
            if pin.group(2):
                pins[pin.group(1)] = pin.group(2).strip()
        cells.append((name.lstrip("\\"), master, pins))
    return cells


# Each combinational cell counts for the registers that its output reaches. Correlator cells fed
# by one sample register alone are the shared constant multiples, and a cell that reaches two or
# more groups is counted as shared. The groups must add up to the unit's count.
def register_group(name):
    if re.match(r"u_bmu\.corr_[iq]\[", name):
        return "correlator"
    if ".u_branch.selected_" in name:
        return "tail-select crossbar"
    if ".u_branch.phase_" in name:
        return "phase lookup"
    if ".u_branch.branch_metric" in name:
        return "projection"
    if re.match(r"u_bmu\.sample[01]_[iq]\[", name):
        return "sample"
    return "control"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--unit", default="u_bmu")
    parser.add_argument("--units-report", help="the synthesis report of cells by unit, for the total")
    args = parser.parse_args()

    outputs = liberty_outputs(args.liberty)
    cells = read_netlist(args.netlist)
    prefix = args.unit + "."
    driver = {}
    readers = collections.defaultdict(list)
    for index, (name, master, pins) in enumerate(cells):
        if master not in outputs:
            continue
        for pin, net in pins.items():
            if pin in outputs[master]:
                driver[net] = index
            else:
                readers[net].append(index)

    unit_cells = [i for i, (name, _, _) in enumerate(cells) if name.startswith(prefix)]
    # Registers of the unit by the name of their output net (the register's RTL name)
    register_of = {}
    for i in unit_cells:
        name, master, pins = cells[i]
        if SEQUENTIAL.match(master) and not CLOCK_GATE.match(master):
            register_of[i] = name

    # Trace forward from each combinational cell to the registers it reaches
    reach = {}

    def reached(i):
        if i in reach:
            return reach[i]
        reach[i] = set()
        found = set()
        stack = [i]
        seen = {i}
        while stack:
            j = stack.pop()
            jname, jmaster, jpins = cells[j]
            for pin, net in jpins.items():
                if pin not in outputs.get(jmaster, ()):
                    continue
                for k in readers.get(net, ()):
                    if k in seen:
                        continue
                    seen.add(k)
                    kname, kmaster, _ = cells[k]
                    if SEQUENTIAL.match(kmaster) or CLOCK_GATE.match(kmaster):
                        found.add(register_group(kname) if kname.startswith(prefix) else "other unit")
                    else:
                        stack.append(k)
        reach[i] = found
        return found

    # Sources of each combinational cell, to find the shared multiples of one sample input
    def sources(i, limit=4000):
        found = set()
        stack = [i]
        seen = {i}
        while stack and len(seen) < limit:
            j = stack.pop()
            jname, jmaster, jpins = cells[j]
            for pin, net in jpins.items():
                if pin in outputs.get(jmaster, ()):
                    continue
                k = driver.get(net)
                if k is None or k in seen:
                    continue
                seen.add(k)
                kname, kmaster, _ = cells[k]
                if SEQUENTIAL.match(kmaster):
                    match = re.match(r"(u_bmu\.sample[01]_[iq])\[", kname)
                    found.add(match.group(1) if match else kname.split("[")[0])
                else:
                    stack.append(k)
        return found

    counts = collections.Counter()
    areas = collections.Counter()
    area_of = cell_areas(args.liberty)
    for i in unit_cells:
        name, master, pins = cells[i]
        if CLOCK_GATE.match(master):
            group = "clock gates"
        elif i in register_of:
            group = "registers: " + register_group(name)
        else:
            groups = reached(i)
            if not groups:
                group = "unread"
            elif len(groups) > 1:
                group = "shared: " + ", ".join(sorted(groups))
            else:
                group = next(iter(groups))
                if group == "correlator":
                    group = "correlator multiples" if len(sources(i)) == 1 else "correlator sums"
        counts[group] += 1
        areas[group] += area_of.get(master, 0.0)

    total = sum(counts.values())
    print(f"{'function':48s} {'cells':>7s} {'area um2':>11s}")
    for group, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{group:48s} {count:7d} {areas[group]:11.1f}")
    print(f"{'total':48s} {total:7d} {sum(areas.values()):11.1f}")

    if args.units_report:
        text = open(args.units_report).read()
        match = re.search(r"=== bmu ===.*?(\d+)\s+[\d.]+\s+cells", text, re.DOTALL)
        if not match:
            sys.exit("bmu_breakdown: no cell count for bmu in the units report")
        expected = int(match.group(1))
        if expected != total:
            sys.exit(f"bmu_breakdown: {total} cells found, the units report gives {expected}")
        print(f"matches the units report ({expected} cells)")


def cell_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


if __name__ == "__main__":
    main()
