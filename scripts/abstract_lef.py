#!/usr/bin/env python3
# Abstract LEF for hand-off
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

TOP_LAYER = "met5"
SUPPLIES = {"VPWR": "POWER", "VGND": "GROUND"}


def def_geometry(path):
    """Pin shapes of each port, and the supply shapes on the top layer, in DEF units."""
    text = path.read_text(errors="replace")
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE).group(1))

    # Pins, placed from their own origin
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL).group(1)
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        if orient != "N":
            sys.exit(f"abstract_lef: pin {name} is placed {orient}, only N is handled")
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\w+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            shapes.append((layer, db.Box(x + int(x1), y + int(y1), x + int(x2), y + int(y2))))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}

    # Top-layer stripes and via landings of the supply nets
    vias = {}
    for name, body in re.findall(r"^    - (\S+)(.*?);\s*$", re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text,
                                                                         re.MULTILINE | re.DOTALL).group(1), re.MULTILINE):
        layers = re.search(r"\+ LAYERS (\w+) \w+ (\w+)", body)
        if not layers or layers.group(2) != TOP_LAYER:
            continue
        cut = [int(value) for value in re.search(r"\+ CUTSIZE (\d+) (\d+)", body).groups()]
        spacing = [int(value) for value in re.search(r"\+ CUTSPACING (\d+) (\d+)", body).groups()]
        enclosure = [int(value) for value in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", body).groups()]
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", body)
        rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        half_x = (columns * cut[0] + (columns - 1) * spacing[0]) // 2 + enclosure[2]
        half_y = (rows * cut[1] + (rows - 1) * spacing[1]) // 2 + enclosure[3]
        vias[name] = (half_x, half_y)
    supply = db.Region()
    wiring = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.MULTILINE | re.DOTALL).group(1)
    for layer, width, x1, y1, x2, y2 in re.findall(
            r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", wiring):
        if layer != TOP_LAYER:
            continue
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        # Special wires end at their points, without the half-width extension of signal wires
        half = int(width) // 2
        low_x, high_x = sorted((int(x1), int(x2)))
        low_y, high_y = sorted((int(y1), int(y2)))
        if low_y == high_y:
            supply.insert(db.Box(low_x, low_y - half, high_x, high_y + half))
        else:
            supply.insert(db.Box(low_x - half, low_y, high_x + half, high_y))
    for x, y, via in re.findall(r"\( (-?\d+) (-?\d+) \) (\w+)\s*$", wiring, re.MULTILINE):
        if via in vias:
            half_x, half_y = vias[via]
            supply.insert(db.Box(int(x) - half_x, int(y) - half_y, int(x) + half_x, int(y) + half_y))
    return units, pins, supply.merged()


def lef_pin_rects(text):
    rects = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.MULTILINE | re.DOTALL):
        layer, shapes = None, []
        for line in match.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        rects[match.group(1)] = sorted(shapes)
    return rects


def micron(value, units):
    return f"{value / units:g}"


def main():
    parser = argparse.ArgumentParser(description="Open the top layer of the layout tool's abstract between the supply straps")
    parser.add_argument("abstract", help="abstract LEF of the routed block")
    parser.add_argument("def_file", metavar="def", help="final DEF of the block")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = Path(args.abstract).read_text()
    units, pins, supply = def_geometry(Path(args.def_file))
    print(f"abstract_lef: {len(pins)} pins and {supply.count()} {TOP_LAYER} supply shapes in {args.def_file}")

    # Every DEF pin must stand in the abstract with the same shapes
    written = lef_pin_rects(text)
    for name, pin in pins.items():
        expected = sorted((layer, tuple(value / units for value in (box.left, box.bottom, box.right, box.top)))
                          for layer, box in pin["shapes"])
        if name not in written:
            if name not in SUPPLIES:
                sys.exit(f"abstract_lef: FAIL, pin {name} is missing from the abstract")
            port = "".join(f"      LAYER {layer} ;\n        RECT  {micron(box.left, units)} {micron(box.bottom, units)} "
                           f"{micron(box.right, units)} {micron(box.top, units)} ;\n" for layer, box in pin["shapes"])
            block = (f"  PIN {name}\n    DIRECTION INOUT ;\n    USE {SUPPLIES[name]} ;\n    PORT\n{port}    END\n"
                     f"  END {name}\n")
            text = re.sub(r"^  OBS\s*$", block + "  OBS", text, count=1, flags=re.MULTILINE)
            print(f"abstract_lef: {name} added from the DEF")
        elif [(layer, tuple(round(value, 3) for value in rect)) for layer, rect in written[name]] != \
                [(layer, tuple(round(value, 3) for value in rect)) for layer, rect in expected]:
            sys.exit(f"abstract_lef: FAIL, pin {name} differs between the abstract and the DEF")

    # Block the top layer only where supply metal stands outside the pins
    pin_region = db.Region([box for name in SUPPLIES for layer, box in pins[name]["shapes"] if layer == TOP_LAYER])
    blocked = [piece.bbox() for piece in (supply - pin_region).decompose_trapezoids_to_region().each()]
    lines = "".join(f"     RECT  {micron(box.left, units)} {micron(box.bottom, units)} {micron(box.right, units)} "
                    f"{micron(box.top, units)} ;\n" for box in blocked)
    replacement = f"    LAYER {TOP_LAYER} ;\n{lines}" if lines else ""
    text, count = re.subn(rf"^    LAYER {TOP_LAYER} ;\n(?:\s+RECT[^\n]*\n)+", replacement, text, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"abstract_lef: FAIL, found {count} {TOP_LAYER} obstructions where one was expected")
    Path(args.output).write_text(text)
    print(f"abstract_lef: {TOP_LAYER} obstruction replaced by {len(blocked)} shapes outside the supply pins, "
          f"wrote {args.output}")


if __name__ == "__main__":
    main()
