#!/usr/bin/env python3
# Read-back of the hand-off views
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from fnmatch import fnmatch
from pathlib import Path

TOP = "toadflax_demod"
WRAPPER_TOP = "toadflax_chip"
INSTANCE = "u_demod"
MODES = ["func", "shift"]
CORNERS = {"ss_100C_1v60": (1.60, 100.0), "tt_025C_1v80": (1.80, 25.0), "ff_n40C_1v95": (1.95, -40.0)}
CLOCKS = {"core_clk": "clk", "apb_clk": "apb_clk"}
SUPPLIES = {"VPWR": "POWER", "VGND": "GROUND"}
RESETS = {"rst_n", "apb_rst_n"}
STRAPS = {"scan_en", "test_mode"}

# Sides and layers of the signal pins, first match wins
PIN_SIDES = [("s_axis_*", "left", "met3"), ("bit_*", "right", "met3"), ("*", "bottom", "met2")]
LABEL_LAYERS = {"met2": (69, 5), "met3": (70, 5), "met4": (71, 5), "met5": (72, 5)}
METAL_LAYERS = {"met2": 69, "met3": 70, "met4": 71, "met5": 72}

# The chip's registers at the ports are clocked at the block's mean arrival, with the block's own
# 5% derate on either side of it
DERATE = 0.05

# Agreement with sign-off: worst slack of the flat read-back, and each port of the model against
# the flat timing of the same corner. The model may be more pessimistic than the flat timing by up
# to the derate of the chip's registers, which have no common clock path with the block's.
SLACK_TOLERANCE = 0.1
PORT_TOLERANCE = 0.1
CAPACITANCE_TOLERANCE = 0.01


class Check:
    def __init__(self):
        self.failures = []
        self.figures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
            print(f"check_views: FAIL, {message}", flush=True)
        return condition

    def note(self, line):
        self.figures.append(line)
        print(f"check_views: {line}", flush=True)


def bit_name(name):
    return re.sub(r"\\", "", name)


def read_lef(path):
    text = path.read_text()
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.MULTILINE)
    macro = {"names": macros, "pins": {}, "obs": {}}
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.MULTILINE)
    macro["size"] = (float(size.group(1)), float(size.group(2))) if size else None
    block_class = re.search(r"^\s*CLASS\s+(\w+)", text, re.MULTILINE)
    macro["class"] = block_class.group(1) if block_class else None
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.MULTILINE | re.DOTALL):
        body = match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        macro["pins"][match.group(1)] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": layer_rects(body),
        }
    obs = re.search(r"^  OBS\n(.*?)^  END\s*$", text, re.MULTILINE | re.DOTALL)
    for layer, rect in layer_rects(obs.group(1) if obs else ""):
        macro["obs"].setdefault(layer, []).append(rect)
    return macro


def layer_rects(body):
    shapes, layer = [], None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, tuple(float(value) for value in words[1:5])))
    return shapes


def read_liberty(path):
    text = path.read_text()
    library = re.search(r"^library\s*\(\s*\"?([\w]+)\"?\s*\)", text, re.MULTILINE)
    header = {key: float(value) for key, value in
              re.findall(r"^\s*(nom_voltage|nom_temperature)\s*:\s*(-?[\d.]+)", text, re.MULTILINE)}
    supply = re.search(r'voltage_map\s*\(\s*"?VPWR"?\s*,\s*([\d.]+)', text)
    cells = re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.MULTILINE)
    pins = {}
    for name, body in re.findall(r'^    pin\("([^"]+)"\) \{(.*?)^    \}', text, re.MULTILINE | re.DOTALL):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        pins[name] = direction.group(1) if direction else None
    for body in re.findall(r'^    bus\("[^"]+"\) \{(.*?)^    \}', text, re.MULTILINE | re.DOTALL):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        for bit in re.findall(r'pin\("([^"]+)"\)', body):
            pins[bit] = direction.group(1) if direction else None
    return {"library": library.group(1) if library else None, "cells": cells, "pins": pins,
            "voltage": header.get("nom_voltage"), "temperature": header.get("nom_temperature"),
            "supply": float(supply.group(1)) if supply else None}


def netlist_ports(path):
    """Ports of the block's module, each bus bit by name, with their directions and bus ranges."""
    text = path.read_text()
    module = re.search(rf"^module\s+{TOP}\s*\((.*?)\);(.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    if not module:
        return None, None, None
    ports, buses = {}, {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w\s,]+);", module.group(2), re.MULTILINE):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                buses[name] = (int(msb), int(lsb), direction)
                for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    return ports, buses, module.group(2)


def instances(body):
    found = {}
    for master, name, connections in re.findall(
            r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.MULTILINE | re.DOTALL):
        found[bit_name(name)] = (master, connections)
    return found


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_lef(check, lef, ports, die):
    check.expect(lef["names"] == [TOP], f"LEF macros {lef['names']}, expected {TOP} alone")
    check.expect(lef["class"] == "BLOCK", f"LEF class {lef['class']}, expected BLOCK")
    check.expect(lef["size"] == die, f"LEF size {lef['size']} differs from the GDS outline {die}")
    signal = {name for name, pin in lef["pins"].items() if pin["use"] in ("SIGNAL", "CLOCK")}
    check.expect(signal == set(ports), f"LEF signal pins differ from the netlist's ports: only in the LEF "
                 f"{sorted(signal - set(ports))[:8]}, only in the netlist {sorted(set(ports) - signal)[:8]}")

    # Check sides, layers and directions
    width, height = die
    misplaced = []
    for name in sorted(signal & set(ports)):
        pin = lef["pins"][name]
        side, layer = next((side, layer) for pattern, side, layer in PIN_SIDES if fnmatch(name, pattern))
        direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[ports[name]]
        touches = {"left": lambda r: r[0] == 0, "right": lambda r: r[2] == width,
                   "bottom": lambda r: r[1] == 0, "top": lambda r: r[3] == height}[side]
        if (pin["direction"] != direction or not pin["shapes"]
                or any(shape_layer != layer or not touches(rect) for shape_layer, rect in pin["shapes"])):
            misplaced.append(name)
    check.expect(not misplaced, f"{len(misplaced)} signal pins off their side, layer or direction: {misplaced[:8]}")

    # Check the supply straps, and met5 left free between them
    for supply, use in SUPPLIES.items():
        pin = lef["pins"].get(supply)
        if check.expect(pin is not None, f"LEF has no {supply} pin"):
            check.expect(pin["use"] == use, f"{supply} has USE {pin['use']}, expected {use}")
            check.expect(len(pin["shapes"]) >= 2 and all(layer == "met5" for layer, _ in pin["shapes"]),
                         f"{supply} has {len(pin['shapes'])} shapes, expected met5 straps")
    for layer in ("met1", "met2", "met3", "met4"):
        check.expect(layer in lef["obs"], f"LEF has no obstruction on {layer}")
    straps = [rect for supply in SUPPLIES for layer, rect in lef["pins"].get(supply, {"shapes": []})["shapes"]]
    blocked = [rect for rect in lef["obs"].get("met5", []) if any(overlaps(rect, strap) for strap in straps)]
    check.expect(not blocked, f"met5 obstructions cover the supply straps: {blocked[:3]}")
    check.note(f"LEF: {len(signal)} signal pins and {len(SUPPLIES)} supply pins "
               f"({sum(len(lef['pins'][s]['shapes']) for s in SUPPLIES if s in lef['pins'])} met5 straps), "
               f"size {lef['size'][0]} x {lef['size'][1]} um, obstructions on {', '.join(sorted(lef['obs']))}")


def check_gds(check, gds, lef):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if not check.expect(len(tops) == 1 and tops[0].name == TOP,
                        f"GDS top cells {[cell.name for cell in tops]}, expected {TOP} alone"):
        return None
    top = tops[0]
    box = top.dbbox()
    die = (round(box.width(), 3), round(box.height(), 3))
    check.expect((box.left, box.bottom) == (0, 0), f"GDS outline starts at {box.left}, {box.bottom}, not at the origin")

    # Find each LEF pin's label on its own shape
    scale = round(1 / layout.dbu)
    labels, stray = {}, []
    for layer, (number, datatype) in LABEL_LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            labels.setdefault(text.string, []).append((layer, text.x / scale, text.y / scale))
    for name, pin in lef["pins"].items():
        places = labels.get(name, [])
        inside = any(layer == shape_layer and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                     for layer, x, y in places for shape_layer, rect in pin["shapes"])
        if not inside:
            stray.append(name)
    extra = sorted(set(labels) - set(lef["pins"]))
    check.expect(not stray, f"{len(stray)} LEF pins have no GDS label on their shape: {stray[:8]}")
    check.expect(not extra, f"GDS labels with no LEF pin: {extra[:8]}")

    # Check that each pin shape is drawn and on the pin purpose
    bare = []
    for name, pin in lef["pins"].items():
        for layer, rect in pin["shapes"]:
            area = db.Box(*(round(value * scale) for value in rect))
            for datatype in (16, 20):
                index = layout.find_layer(METAL_LAYERS[layer], datatype)
                region = db.Region(top.begin_shapes_rec_touching(index, area)) & db.Region(area) \
                    if index is not None else db.Region()
                if region.area() < area.area():
                    bare.append(f"{name}/{datatype}")
    check.expect(not bare, f"{len(bare)} LEF pin shapes not covered in the GDS: {bare[:8]}")
    check.note(f"GDS: top cell {top.name}, {die[0]} x {die[1]} um, {len(labels)} pin labels "
               f"for {len(lef['pins'])} LEF pins, {len(stray)} misplaced")
    return die


def check_liberty(check, liberty, corner, lef):
    voltage, temperature = CORNERS[corner]
    check.expect(liberty["library"] == f"{TOP}_{corner}", f"{corner} Liberty names its library {liberty['library']}")
    check.expect(liberty["cells"] == [TOP], f"{corner} Liberty has cells {liberty['cells']}, expected {TOP}")
    check.expect(liberty["voltage"] == voltage and liberty["temperature"] == temperature
                 and liberty["supply"] == voltage,
                 f"{corner} Liberty is at {liberty['voltage']} V and {liberty['temperature']} C "
                 f"(VPWR {liberty['supply']} V), expected {voltage} V and {temperature} C")
    signal = {name: pin["direction"].lower() for name, pin in lef["pins"].items() if pin["use"] in ("SIGNAL", "CLOCK")}
    check.expect(liberty["pins"] == signal, f"{corner} Liberty pins differ from the LEF's: only in the Liberty "
                 f"{sorted(set(liberty['pins']) - set(signal))[:8]}, only in the LEF {sorted(set(signal) - set(liberty['pins']))[:8]}")


def check_netlists(check, netlist, supply_netlist, ports):
    _, _, body = netlist_ports(netlist)
    supply_ports, _, supply_body = netlist_ports(supply_netlist)
    if not check.expect(body is not None and supply_body is not None, "a netlist has no module " + TOP):
        return
    check.expect(set(supply_ports) == set(ports) | set(SUPPLIES),
                 f"supply netlist ports differ from the netlist's and {', '.join(SUPPLIES)}")
    routed, powered = instances(body), instances(supply_body)
    check.expect(routed.keys() == powered.keys() and all(routed[name][0] == powered[name][0] for name in routed),
                 f"the netlists differ in instances ({len(routed)} and {len(powered)})")
    unpowered = []
    for name, (master, connections) in powered.items():
        wanted = (".vccd1(VPWR)", ".vssd1(VGND)") if master.startswith("sky130_sram_") else (".VPWR(VPWR)", ".VGND(VGND)")
        if not all(pin in re.sub(r"\s+", "", connections) for pin in wanted):
            unpowered.append(name)
    macros = sum(master.startswith("sky130_sram_") for master, _ in powered.values())
    check.expect(not unpowered, f"{len(unpowered)} instances without their supplies: {unpowered[:5]}")
    check.expect(macros == 6, f"supply netlist has {macros} SRAM macros, expected 6")
    check.note(f"netlists: {len(routed)} instances in each, {macros} SRAM macros on vccd1/vssd1, "
               f"{len(powered) - len(unpowered)} of {len(powered)} instances on VPWR and VGND")


def check_spef(check, spef, corner, signed_pf):
    header, nets, total = {}, 0, 0.0
    with spef.open() as lines:
        for line in lines:
            if line.startswith("*D_NET"):
                nets += 1
                total += float(line.split()[2])
            elif not nets and line.split()[:1] in (["*DESIGN"], ["*T_UNIT"], ["*C_UNIT"]):
                header[line.split()[0]] = " ".join(line.split()[1:]).strip('"')
    check.expect(header.get("*DESIGN") == TOP, f"{corner} SPEF is of design {header.get('*DESIGN')}")
    check.expect(header.get("*C_UNIT") == "1 PF" and header.get("*T_UNIT") == "1 NS",
                 f"{corner} SPEF units are {header.get('*C_UNIT')} and {header.get('*T_UNIT')}")
    share = total / signed_pf - 1 if signed_pf else float("inf")
    check.expect(abs(share) <= CAPACITANCE_TOLERANCE,
                 f"{corner} SPEF holds {total:.1f} pF of wire, {share:+.1%} from sign-off's {signed_pf:.1f} pF")
    check.note(f"SPEF {corner}: {nets} nets, {total:.1f} pF of wire ({share:+.1%} from sign-off)")


def port_budgets(limits, ports, lib_pins, periods):
    """Input or output delay of each port in function, from the first [[timing.port]] entry that matches."""
    budgets = {}
    for port, direction in ports.items():
        for entry in limits["timing"]["port"]:
            if "func" not in entry.get("modes", ["func"]):
                continue
            if not any(fnmatch(port, pattern) for pattern in entry["name"]):
                continue
            clock = lib_pins.get(port)
            key = "input" if direction == "input" else "output"
            if clock and f"{key}_ns" in entry:
                budgets[port] = (clock, entry[f"{key}_ns"][1])
            elif clock and f"{key}_pct" in entry:
                budgets[port] = (clock, entry[f"{key}_pct"][1] / 100 * periods[clock])
            break
    return budgets


def driver_and_load(limits):
    for entry in limits["timing"]["port"]:
        if "driver" in entry:
            return entry["driver"], entry["load_ff"]
    return None, None


def related_clocks(liberty_path):
    """Clock port of each data pin's checks or arcs in the model."""
    text = liberty_path.read_text()
    related = {}
    for kind, name, body in re.findall(r'^    (pin|bus)\("([^"]+)"\) \{(.*?)^    \}', text, re.MULTILINE | re.DOTALL):
        clocks = set(re.findall(r'related_pin\s*:\s*"([^"]+)"', body))
        bits = re.findall(r'pin\("([^"]+)"\)', body) if kind == "bus" else [name]
        clock_ports = {port: clock for clock, port in CLOCKS.items()}
        if len(clocks) == 1 and clocks <= set(clock_ports):
            for bit in bits:
                related[bit] = clock_ports[next(iter(clocks))]
    return related


def write_wrapper(path, buses, ports):
    names = sorted({name.split("[")[0] for name in ports})
    lines = [f"module {WRAPPER_TOP} ({', '.join(names)});"]
    for name in names:
        if name in buses:
            msb, lsb, direction = buses[name]
            lines.append(f"  {direction} [{msb}:{lsb}] {name};")
        else:
            lines.append(f"  {ports[name]} {name};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines += [f"  {TOP} {INSTANCE} ({connections});", "endmodule", ""]
    path.write_text("\n".join(lines))


def write_top_sdc(path, budgets, periods, uncertainty, latencies, driver, load_ff, ports):
    lines = ["# Chip-level budgets around the block", ""]
    for clock, port in CLOCKS.items():
        lines += [f"create_clock -name {clock} -period {periods[clock]} [get_ports {port}]",
                  f"create_clock -name {clock}_chip -period {periods[clock]}",
                  f"set_clock_latency -source -early {latencies[clock] * (1 - DERATE):.4f} [get_clocks {clock}_chip]",
                  f"set_clock_latency -source -late {latencies[clock] * (1 + DERATE):.4f} [get_clocks {clock}_chip]"]
    lines += ["set_propagated_clock [get_clocks {core_clk apb_clk}]",
              f"set_clock_uncertainty -setup {uncertainty[1]} [all_clocks]",
              f"set_clock_uncertainty -hold {uncertainty[0]} [all_clocks]",
              f"set_driving_cell -lib_cell {driver} -pin X [all_inputs]",
              f"set_load {load_ff / 1000:.4f} [all_outputs]", ""]
    for port, (clock, delay) in sorted(budgets.items()):
        command = "set_input_delay" if ports[port] == "input" else "set_output_delay"
        lines += [f"{command} -clock {clock}_chip -max {delay:.4f} [get_ports {{{port}}}]",
                  f"{command} -clock {clock}_chip -min 0.0 [get_ports {{{port}}}]"]
    path.write_text("\n".join(lines) + "\n")


def run(command, environment, log):
    started = time.time()
    with log.open("w") as output:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=output, stderr=subprocess.STDOUT)
    return result.returncode, time.time() - started


def read_table(path):
    slacks = {}
    if path.is_file():
        for line in path.read_text().splitlines():
            name, direction, side, slack = (line.split("\t") + [""] * 4)[:4]
            if slack:
                slacks[(name, side)] = float(slack)
    return slacks


def read_summary(path):
    if not path.is_file():
        return {}
    return {key: float(value) for key, value in (line.split("\t") for line in path.read_text().splitlines())}


def finish(check, views):
    (views / "reports").mkdir(exist_ok=True)
    verdict = "FAIL" if check.failures else "PASS"
    lines = check.figures + [f"FAIL: {failure}" for failure in check.failures] + [f"read-back {verdict}"]
    (views / "reports" / "read_back.txt").write_text("\n".join(lines) + "\n")
    if check.failures:
        print(f"check_views: FAIL, {len(check.failures)} findings")
        return 1
    print("check_views: PASS, every view was read back and agrees")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Read every hand-off view back as the chip will")
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--cells", default="build/cells")
    parser.add_argument("--limits", default="signoff/toadflax_demod.limits.toml")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    views = Path(args.views)
    work = views / "work" / "read_back"
    work.mkdir(parents=True, exist_ok=True)
    check = Check()
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd"
    files = {"gds": views / f"{TOP}.gds", "lef": views / f"{TOP}.lef", "netlist": views / f"{TOP}.v",
             "supply_netlist": views / f"{TOP}_pg.v", "summary": views / "reports" / "summary.json"}
    files.update({f"lib_{corner}": views / f"{TOP}_{corner}.lib" for corner in CORNERS})
    files.update({f"spef_{corner}": views / f"{TOP}_{corner}.spef" for corner in CORNERS})
    files.update({f"sdc_{mode}": views / f"{TOP}_{mode}.sdc" for mode in MODES})
    missing = [str(path) for path in files.values() if not path.is_file() or path.stat().st_size == 0]
    sram_libs = sorted(Path(args.cells, "sram").glob("*.lib"))
    if missing or len(sram_libs) != 3:
        print(f"check_views: FAIL, missing views: {missing}, {len(sram_libs)} SRAM timing views")
        return 1
    summary = json.loads(files["summary"].read_text())
    limits = tomllib.loads(Path(args.limits).read_text())

    # Abstract, layout and netlists
    started = time.time()
    ports, buses, _ = netlist_ports(files["netlist"])
    if not check.expect(ports, f"{files['netlist']} has no module {TOP}"):
        return 1
    lef = read_lef(files["lef"])
    die = check_gds(check, files["gds"], lef)
    check_lef(check, lef, ports, die or tuple(summary["die_um"]))
    check.expect(die is None or die == tuple(summary["die_um"]), f"GDS outline {die} differs from sign-off's {summary['die_um']}")
    check_netlists(check, files["netlist"], files["supply_netlist"], ports)

    # Timing models and parasitics
    liberty = {corner: read_liberty(files[f"lib_{corner}"]) for corner in CORNERS}
    for corner in CORNERS:
        check_liberty(check, liberty[corner], corner, lef)
    for corner in CORNERS:
        check_spef(check, files[f"spef_{corner}"], corner, summary["wire_capacitance_pf"][corner])
    print(f"check_views: files read in {time.time() - started:.0f} s", flush=True)

    # Stop before timing a set of views that already disagree
    if check.failures:
        return finish(check, views)

    # Chip-level top: the block under a wrapper, with its budgets
    clocks = [clock for clock in limits["timing"]["clock"]
              if clock["name"][0] in CLOCKS and "func" in clock.get("modes", [])]
    periods = {clock["name"][0]: clock["period_ns"] for clock in clocks}
    uncertainty = clocks[0]["uncertainty_ns"]
    driver, load_ff = driver_and_load(limits)
    signal = {name: direction for name, direction in ports.items() if name not in set(CLOCKS.values())}
    budgets = port_budgets(limits, {name: direction for name, direction in signal.items()
                                    if name not in RESETS | STRAPS},
                           related_clocks(files["lib_tt_025C_1v80"]), periods)
    write_wrapper(work / "wrapper.v", buses, ports)
    environment = {"PDK_ROOT": str(kit.parents[2]), "BLOCK": TOP, "BLOCK_INSTANCE": INSTANCE,
                   "SRAM_LIBS": " ".join(str(path) for path in sram_libs)}
    jobs = []
    for corner in CORNERS:
        latencies = {entry["clock"]: entry["latency_ns"] for entry in summary["clocks"] if entry["corner"] == corner}
        write_top_sdc(work / f"top_{corner}.sdc", budgets, periods, uncertainty, latencies, driver, load_ff, ports)
        jobs.append((["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/read_back.tcl"],
                     {**environment, "READ_BACK": "model", "READ_BACK_CORNER": corner,
                      "READ_BACK_OUT": str(work / f"model_{corner}"), "TECH_LEF": str(kit / "techlef/sky130_fd_sc_hd__nom.tlef"),
                      "CELL_LEF": str(kit / "lef/sky130_fd_sc_hd.lef"), "BLOCK_LEF": str(files["lef"]),
                      "BLOCK_LIB": str(files[f"lib_{corner}"]), "WRAPPER": str(work / "wrapper.v"),
                      "WRAPPER_TOP": WRAPPER_TOP, "TOP_SDC": str(work / f"top_{corner}.sdc")},
                     work / f"model_{corner}.log"))
        for mode in MODES:
            jobs.append((["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/read_back.tcl"],
                         {**environment, "READ_BACK": "flat", "READ_BACK_CORNER": corner,
                          "READ_BACK_OUT": str(work / f"flat_{mode}_{corner}"), "NETLIST": str(files["netlist"]),
                          "SPEF": str(files[f"spef_{corner}"]), "BLOCK_SDC": str(files[f"sdc_{mode}"])},
                         work / f"flat_{mode}_{corner}.log"))
    print(f"check_views: timing {len(jobs)} read-backs, {args.jobs} at a time", flush=True)
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = {pool.submit(run, *job): job for job in jobs}
        for future in concurrent.futures.as_completed(futures):
            log = futures[future][2]
            code, seconds = future.result()
            failed = re.search(r"^(read_back: FAIL.*|Error.*|\[ERROR.*)$", log.read_text(errors="replace"), re.MULTILINE)
            check.expect(code == 0 and not failed, f"{log.name}: {failed.group(1) if failed else f'exit {code}'}")
            print(f"check_views: {log.stem} read back in {seconds:.0f} s", flush=True)

    # Flat timing of netlist, parasitics and constraints against sign-off
    for mode in MODES:
        for corner in CORNERS:
            result = read_summary(work / f"flat_{mode}_{corner}.summary")
            for side in ("setup", "hold"):
                signed = next(entry["slack_ns"] for entry in summary["paths"]
                              if (entry["mode"], entry["corner"], entry["side"]) == (mode, corner, side))
                value = result.get(side)
                if check.expect(value is not None, f"flat {mode} {corner} gave no {side} slack"):
                    check.expect(abs(value - signed) <= SLACK_TOLERANCE,
                                 f"flat {mode} {corner} {side} slack {value:.3f} ns, sign-off {signed:.3f} ns")
            if result:
                check.note(f"flat {mode} {corner}: setup {result.get('setup', float('nan')):.3f} ns, "
                           f"hold {result.get('hold', float('nan')):.3f} ns")

    # Model against the budgets, and against the flat timing port by port
    for corner in CORNERS:
        model = read_table(work / f"model_{corner}.ports")
        flat = read_table(work / f"flat_func_{corner}.ports")
        timed = {key: value for key, value in model.items() if key[0] in budgets}
        missed = sorted(key for key, value in timed.items() if value < 0)
        untimed = sorted(port for port in budgets if (port, "max") not in model)
        latency = {entry["clock"]: entry["latency_ns"] for entry in summary["clocks"] if entry["corner"] == corner}
        astray = sorted(key for key, value in timed.items() if key in flat and not
                        -PORT_TOLERANCE - 2 * DERATE * latency[budgets[key[0]][0]] <= value - flat[key] <= PORT_TOLERANCE)
        lost = sorted(key for key in flat if key[0] in budgets and key not in model)
        check.expect(timed, f"model {corner} timed no port")
        check.expect(not missed, f"model {corner} misses the budget at {missed[:6]}")
        check.expect(not lost, f"model {corner} lacks checks that the flat timing has: {lost[:6]}")
        check.expect(not astray, f"model {corner} strays from the flat timing at "
                     + ", ".join(f"{name} {side} {model[(name, side)]:.3f}/{flat[(name, side)]:.3f}"
                                 for name, side in astray[:6]))
        compared = [value - flat[key] for key, value in timed.items() if key in flat]
        for side in ("max", "min"):
            values = [value for key, value in timed.items() if key[1] == side]
            worst = min(values) if values else float("nan")
            check.note(f"model {corner} {'setup' if side == 'max' else 'hold'}: worst port slack {worst:.3f} ns "
                       f"over {len(values)} ports")
        check.note(f"model {corner}: {len(compared)} port checks against the flat timing, from "
                   f"{min(compared, default=0):+.3f} to {max(compared, default=0):+.3f} ns, "
                   f"{len(untimed)} budgeted ports without a path")

    return finish(check, views)


if __name__ == "__main__":
    sys.exit(main())
