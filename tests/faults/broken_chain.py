#!/usr/bin/env python3
# Netlist copy with one broken scan chain
import argparse
import importlib.util
import os
import re
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
spec = importlib.util.spec_from_file_location("scan_shift", os.path.join(root, "scripts", "scan_shift.py"))
scan_shift = importlib.util.module_from_spec(spec)
spec.loader.exec_module(scan_shift)


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one scan connection swapped or cut")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=350, help="flop of the chain, counted from 1")
    parser.add_argument("--mode", choices=("swap", "cut"), default="swap")
    args = parser.parse_args()

    netlist = scan_shift.Netlist(args.netlist)
    order, _, error = scan_shift.trace_chain(netlist, args.chain, {})
    if error:
        sys.exit(f"broken_chain: chain {args.chain} is already broken: {error}")
    if not 1 <= args.position < len(order):
        sys.exit(f"broken_chain: position {args.position} is outside chain {args.chain} of {len(order)} flops")
    flop = order[args.position - 1]
    successor = order[args.position]

    # Swap the scan inputs of two neighbours, or tie one scan input to its own flop's output
    # A swap leaves the first flop holding its own output and the chain one flop short.
    if args.mode == "swap":
        changes = {flop: netlist.pins[successor]["SCD"], successor: netlist.pins[flop]["SCD"]}
    else:
        changes = {flop: netlist.pins[flop]["Q"]}

    text = netlist.text
    for name in sorted(changes, key=lambda name: netlist.spans[name][0], reverse=True):
        start, end = netlist.spans[name]
        statement = text[start:end]
        net = changes[name]
        replaced, count = re.subn(r"\.SCD\s*\((\\\S+\s|[^()]*?)\s*\)", lambda _: f".SCD({net} )", statement)
        if count != 1:
            sys.exit(f"broken_chain: {scan_shift.plain(name)} has {count} scan inputs")
        text = text[:start] + replaced + text[end:]

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    open(args.out, "w").write(text)
    touched = ", ".join(scan_shift.plain(name) for name in changes)
    print(f"broken_chain: chain {args.chain}, {args.mode} at flop {args.position} ({touched}), written to {args.out}")


if __name__ == "__main__":
    main()
