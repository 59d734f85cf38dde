#!/usr/bin/env python3
# Timing digest of a sign-off run
import argparse
import statistics
import sys
from pathlib import Path

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]


def fail(message):
    sys.exit(f"timing_digest: FAIL, {message}")


def read_table(path):
    """Endpoint slacks and clock-pin arrivals from the timer's table of one mode and corner."""
    if not path.is_file():
        fail(f"missing {path}")
    slacks = {"setup": [], "hold": []}
    sinks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "slack" and fields[2] in slacks:
                slacks[fields[2]].append((float(fields[4]), fields[6], fields[5]))
            elif fields[0] == "sink":
                sinks.setdefault(fields[1], []).append(float(fields[3]))
        except (IndexError, ValueError):
            fail(f"{path}:{number}: unparsed line")
    if not slacks["setup"] or not slacks["hold"] or not sinks:
        fail(f"{path} gives no setup, hold or clock-pin rows")
    return slacks, sinks


def unit(pin):
    name = pin.split("/")[0]
    return name.split(".")[0] if name.startswith("u_") else "top"


def register(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def path_table(title, rows):
    lines = [title, "", f"{'slack ns':>9}  {'unit':<14} {'start point':<48} end point"]
    for slack, start, end in rows:
        lines.append(f"{slack:9.3f}  {unit(end):<14} {register(start):<48} {register(end)}")
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Worst paths and clock arrivals of a sign-off run")
    parser.add_argument("run", nargs="?", default="build/signoff/toadflax_demod")
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--out")
    args = parser.parse_args()

    timing = Path(args.run) / "timing"
    print(f"timing_digest: reading {timing}")
    tables = {(mode, corner): read_table(timing / mode / corner / "sta.tsv") for mode in ("func", "shift") for corner in CORNERS}

    lines = []
    setup = sorted(tables["func", "ss_100C_1v60"][0]["setup"])[:args.paths]
    hold = sorted(tables["func", "ff_n40C_1v95"][0]["hold"])[:args.paths]
    lines += path_table(f"Worst {args.paths} setup endpoints, func, ss_100C_1v60", setup)
    lines += path_table(f"Worst {args.paths} hold endpoints, func, ff_n40C_1v95", hold)

    lines += ["Worst slack by mode and corner, ns", "", f"{'mode':<6} {'corner':<14} {'setup':>8} {'hold':>8}"]
    for (mode, corner), (slacks, _) in tables.items():
        lines.append(f"{mode:<6} {corner:<14} {min(slacks['setup'])[0]:8.3f} {min(slacks['hold'])[0]:8.3f}")
    lines.append("")

    lines += ["Clock arrival at the register clock pins, func, ns", "",
              f"{'clock':<9} {'corner':<14} {'pins':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7}"]
    for corner in CORNERS:
        for clock, arrivals in sorted(tables["func", corner][1].items()):
            low, high = min(arrivals), max(arrivals)
            lines.append(f"{clock:<9} {corner:<14} {len(arrivals):6d} {low:7.3f} {statistics.mean(arrivals):7.3f} "
                         f"{high:7.3f} {high - low:7.3f}")
    lines += ["", "Paths through the SRAMs rest on their typical-only views and are estimates."]

    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(text)
        print(f"timing_digest: wrote {args.out}")
    else:
        print(text, end="")


if __name__ == "__main__":
    main()
