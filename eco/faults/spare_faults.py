#!/usr/bin/env python3
# Faulty copies of the changed layout's spare wiring
import argparse
import re
import sys
from pathlib import Path

NETS = re.compile(r"^NETS (\d+) ;\n(.*?)^END NETS\n", re.MULTILINE | re.DOTALL)
HEAD_END = re.compile(r"\s\+\s")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_report(path):
    """Lines of the spare report, and the used spares with their masters and clusters, in report order"""
    lines = Path(path).read_text().splitlines()
    used = []
    for line in lines:
        if line.strip() and not line.startswith("#"):
            fields = line.split("\t")
            if len(fields) != 6:
                sys.exit(f"spare_faults: unread line in {path}: {line[:80]}")
            used.append(tuple(fields[:3]))
    return lines, used


def read_plan(path):
    plan = {}
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            name, master, _x, _y, cluster, *_rest = line.split()
            plan[name] = (master, cluster)
    return plan


class Nets:
    """The NETS section as statements, each with the pins of its head"""

    def __init__(self, text):
        self.text = text
        self.section = NETS.search(text)
        if not self.section:
            sys.exit("spare_faults: no NETS section")
        self.statements = [part for part in self.section.group(2).split(" ;\n") if part.strip()]

    def pins(self, index):
        return PIN.findall(HEAD_END.split(self.statements[index], maxsplit=1)[0])

    def name(self, index):
        return self.statements[index].split()[1]

    def find(self, inst, pin):
        for index in range(len(self.statements)):
            if (inst, pin) in self.pins(index):
                return index
        return None

    def set_pins(self, index, pins):
        parts = HEAD_END.split(self.statements[index], maxsplit=1)
        rest = self.statements[index][len(parts[0]):]
        self.statements[index] = f"    - {self.name(index)} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + rest

    def write(self, path):
        section = f"NETS {len(self.statements)} ;\n" + " ;\n".join(self.statements) + " ;\nEND NETS\n"
        Path(path).write_text(self.text[:self.section.start()] + section + self.text[self.section.end():])


def main():
    parser = argparse.ArgumentParser(description="Write faulty copies of a changed layout's DEF and spare report")
    parser.add_argument("design", help="final DEF of the metal-only change")
    parser.add_argument("report", help="its spare report")
    parser.add_argument("plan", help="spare plan of the base layout")
    parser.add_argument("out", help="folder for tied.def, unnamed.def, dropped.rpt and extra.rpt")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines, used = read_report(args.report)
    plan = read_plan(args.plan)
    used_names = {name for name, _, _ in used}
    flops = [name for name, master, _ in used if re.search(r"__s?df", master)]
    if not flops:
        sys.exit(f"spare_faults: {args.report} names no spare flop")
    print(f"spare_faults: reading {args.design}")
    text = Path(args.design).read_text()
    nets = Nets(text)

    # Find every net of the first used flop, and its cluster's tie net
    flop = flops[0]
    cluster = plan[flop][1]
    tie = next((name for name, (master, other) in plan.items() if other == cluster and master.endswith("conb_1")), None)
    tie_net = nets.find(tie, "LO") if tie else None
    if tie_net is None:
        sys.exit(f"spare_faults: no tie net for cluster {cluster}")
    own = [index for index in range(len(nets.statements)) if any(inst == flop for inst, _ in nets.pins(index))]
    flop_pins = sorted({pin for index in own for inst, pin in nets.pins(index) if inst == flop})

    # Put the used flop back on its tie net, as in the base layout
    tied = Nets(text)
    for index in own:
        tied.set_pins(index, [(inst, pin) for inst, pin in tied.pins(index) if inst != flop])
    inputs = [pin for pin in flop_pins if pin != "Q"]
    tied.set_pins(tie_net, tied.pins(tie_net) + [(flop, pin) for pin in inputs])
    tied.write(out / "tied.def")
    print(f"spare_faults: tied.def has {flop} back on {tied.name(tie_net)} ({', '.join(inputs)})")

    # Wire an unused spare of the same cluster onto the used flop's output
    output = next(index for index in own if (flop, "Q") in nets.pins(index))
    spare = next((name for name, (master, other) in sorted(plan.items())
                  if other == cluster and name not in used_names and re.search(r"__(buf|inv)_", master)), None)
    spare_pin = nets.find(spare, "A") if spare else None
    if spare_pin is None:
        sys.exit(f"spare_faults: no unused buffer or inverter in cluster {cluster}")
    unnamed = Nets(text)
    unnamed.set_pins(spare_pin, [(inst, pin) for inst, pin in unnamed.pins(spare_pin) if (inst, pin) != (spare, "A")])
    unnamed.set_pins(output, unnamed.pins(output) + [(spare, "A")])
    unnamed.write(out / "unnamed.def")
    print(f"spare_faults: unnamed.def has {spare}/A on {unnamed.name(output)}, which the report does not name")

    # Reports: one without the used flop, one that names an unused spare flop too
    (out / "dropped.rpt").write_text("\n".join(line for line in lines if not line.startswith(flop + "\t")) + "\n")
    extra = next(name for name, (master, _) in sorted(plan.items()) if name not in used_names and re.search(r"__s?df", master))
    connections = " ".join(f"{pin}={nets.name(index)}" for index in range(len(nets.statements))
                           for inst, pin in nets.pins(index) if inst == extra)
    # Name its cluster as the report does, with or without the plan's prefix
    reported = next(other for name, _, other in used if name == flop)
    prefix = cluster[:-len(reported)] if cluster.endswith(reported) else ""
    extra_line = f"{extra}\t{plan[extra][0]}\t{plan[extra][1][len(prefix):]}\tunwired\t0.0\t{connections}"
    (out / "extra.rpt").write_text("\n".join(lines + [extra_line]) + "\n")
    print(f"spare_faults: dropped.rpt leaves out {flop}; extra.rpt names {extra} as well")
    return 0


if __name__ == "__main__":
    sys.exit(main())
