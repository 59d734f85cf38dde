#!/usr/bin/env python3
# Spare-cell inventory of a placed or routed DEF, and the check that every planned spare is
# present where it was planned, with its inputs tied and its outputs unused, or wired as a
# metal-only change reports
import argparse
import os
import re
import sys
from pathlib import Path

REGISTER = re.compile(r"__s?e?df\w+_\d+$")
PHYSICAL = re.compile(r"__(tap\w*|fill_\d+|decap_\d+|diode_\d+)$")


def read_lef(paths):
    """Size and pin directions of each cell"""
    cells = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.MULTILINE)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.MULTILINE | re.DOTALL):
                use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.MULTILINE)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.MULTILINE)
                pins[pin.group(1)] = direction.group(1) if direction else "UNKNOWN"
            if size:
                cells[match.group(1)] = (float(size.group(1)), float(size.group(2)), pins)
    return cells


def read_def(path, prefix):
    """Components, and the connections of every net that touches an instance named as a spare"""
    text = Path(path).read_text(errors="replace")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    if not units:
        raise ValueError(f"no UNITS line in {path}")
    dbu = float(units.group(1))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise ValueError(f"no COMPONENTS section in {path}")
    components = {}
    for statement in section.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise ValueError(f"unread component in {path}: {statement[:80]}")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        status, x, y, orient = (place.group(1), int(place.group(2)) / dbu, int(place.group(3)) / dbu, place.group(4)) \
            if place else ("UNPLACED", None, None, None)
        components[match.group(1)] = (match.group(2), status, x, y, orient)
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise ValueError(f"no NETS section in {path}")
    nets = {}
    for statement in section.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            raise ValueError(f"unread net in {path}: {statement[:80]}")
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[match.end():])
        if any(inst.startswith(prefix) for inst, pin in pins):
            nets[match.group(1)] = pins
    return components, nets


def read_plan(path):
    plan = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 7:
            raise ValueError(f"unread plan line: {line}")
        name, master, x, y, cluster, point_x, point_y = fields
        plan[name] = (master, float(x), float(y), cluster)
    return plan


def read_used(path):
    """Spares that a metal-only change uses, with the connections that it reports for each pin"""
    used = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            raise ValueError(f"{path} line {number} has {len(fields)} tab-separated fields, not 6")
        name, master, cluster, role, distance, connections = (field.strip() for field in fields)
        try:
            distance = float(distance)
        except ValueError:
            raise ValueError(f"{path} line {number}: distance {distance!r} is not a number") from None
        pins = {}
        for item in connections.split():
            pin, equals, net = item.partition("=")
            if not equals or not pin or not net or pin in pins:
                raise ValueError(f"{path} line {number}: unread connection {item!r}")
            pins[pin] = net
        if name in used:
            raise ValueError(f"{path} names {name} twice")
        used[name] = {"master": master, "cluster": cluster, "role": role, "distance": distance, "pins": pins}
    return used


def plain(name):
    return name.replace("\\", "") if name else name


def main():
    parser = argparse.ArgumentParser(description="Spare-cell inventory and check of a DEF against the spare plan")
    parser.add_argument("design", help="placed or routed DEF")
    parser.add_argument("--plan", required=True, help="spare plan written by the spare stage")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF (default: the kit's)")
    parser.add_argument("--prefix", default="spare_", help="name prefix of the spares")
    parser.add_argument("--out", help="inventory to write (CSV)")
    parser.add_argument("--reach", type=float, default=250.0, help="largest distance allowed from a register to a cluster, um")
    parser.add_argument("--used", help="spare report of a metal-only change: the spares that it names must be wired as it says")
    args = parser.parse_args()

    lefs = args.lef or [Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef"]
    for path in [args.design, args.plan, *lefs, *([args.used] if args.used else [])]:
        if not Path(path).is_file():
            print(f"spare_inventory: FAIL, {path} is missing")
            return 1
    try:
        cells = read_lef(lefs)
        plan = read_plan(args.plan)
        used = read_used(args.used) if args.used else {}
        components, nets = read_def(args.design, args.prefix)
    except ValueError as error:
        print(f"spare_inventory: FAIL, {error}")
        return 1
    if not plan:
        print(f"spare_inventory: FAIL, the plan {args.plan} lists no spares")
        return 1
    if args.used and not used:
        print(f"spare_inventory: FAIL, {args.used} names no used spare")
        return 1

    # Pins of each spare, by net
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    def direction(inst, pin):
        if inst == "PIN":
            return "PORT"
        master = components.get(inst, ("",))[0]
        return cells.get(master, (0, 0, {}))[2].get(pin, "UNKNOWN")

    def tie_problem(name, pin, cluster):
        """Why an input is not tied by its cluster's tie cell, or nothing"""
        net = pin_net.get((name, pin))
        others = [(inst, other) for inst, other in nets.get(net, []) if (inst, other) != (name, pin)]
        drivers = [(inst, other) for inst, other in others if direction(inst, other) in ("OUTPUT", "PORT")]
        if net is None:
            return f"{name}/{pin} is open"
        if len(drivers) != 1 or not components.get(drivers[0][0], ("",))[0].endswith("conb_1") \
                or plan.get(drivers[0][0], ("",) * 4)[3] != cluster:
            return f"{name}/{pin} is not tied by its cluster's tie cell (net {net})"
        users = [(inst, other) for inst, other in others if not inst.startswith(args.prefix)]
        if users:
            return f"{name}/{pin} shares its tie net {net} with {users[0][0]}/{users[0][1]}"
        return None

    def unused_problems(name, master, cluster):
        """Why a spare is not tied by its cluster's tie cell with its outputs open"""
        found = []
        for pin, kind in cells[master][2].items():
            if kind == "OUTPUT":
                # An output is unused when it drives nothing, or, on a tie cell, only its own cluster's spares
                net = pin_net.get((name, pin))
                loads = [(inst, other) for inst, other in nets.get(net, []) if (inst, other) != (name, pin) and not
                         (master.endswith("conb_1") and inst.startswith(args.prefix) and plan.get(inst, ("",) * 4)[3] == cluster)]
                if loads:
                    found.append(f"{name}/{pin} is used: it drives {loads[0][0]}/{loads[0][1]}")
            elif kind == "INPUT":
                problem = tie_problem(name, pin, cluster)
                if problem:
                    found.append(problem)
        return found

    def wiring_problems(name, master, cluster):
        """Where a used spare is not wired exactly as the report says"""
        entry = used[name]
        found = []
        if entry["master"] != master:
            found.append(f"{name} is a {master}, the report says {entry['master']}")
        if cluster not in (entry["cluster"], args.prefix + entry["cluster"]):
            found.append(f"{name} is in cluster {cluster}, the report says {entry['cluster']}")
        pins = cells[master][2]
        for pin in sorted(set(entry["pins"]) - set(pins)):
            found.append(f"{name} has no signal pin {pin}, which the report connects")
        # An input that the report leaves out stays on its cluster's tie net, and such an output stays open
        for pin, kind in pins.items():
            net, said = plain(pin_net.get((name, pin))), plain(entry["pins"].get(pin))
            if net == said:
                continue
            if said is None:
                problem = tie_problem(name, pin, cluster) if kind == "INPUT" else net and f"{name}/{pin} drives net {net}"
                if problem:
                    found.append(f"{problem}, and the report leaves the pin out")
            elif net is None:
                found.append(f"{name}/{pin} is open, the report says {said}")
            else:
                found.append(f"{name}/{pin} is on net {net}, the report says {said}")
        if not master.endswith("conb_1") and not unused_problems(name, master, cluster):
            found.insert(0, f"{name} is named as used in {args.used}, but is still tied and unused")
        return found

    problems = []
    spares = {name: value for name, value in components.items() if name.startswith(args.prefix)}
    for name in sorted(set(spares) - set(plan)):
        problems.append(f"{name} is named as a spare but is not in the plan")
    for name in sorted(set(used) - set(plan)):
        problems.append(f"{name} is named as used in {args.used}, but is not a planned spare")
    for name, (master, x, y, cluster) in sorted(plan.items()):
        if name not in components:
            problems.append(f"{name} ({master}) is missing")
            continue
        placed_master, status, placed_x, placed_y, orient = components[name]
        if placed_master != master:
            problems.append(f"{name} is a {placed_master}, planned as {master}")
            continue
        if master not in cells:
            problems.append(f"{name}: {master} is not in the LEF")
            continue
        if status != "FIXED" or placed_x is None or abs(placed_x - x) > 1e-3 or abs(placed_y - y) > 1e-3:
            problems.append(f"{name} stands {status} at {placed_x} {placed_y}, planned fixed at {x} {y}")
        if name in used:
            problems += wiring_problems(name, master, cluster)
            continue
        found = unused_problems(name, master, cluster)
        if found and args.used:
            problems.append(f"{name} is wired into the design but not named in {args.used}: {found[0]}")
        else:
            problems += found

    # Clusters and the distance from every register to the nearest
    centres = {}
    for name, (master, x, y, cluster) in plan.items():
        width, height = cells.get(master, (0, 0, {}))[:2]
        centres.setdefault(cluster, []).append((x + width / 2, y + height / 2))
    clusters = {cluster: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                for cluster, points in centres.items()}
    worst, worst_name = 0.0, ""
    registers = 0
    for name, (master, status, x, y, orient) in components.items():
        if name.startswith(args.prefix) or not REGISTER.search(master) or x is None:
            continue
        registers += 1
        width, height = cells.get(master, (0, 0, {}))[:2]
        cx, cy = x + width / 2, y + height / 2
        nearest = min(abs(cx - px) + abs(cy - py) for px, py in clusters.values())
        if nearest > worst:
            worst, worst_name = nearest, name
    if not registers:
        problems.append("no registers found")
    if worst > args.reach:
        problems.append(f"register {worst_name} lies {worst:.1f} um from the nearest cluster, over the reach of {args.reach:.0f} um")

    # Count by cell and area, against the standard cells of the design
    counts = {}
    spare_area = 0.0
    for name in plan:
        if name in components:
            master = components[name][0]
            counts[master] = counts.get(master, 0) + 1
            width, height = cells.get(master, (0, 0, {}))[:2]
            spare_area += width * height
    cell_area = 0.0
    for name, (master, *_rest) in components.items():
        if master in cells and not PHYSICAL.search(master):
            width, height = cells[master][:2]
            cell_area += width * height
    print(f"spare_inventory: {sum(counts.values())} spares in {len(clusters)} clusters, "
          f"{spare_area:.0f} um2, {100 * spare_area / max(cell_area, 1):.2f}% of {cell_area:.0f} um2 of standard cells")
    for master in sorted(counts):
        print(f"spare_inventory:   {counts[master]:5d} {master}")
    print(f"spare_inventory: largest distance from a register to a cluster {worst:.1f} um ({worst_name}), "
          f"{registers} registers, reach {args.reach:.0f} um")

    # Used spares by cell and by cluster
    if args.used:
        by_cell, by_cluster = {}, {}
        for name in used:
            master, cluster = plan.get(name, (used[name]["master"], 0, 0, used[name]["cluster"]))[0::3]
            by_cell[master] = by_cell.get(master, 0) + 1
            by_cluster.setdefault(cluster, []).append(master.split("__")[-1])
        print(f"spare_inventory: {len(used)} used spares in {len(by_cluster)} clusters, {len(plan) - len(used)} left free")
        for master in sorted(by_cell):
            print(f"spare_inventory:   {by_cell[master]:5d} {master}")
        for cluster in sorted(by_cluster):
            print(f"spare_inventory:   {len(by_cluster[cluster]):5d} in {cluster} ({', '.join(sorted(by_cluster[cluster]))})")

    if args.out:
        with open(args.out, "w") as out:
            out.write(f"# Spare-cell inventory of {Path(args.design).name}, generated by scripts/spare_inventory.py; do not edit\n")
            if args.used:
                out.write(f"# spares left free by the metal-only change; the {len(used)} that it uses are left out\n")
            out.write("# location is the lower-left corner in um; every input is tied by the cluster's tie cell and every output is open\n")
            out.write("instance,cell,x_um,y_um,orientation,cluster\n")
            for name in sorted(plan, key=lambda n: (plan[n][3], n)):
                if name in components and name not in used:
                    master, status, x, y, orient = components[name]
                    out.write(f"{name},{master},{x:.3f},{y:.3f},{orient},{plan[name][3]}\n")
        print(f"spare_inventory: wrote {args.out}")

    for problem in problems[:20]:
        print(f"spare_inventory: FAIL, {problem}")
    if problems:
        print(f"spare_inventory: FAIL, {len(problems)} problems")
        return 1
    if args.used:
        print(f"spare_inventory: PASS, all {len(plan)} planned spares are present and fixed where planned, "
              f"{len(used)} wired as reported and the other {len(plan) - len(used)} tied and unused")
        return 0
    print(f"spare_inventory: PASS, all {len(plan)} planned spares are present, fixed where planned, tied and unused")
    return 0


if __name__ == "__main__":
    sys.exit(main())
