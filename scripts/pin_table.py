#!/usr/bin/env python3
# Pin table of a placed block
import argparse
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"pin_table: FAIL, {message}")


def read_pins(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.MULTILINE)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    if not units or not die or not section:
        fail(f"{path} has no units, die area or pin section")
    scale = float(units.group(1))
    width, height = int(die.group(3)) / scale, int(die.group(4)) / scale
    pins = []
    for entry in section.group(1).split("\n    - ")[0:]:
        entry = entry.strip().lstrip("- ")
        if not entry:
            continue
        name = entry.split()[0]
        if "+ SPECIAL" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        if not layer or not place or not direction:
            fail(f"pin {name} has no layer, place or direction")
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        edges = {"west": x, "east": width - x, "south": y, "north": height - y}
        side = min(edges, key=edges.get)
        position = y if side in ("west", "east") else x
        pins.append((name, direction.group(1).lower(), side, layer.group(1), position))
    if not pins:
        fail(f"{path} has no signal pin")
    return pins, width, height


def main():
    parser = argparse.ArgumentParser(description="Signal pins of a DEF by port, side, layer and position")
    parser.add_argument("def_file")
    args = parser.parse_args()

    pins, width, height = read_pins(args.def_file)
    groups = {}
    for name, direction, side, layer, position in pins:
        base = re.sub(r"\[\d+\]$", "", name)
        entry = groups.setdefault(base, {"bits": 0, "direction": direction, "sides": set(), "layers": set(), "positions": []})
        entry["bits"] += 1
        entry["sides"].add(side)
        entry["layers"].add(layer)
        entry["positions"].append(position)

    rows = [("Port", "Bits", "Direction", "Side", "Layer", "Position (um)")]
    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    for base, entry in sorted(groups.items(), key=lambda item: (order[min(item[1]["sides"], key=order.get)], min(item[1]["positions"]))):
        low, high = min(entry["positions"]), max(entry["positions"])
        span = f"{low:.2f}" if entry["bits"] == 1 else f"{low:.2f} to {high:.2f}"
        rows.append((f"``{base}``", str(entry["bits"]), entry["direction"], "/".join(sorted(entry["sides"])),
                     "/".join(sorted(entry["layers"])), span))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(f"pin_table: {len(pins)} signal pins on a die of {width:.2f} x {height:.2f} um", file=sys.stderr)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip())
    print(rule)
    for row in rows[1:]:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
