#!/usr/bin/env python3
"""Steady window of the workload run, for sign-off's power check.

Builds the top-level testbench with a probe bound into it (scripts/steady_window.sv), runs
+test=workload, and prints the window from the first word of output block 2 to the first word
of the last block but one, the blocks over which the bench measures throughput. With --config
it also compares the window with [power] from_ns and to_ns of a sign-off configuration, and
fails unless both agree within one picosecond. It fails on a bench that does not pass, on a
missing block and on a log it cannot read.
"""
import argparse
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PERIOD_NS = 12.82


def fail(message):
    print(f"steady_window: FAIL, {message}")
    sys.exit(1)


def run_bench(build, cases):
    os.makedirs(build, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "2", "--timescale", "1ns/1ps", "-Wno-fatal",
               "-f", "tb/bench.f", "scripts/steady_window.sv", "--top-module", "toadflax_tb",
               "-Mdir", os.path.join(build, "obj"), "-o", "toadflax_tb"]
    with open(os.path.join(build, "build.log"), "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"the bench did not build, see {build}/build.log")
    result = subprocess.run([os.path.join(build, "obj", "toadflax_tb"), "+test=workload", f"+cases={cases}",
                             f"+period_ns={PERIOD_NS}"], cwd=ROOT, capture_output=True, text=True)
    with open(os.path.join(build, "workload.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    return result.returncode, result.stdout


def window(text):
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        fail("the workload run did not pass")
    starts = {}
    for line in text.splitlines():
        found = re.fullmatch(r"STEADY_WINDOW block (\d+) first_word_ns ([0-9.]+)", line.strip())
        if found:
            block = int(found.group(1))
            if block in starts:
                fail(f"block {block} started twice")
            starts[block] = float(found.group(2))
        elif line.startswith("STEADY_WINDOW"):
            fail(f"unparsed line: {line}")
    total = re.search(r"final status: (\d+) symbols, (\d+) blocks", text)
    if not total:
        fail("no final status line in the workload run")
    blocks = int(total.group(2))
    first, last = 2, blocks - 2
    for block in (first, last):
        if block not in starts:
            fail(f"no first word seen for block {block} of {blocks}")
    if sorted(starts) != list(range(blocks)):
        fail(f"blocks seen {min(starts)}..{max(starts)} ({len(starts)}), final status says {blocks}")
    cycles = round((starts[last] - starts[first]) / PERIOD_NS)
    return first, last, blocks, starts[first], starts[last], cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build/steady_window", help="build folder of the probed bench")
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests/cases"))
    parser.add_argument("--log", help="read this probed workload log instead of running the bench")
    parser.add_argument("--config", help="sign-off configuration whose [power] window must match")
    args = parser.parse_args()

    if args.log:
        with open(args.log) as handle:
            text = handle.read()
    else:
        status, text = run_bench(os.path.abspath(args.build), args.cases)
        if status != 0:
            fail(f"the workload run exited with {status}")
    first, last, blocks, from_ns, to_ns, cycles = window(text)
    print(f"steady_window: {blocks} blocks; block {first} first word at {from_ns:.3f} ns, "
          f"block {last} first word at {to_ns:.3f} ns, {cycles} core cycles")
    print(f"from_ns = {from_ns:.3f}")
    print(f"to_ns = {to_ns:.3f}")
    if args.config:
        with open(args.config, "rb") as handle:
            power = tomllib.load(handle).get("power", {})
        for key, value in (("from_ns", from_ns), ("to_ns", to_ns)):
            if key not in power:
                fail(f"{args.config} has no [power] {key}")
            if abs(power[key] - value) > 0.001:
                fail(f"{args.config} has [power] {key} = {power[key]}, the run gives {value:.3f}")
        print(f"steady_window: PASS, {args.config} holds the window")


if __name__ == "__main__":
    main()
