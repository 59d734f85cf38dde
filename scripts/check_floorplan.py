#!/usr/bin/env python3
# Floorplan and scan check of a placed design
import argparse
import collections
import fnmatch
import os
import re
import sys
from pathlib import Path

ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}
LAYER_ORDER = ["li1", "met1", "met2", "met3", "met4", "met5"]


def tcl_settings(path):
    """Top-level 'set name value' commands, with braced values kept as text."""
    text = Path(path).read_text()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+", text, re.MULTILINE):
        start = match.end()
        if text[start] != "{":
            settings[match.group(1)] = text[start:].split(None, 1)[0]
            continue
        depth = 0
        for end in range(start, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        settings[match.group(1)] = text[start + 1:end].strip()
    return settings


def tcl_words(text):
    return re.findall(r"\{[^{}]*\}|\S+", text)


def read_lefs(paths):
    """Size and pin directions of every macro."""
    sizes, outputs, inputs = {}, collections.defaultdict(set), collections.defaultdict(set)
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.MULTILINE | re.DOTALL):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.DOTALL):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                if direction and direction.group(1) == "OUTPUT":
                    outputs[name].add(pin.group(1))
                elif direction and direction.group(1) == "INPUT":
                    inputs[name].add(pin.group(1))
    return sizes, outputs, inputs


class Def:
    def __init__(self, path):
        text = Path(path).read_text(errors="replace")
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = [int(value) / self.dbu for value in die.groups()]
        self.rows = [(int(x) / self.dbu, int(y) / self.dbu, int(count), int(step) / self.dbu)
                     for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)",
                                                          text, re.MULTILINE)]
        self.components = {}
        section = self.section(text, "COMPONENTS")
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section, re.MULTILINE | re.DOTALL):
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", match.group(3))
            location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4)) if place else None
            self.components[match.group(1)] = (match.group(2), location)
        self.pins = {}
        section = self.section(text, "PINS")
        for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", section, re.MULTILINE | re.DOTALL):
            body = match.group(3)
            layer = re.search(r"LAYER\s+(\S+)", body)
            place = re.search(r"(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
            self.pins[match.group(1)] = (layer.group(1) if layer else None,
                                         (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu) if place else None,
                                         "SPECIAL" in body)
        self.nets = {}
        self.wire_layers = collections.Counter()
        section = self.section(text, "NETS")
        for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section, re.MULTILINE | re.DOTALL):
            body = match.group(2)
            self.nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", body):
                self.wire_layers[layer] += 1

    @staticmethod
    def section(text, name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.MULTILINE | re.DOTALL)
        return found.group(1) if found else ""


class Checker:
    def __init__(self, open_items):
        self.failures = 0
        self.open = 0
        self.open_items = open_items

    def item(self, passed, message, key=None):
        # A miss listed as open stays a miss, and a listed row whose item passes must go
        if key in self.open_items:
            if passed:
                print(f"check_floorplan: FAIL: {message}, but {key} is still listed as open")
                self.failures += 1
            else:
                print(f"check_floorplan: open: {message}, listed as {key}")
                self.open += 1
            return
        print(f"check_floorplan: {'pass' if passed else 'FAIL'}: {message}")
        if not passed:
            self.failures += 1


def pending_items(path):
    if not Path(path).is_file():
        return set()
    return {line.split()[0] for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")}


def box_of(design, sizes, name):
    master, location = design.components[name]
    width, height = sizes[master]
    if location[2] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (location[0], location[1], location[0] + width, location[1] + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def std_cell_area(design, sizes):
    area = 0.0
    for master, _ in design.components.values():
        if master.startswith("sky130_fd_sc_hd__"):
            area += sizes[master][0] * sizes[master][1]
    return area


def main():
    parser = argparse.ArgumentParser(description="Hold a placed design to the floorplan and scan targets")
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("--entering", required=True, help="DEF of the design as it enters placement")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--sdc", default="constraints/toadflax_func.sdc")
    parser.add_argument("--lef", nargs="*", help="cell and macro LEFs")
    parser.add_argument("--pending", default="signoff/pending", help="the project's list of open items")
    args = parser.parse_args()

    lefs = args.lef or [
        Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef",
        *sorted(Path("build/cells/sram").glob("*.lef")),
    ]
    for path in [args.placed, args.entering, args.settings, args.sdc, *lefs]:
        if not Path(path).is_file():
            print(f"check_floorplan: FAIL: {path} is missing")
            return 1
    settings = tcl_settings(args.settings)
    sizes, outputs, inputs = read_lefs(lefs)
    print(f"check_floorplan: reading {args.placed}")
    design = Def(args.placed)
    check = Checker(pending_items(args.pending))

    # Core: the rows' lower left corner, mirrored at the die's upper right
    core_x = min(row[0] for row in design.rows)
    core_y = min(row[1] for row in design.rows)
    core = (core_x, core_y, design.die[2] - core_x, design.die[3] - core_y)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    aspect, target_aspect = core_width / core_height, float(settings["aspect_ratio"])
    check.item(abs(aspect - target_aspect) <= 0.02, f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.4f} (target {target_aspect} +- 0.02)")

    # Macros, their rows, columns and orientations
    halo, strip = float(settings["macro_halo"]), float(settings["edge_strip"])
    columns = [tcl_words(column.strip("{}")) for column in re.findall(r"\{[^{}]*\{[^{}]*\}[^{}]*\}", settings["macro_columns"])]
    macros = {name for name, (master, _) in design.components.items() if master in sizes and not master.startswith("sky130_fd_sc_hd__")}
    check.item(len(macros) == 6, f"{len(macros)} macros placed")
    boxes = {}
    previous_right = core[0]
    for label, names, orientation in ((words[0], tcl_words(words[1].strip("{}")), words[2]) for words in columns):
        tops = []
        for name in names:
            if name not in design.components or design.components[name][1] is None:
                check.item(False, f"macro {name} of column {label} is not placed")
                continue
            box = boxes[name] = box_of(design, sizes, name)
            placed = design.components[name][1][2]
            check.item(placed == ORIENTATIONS[orientation], f"{name} in column {label} is {placed}, intended {ORIENTATIONS[orientation]}")
            check.item(box[0] >= previous_right, f"{name} lies east of the column before it")
            tops.append(box[3])
        check.item(tops == sorted(tops, reverse=True), f"column {label} stacks its macros from the north edge down")
        previous_right = max(boxes[name][2] for name in names if name in boxes)

    # Strips between the macros and the core edge
    if boxes:
        upper_top = max(box[3] for box in boxes.values())
        west_column = [boxes[name] for name in tcl_words(columns[0][1].strip("{}")) if name in boxes]
        east_column = [boxes[name] for name in tcl_words(columns[-1][1].strip("{}")) if name in boxes]
        strips = {
            "north": (core[0], upper_top, core[2], core[3]),
            "west": (core[0], min(box[1] for box in west_column), min(box[0] for box in west_column), core[3]),
            "east": (max(box[2] for box in east_column), min(box[1] for box in east_column), core[2], core[3]),
        }
        for side, area in strips.items():
            depth = area[3] - area[1] if side == "north" else area[2] - area[0]
            check.item(depth >= strip - 1e-6, f"{side} strip is {depth:.2f} um deep (at least {strip})")
        keepouts = {f"halo of {name}": (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for name, box in boxes.items()}
        keepouts.update({f"{side} strip": area for side, area in strips.items()})
        intruders = collections.defaultdict(list)
        for name, (master, location) in design.components.items():
            if name in boxes or location is None or master not in sizes:
                continue
            box = box_of(design, sizes, name)
            for label, area in keepouts.items():
                if overlaps(box, area):
                    intruders[label].append(name)
        for label in keepouts:
            check.item(not intruders[label], f"{label} free of cells" + (f" ({len(intruders[label])}, e.g. {intruders[label][0]})" if intruders[label] else ""))

    # Utilization as the design enters placement
    entering = Def(args.entering)
    free = core_width * core_height
    for name in boxes:
        box = boxes[name]
        free -= (box[2] - box[0] + 2 * halo) * (box[3] - box[1] + 2 * halo)
    utilization, target = std_cell_area(entering, sizes) / free, float(settings["target_utilization"])
    check.item(abs(utilization - target) <= 0.01, f"utilization entering placement {100 * utilization:.2f}% (target {100 * target:.0f} +- 1)",
               key="start_utilization")
    print(f"check_floorplan: note: placed utilization {100 * std_cell_area(design, sizes) / free:.2f}%, repair included")

    # Pin sides
    sides = dict(zip(*[iter(tcl_words(settings["pin_sides"]))] * 2))
    for name, (layer, location, special) in design.pins.items():
        if special:
            continue
        wanted = [side for side, patterns in sides.items() if any(fnmatch.fnmatchcase(name, pattern) for pattern in tcl_words(patterns.strip("{}")))]
        if location is None:
            check.item(False, f"pin {name} is not placed")
            continue
        x, y = location
        edge = "left" if x <= core[0] else "right" if x >= core[2] else "bottom" if y <= core[1] else "top"
        if not wanted or edge != wanted[0]:
            check.item(False, f"pin {name} is on the {edge} edge, wanted {wanted[0] if wanted else 'none named'}")
    counts = collections.Counter()
    for name, (layer, location, special) in design.pins.items():
        if not special and location:
            counts["left" if location[0] <= core[0] else "right" if location[0] >= core[2] else "bottom" if location[1] <= core[1] else "top"] += 1
    check.item(all(counts[side] for side in sides) and not counts["top"], f"pin sides {dict(counts)}")

    # Routing layers
    top_layer = settings["signal_layers"].split("-")[-1]
    check.item(LAYER_ORDER.index(top_layer) <= LAYER_ORDER.index("met4"), f"signal layers end at {top_layer}")
    high = [name for name, (layer, _, special) in design.pins.items() if not special and layer and LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer)]
    check.item(not high, f"signal pins at or below {top_layer}" + (f" ({', '.join(high[:3])} above)" if high else ""))
    high_wires = [layer for layer in design.wire_layers if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer)]
    check.item(not high_wires, f"signal wires at or below {top_layer}")

    # Scan chains
    sdc = Path(args.sdc).read_text()
    clock_of_port = {port: clock for clock, port in re.findall(r"create_clock\s+-name\s+(\S+).*?\[get_ports\s+(\S+?)\]", sdc)}
    chains = {}
    for clock, numbers in zip(*[iter(tcl_words(settings["scan_chains"]))] * 2):
        for number in tcl_words(numbers.strip("{}")):
            chains[int(number)] = clock
    check_chains(check, design, outputs, inputs, chains, clock_of_port, settings["synchronizer_first_stage"].strip("{}"),
                 settings["spare_prefix"] + "_")

    verdict = f"FAIL ({check.failures} items)" if check.failures else f"OPEN ({check.open} listed items)" if check.open else "PASS"
    print(f"check_floorplan: {verdict}")
    return 0 if not check.failures else 1


def check_chains(check, design, outputs, inputs, chains, clock_of_port, first_stage, spare_prefix):
    """Trace each chain from scan_in to scan_out through buffers, and each flop's clock back to its port."""
    by_pin = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            by_pin[(instance, pin)] = net
    masters = {name: master for name, (master, _) in design.components.items()}

    def driver(net):
        for instance, pin in design.nets.get(net, []):
            if instance == "PIN":
                return ("PIN", pin)
            if pin in outputs.get(masters.get(instance), ()):
                return (instance, pin)
        return None

    def clock_port(instance):
        net = by_pin.get((instance, "CLK"))
        for _ in range(32):
            source = driver(net) if net else None
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            cell_inputs = inputs.get(masters[source[0]], set())
            follow = "CLK" if "CLK" in cell_inputs else "A" if len(cell_inputs) == 1 else None
            if follow is None:
                return None
            net = by_pin.get((source[0], follow))
        return None

    def reaches_port(net, port, seen):
        for instance, pin in design.nets.get(net, []):
            if instance == "PIN" and pin == port:
                return True
            if instance != "PIN" and (instance, pin) not in seen and len(inputs.get(masters.get(instance), ())) == 1 \
                    and pin in inputs[masters[instance]]:
                seen.add((instance, pin))
                if any(reaches_port(by_pin[(instance, output)], port, seen) for output in outputs[masters[instance]] if (instance, output) in by_pin):
                    return True
        return False

    def next_flops(net, seen):
        found = []
        for instance, pin in design.nets.get(net, []):
            if instance == "PIN" or (instance, pin) in seen:
                continue
            seen.add((instance, pin))
            if pin == "SCD":
                found.append(instance)
            elif len(inputs.get(masters.get(instance), ())) == 1 and pin in inputs[masters[instance]]:
                for output in outputs[masters[instance]]:
                    if (instance, output) in by_pin:
                        found += next_flops(by_pin[(instance, output)], seen)
        return found

    # Spare flops stand outside the chains, with their scan inputs tied like the rest of their pins
    all_scan_flops = {name for name, master in masters.items() if "SCD" in inputs.get(master, ())}
    spares = {name for name in all_scan_flops if name.startswith(spare_prefix)}
    scan_flops = all_scan_flops - spares
    stitched, chained = 0, set()
    for number, clock in sorted(chains.items()):
        start = by_pin.get(("PIN", f"scan_in[{number}]"))
        flops, current = [], start
        while current:
            following = next_flops(current, set())
            following = [flop for flop in following if flop not in chained]
            if not following:
                break
            flop = following[0]
            chained.add(flop)
            flops.append(flop)
            current = by_pin.get((flop, "Q"))
        if not flops:
            check.item(False, f"chain {number} is not stitched")
            continue
        stitched += 1
        ends_at_port = reaches_port(by_pin.get((flops[-1], "Q")), f"scan_out[{number}]", set())
        domains = collections.Counter(clock_of_port.get(clock_port(flop)) for flop in flops)
        check.item(ends_at_port, f"chain {number} reaches scan_out[{number}] after {len(flops)} flops")
        check.item(set(domains) == {clock}, f"chain {number} stays in {clock} ({dict(domains)})")
        check.item(not fnmatch.fnmatchcase(flops[-1], first_stage), f"chain {number} ends on {flops[-1]}, no synchronizer first stage")
    left = scan_flops - chained
    check.item(not spares & chained, f"{len(spares)} spare scan flops, {len(spares & chained)} of them on a chain")
    check.item(stitched == len(chains) and not left, f"{stitched} of {len(chains)} chains stitched, {len(left)} scan flops outside them")


if __name__ == "__main__":
    sys.exit(main())
