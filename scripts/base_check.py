#!/usr/bin/env python3
# Base check of the metal-only change
import argparse
import hashlib
import os
import re
import sys

# Sections of a DEF that run from "NAME count ;" to "END NAME"
SECTION_START = re.compile(rb"^(PROPERTYDEFINITIONS|[A-Z]+ +\d+ *;)")
SHA256 = re.compile(r"^[0-9a-f]{64}$")


class RecordError(Exception):
    pass


def say(text):
    print(f"base_check: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


def megabytes(path):
    return f"{os.path.getsize(path) / 1e6:.1f} MB"


def def_digests(path):
    """sha256 of the whole DEF and of each section, the lines outside sections counted as HEADER"""
    whole = hashlib.sha256()
    sections = {"HEADER": hashlib.sha256()}
    current = None
    with open(path, "rb") as stream:
        for line in stream:
            whole.update(line)
            if current is None:
                start = SECTION_START.match(line)
                if start:
                    current = start.group(1).split()[0].decode()
                    sections.setdefault(current, hashlib.sha256())
            sections[current or "HEADER"].update(line)
            if current is not None and line.split()[:2] == [b"END", current.encode()]:
                current = None
    return whole.hexdigest(), {name: digest.hexdigest() for name, digest in sections.items()}


def layer_key(info):
    return (info.layer, info.datatype, info.name)


def write_plain_copy(gds, copy):
    """Write the GDS again without time stamps, its cells in name order and its layers in number order"""
    import klayout.db as db

    source = db.Layout()
    source.read(gds)

    # Create cells and layers in a fixed order
    # The writer's order of cells depends on the order in which they were read, and a plain
    # copy of release 1.2's GDS wrote them in another order than the GDS itself, so a copy of
    # a copy had another checksum. Created in name order, the cells are written in an order
    # that depends on the layout alone.
    layout = db.Layout()
    layout.dbu = source.dbu
    for name in sorted(cell.name for cell in source.each_cell()):
        layout.create_cell(name)
    index = {cell.cell_index(): layout.cell(cell.name).cell_index() for cell in source.each_cell()}
    layers = {}
    for number in sorted(source.layer_indexes(), key=lambda number: layer_key(source.get_info(number))):
        layers[number] = layout.layer(source.get_info(number))

    # Copy shapes and instances with their properties
    for cell in source.each_cell():
        target = layout.cell(index[cell.cell_index()])
        for number, copy_number in layers.items():
            target.shapes(copy_number).insert(cell.shapes(number))
        for instance in cell.each_inst():
            array = instance.cell_inst
            array.cell_index = index[array.cell_index]
            if instance.prop_id:
                target.insert(array, instance.prop_id)
            else:
                target.insert(array)

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(copy, options)
    return layout.cells(), ", ".join(cell.name for cell in source.top_cells())


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def klayout_version():
    import klayout

    return getattr(klayout, "__version__", "unknown")


def measure(def_path, gds_path, work, repeat):
    for path in (def_path, gds_path):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    # Hash the DEF as it is
    say(f"DEF {def_path}, {megabytes(def_path)}")
    try:
        def_sha, sections = def_digests(def_path)
    except OSError as error:
        fail(f"cannot read {def_path}: {error}")
    say(f"DEF sha256 {def_sha}, sections {' '.join(sections)}")

    # Hash a copy of the GDS without time stamps
    os.makedirs(work, exist_ok=True)
    copy = os.path.join(work, os.path.basename(gds_path))
    if os.path.abspath(copy) == os.path.abspath(gds_path):
        fail(f"the work folder {work} holds the GDS itself")
    version = klayout_version()
    say(f"GDS {gds_path}, {megabytes(gds_path)}, copied without time stamps, cells in name order, to {copy} by KLayout {version}")
    try:
        cells, top = write_plain_copy(gds_path, copy)
    except Exception as error:
        fail(f"cannot copy {gds_path}: {error}")
    gds_sha = file_sha256(copy)
    say(f"GDS copy sha256 {gds_sha}, {cells} cells, top {top}")

    # Write the copy again from the GDS and from the copy itself, which must change nothing
    if repeat:
        again = copy + ".again"
        for origin, label in ((gds_path, "a second copy"), (copy, "a copy of the copy")):
            write_plain_copy(origin, again)
            again_sha = file_sha256(again)
            os.remove(again)
            if again_sha != gds_sha:
                fail(f"{label} of {gds_path} has sha256 {again_sha}, the first {gds_sha}")
            say(f"GDS {label} has the same sha256")

    return {
        "def_sha256": def_sha,
        "def_bytes": str(os.path.getsize(def_path)),
        "def_sections": sections,
        "gds_sha256": gds_sha,
        "gds_cells": str(cells),
        "gds_top": top,
        "gds_writer": f"KLayout {version}",
    }


def read_record(path):
    if not os.path.isfile(path):
        raise RecordError(f"{path} is missing")
    record = {"def_sections": {}}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 1)
            if len(fields) != 2:
                raise RecordError(f"line {number} has no value")
            key, value = fields
            if key == "def_section":
                parts = value.split()
                if len(parts) != 2 or not SHA256.match(parts[1]):
                    raise RecordError(f"line {number} is not 'def_section NAME sha256'")
                record["def_sections"][parts[0]] = parts[1]
            elif key in ("def_sha256", "gds_sha256"):
                if not SHA256.match(value):
                    raise RecordError(f"line {number}: {key} is not a sha256")
                record[key] = value
            elif key in ("def_bytes", "gds_cells", "gds_top", "gds_writer"):
                record[key] = value
            else:
                raise RecordError(f"line {number}: unknown key {key}")
    for key in ("def_sha256", "gds_sha256", "gds_writer"):
        if key not in record:
            raise RecordError(f"no {key} line")
    return record


def write_record(path, found, notes):
    lines = [f"# {note}".rstrip() for note in notes]
    lines.append("# Written by scripts/base_check.py --write. The GDS checksum is that of a copy without")
    lines.append("# time stamps and with its cells in name order, written by the KLayout on the gds_writer line.")
    lines.append(f"def_sha256 {found['def_sha256']}")
    lines.append(f"def_bytes {found['def_bytes']}")
    for name, digest in found["def_sections"].items():
        lines.append(f"def_section {name} {digest}")
    for key in ("gds_sha256", "gds_cells", "gds_top", "gds_writer"):
        lines.append(f"{key} {found[key]}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def compare(record, found):
    differences = []

    # DEF, with the sections that changed
    if found["def_sha256"] == record["def_sha256"]:
        say("DEF matches the record")
    else:
        recorded = record["def_sections"]
        changed = [name for name in found["def_sections"] if recorded.get(name) != found["def_sections"][name]]
        changed += [name for name in recorded if name not in found["def_sections"]]
        where = f" in {', '.join(changed)}" if changed else ""
        say(f"DEF sha256 {found['def_sha256']}, record {record['def_sha256']}")
        if "def_bytes" in record and record["def_bytes"] != found["def_bytes"]:
            say(f"DEF has {found['def_bytes']} bytes, record {record['def_bytes']}")
        differences.append(f"the DEF differs from the record{where}")

    # GDS copy, naming a change of the writer that could explain it
    if found["gds_sha256"] == record["gds_sha256"]:
        say("GDS matches the record")
    else:
        say(f"GDS copy sha256 {found['gds_sha256']}, record {record['gds_sha256']}")
        detail = ""
        if found["gds_writer"] != record["gds_writer"]:
            detail = f" (the copy was written by {found['gds_writer']}, the record's by {record['gds_writer']})"
        elif "gds_cells" in record and record["gds_cells"] != found["gds_cells"]:
            detail = f" ({found['gds_cells']} cells, record {record['gds_cells']})"
        differences.append(f"the GDS differs from the record{detail}")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Compare a rebuilt layout with the recorded release layout")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("gds_file", metavar="GDS")
    parser.add_argument("--record", required=True, help="record of the released layout")
    parser.add_argument("--work", required=True, help="folder for the GDS copy without time stamps")
    parser.add_argument("--write", action="store_true", help="write the record from this layout")
    parser.add_argument("--note", action="append", default=[], help="comment line of the record, with --write")
    args = parser.parse_args()

    # Write the record, once two more copies of the GDS have given the same checksum
    if args.write:
        found = measure(args.def_file, args.gds_file, args.work, repeat=True)
        write_record(args.record, found, args.note)
        say(f"wrote {args.record}")
        return 0

    # Read the record first, so that a bad one fails before the long steps
    try:
        record = read_record(args.record)
    except (RecordError, OSError, UnicodeDecodeError) as error:
        fail(f"cannot read the record {args.record}: {error}")
    say(f"record {args.record}, GDS copy by {record['gds_writer']}")

    found = measure(args.def_file, args.gds_file, args.work, repeat=False)
    differences = compare(record, found)
    if differences:
        fail(", and ".join(differences))
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
