#!/usr/bin/env python3
"""Faulty spare report for the used-spare options of the scan-shift and spare checks.

Writes a report in the format of a metal-only change's spare report that names one spare
flop of the plan as used, although the layout leaves it tied, unused and off the chains.
Both checks must then fail: the spare check because the flop is still tied, the scan-shift
check because a used flop is on no chain.
"""
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: used_spare_report.py SPARE_PLAN OUT_REPORT")
    plan, out = Path(sys.argv[1]), Path(sys.argv[2])
    flops = []
    for line in plan.read_text().splitlines():
        fields = line.split()
        if line.startswith("#") or not fields:
            continue
        if len(fields) != 7:
            sys.exit(f"used_spare_report: unread plan line: {line[:80]}")
        if "__sdf" in fields[1]:
            flops.append((fields[0], fields[1], fields[4].removeprefix("spare_")))
    if not flops:
        sys.exit(f"used_spare_report: {plan} plans no spare flop")
    name, master, cluster = sorted(flops)[0]
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("# instance\tmaster\tcluster\trole\tdistance_um\tconnections\n"
                   f"{name}\t{master}\t{cluster}\tunwired\t0.0\tD=unwired\n")
    print(f"used_spare_report: {out} names {name} as used")


if __name__ == "__main__":
    main()
