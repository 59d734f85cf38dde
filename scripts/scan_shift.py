#!/usr/bin/env python3
# Scan shift check
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

CHAINS = 9
APB_CHAIN = 8
CLOCK_PORTS = {"core_clk": "clk", "apb_clk": "apb_clk"}
TESTBENCH = "scan_shift_tb"
# Spare cells stand outside the chains (spare_prefix in flow/settings.tcl), but for the spare
# flops that a metal-only change uses, which join chains of their own clock
SPARE_PREFIX = "spare_"

BUFFER = re.compile(r"__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|probec?_p)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", re.DOTALL)


def plain(name):
    return name.replace("\\", "").strip()


class Netlist:
    """Scan flops, buffers and clock gates of a flat netlist, with their nets"""

    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.spans = {}
        self.loads = {}
        self.drivers = {}
        self.text = open(path).read()
        body = re.search(r"\bmodule\b.*?\);(.*)\bendmodule\b", self.text, re.DOTALL)
        if not body:
            raise ValueError(f"no module in {path}")
        offset = body.start(1)
        for statement in re.finditer(r"[^;]+;", body.group(1)):
            self.add(statement.group(0)[:-1], offset + statement.start())

    def add(self, statement, start):
        assign = ASSIGN.match(statement)
        if assign:
            target, source = assign.group(1).strip(), assign.group(2).strip()
            self.loads.setdefault(source, []).append(("assign", target))
            self.drivers[target] = ("assign", source)
            return
        instance = INSTANCE.match(statement)
        if not instance:
            return
        cell, name = instance.group(1), instance.group(2).strip()
        if cell in ("input", "output", "wire", "inout", "module"):
            return
        pins = {pin: net.strip() for pin, net in PIN.findall(instance.group(3))}
        if "SCD" in pins:
            kind = "flop"
        elif BUFFER.search(cell):
            kind = "buffer"
        elif INVERTER.search(cell):
            kind = "inverter"
        elif CLOCK_GATE.search(cell):
            kind = "gate"
        else:
            kind = "other"
        self.cells[name] = (cell, kind)
        self.spans[name] = (start, start + len(statement))
        if kind == "other":
            return
        self.pins[name] = pins
        outputs = {"flop": ("Q", "Q_N"), "buffer": ("X",), "inverter": ("Y",), "gate": ("GCLK",)}[kind]
        for pin, net in pins.items():
            if pin in outputs:
                self.drivers[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    def flops(self):
        return [name for name, (_, kind) in self.cells.items() if kind == "flop"]

    def gates(self):
        return [name for name, (_, kind) in self.cells.items() if kind == "gate"]

    def reach(self, net, parity=0):
        """Pins and nets that a net reaches through buffers, inverters and assigns"""
        found = []
        stack = [(net, parity)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            found.append(("net", net, parity))
            for name, pin in self.loads.get(net, []):
                if name == "assign":
                    stack.append((pin, parity))
                    continue
                kind = self.cells[name][1]
                # A repeater whose output drives nothing ends the path
                if kind == "buffer" and pin == "A":
                    if "X" in self.pins[name]:
                        stack.append((self.pins[name]["X"], parity))
                elif kind == "inverter" and pin == "A":
                    if "Y" in self.pins[name]:
                        stack.append((self.pins[name]["Y"], parity ^ 1))
                else:
                    found.append((name, pin, parity))
        return found

    def clock_port(self, flop):
        """Port that clocks a flop, traced back through buffers and clock gates"""
        net = self.pins[flop].get("CLK")
        for _ in range(64):
            if net is None:
                return None
            if net in CLOCK_PORTS.values():
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return None
            name, pin = driver
            if name == "assign":
                net = pin
                continue
            kind = self.cells[name][1]
            if kind in ("buffer", "inverter"):
                net = self.pins[name]["A"]
            elif kind == "gate":
                net = self.pins[name]["CLK"]
            else:
                return None
        return None


def trace_chain(netlist, chain, owner):
    """Flops from scan_in[chain] to the scan output, with the polarity at the output"""
    order = []
    net = f"scan_in[{chain}]"
    parity = 0
    while True:
        reached = netlist.reach(net, parity)
        scan_inputs = [(name, parity) for name, pin, parity in reached if pin == "SCD"]
        outputs = [(plain(net), parity) for kind, net, parity in reached
                   if kind == "net" and re.fullmatch(r"scan_out\[\d+\]", plain(net))]
        where = f"after {plain(order[-1])}" if order else f"at scan_in[{chain}]"
        if len(scan_inputs) > 1:
            return order, None, f"{len(scan_inputs)} scan inputs {where}"
        if scan_inputs and outputs:
            return order, None, f"both a scan input and {outputs[0][0]} {where}"
        if not scan_inputs:
            if not outputs:
                return order, None, f"no scan input or scan output {where}"
            port, parity = outputs[0]
            if port != f"scan_out[{chain}]":
                return order, None, f"ends at {port}"
            return order, parity, None
        flop, parity = scan_inputs[0]
        if flop in owner:
            return order, None, f"{plain(flop)} is already on chain {owner[flop]}"
        owner[flop] = chain
        order.append(flop)
        net = netlist.pins[flop].get("Q")
        if net is None:
            return order, None, f"{plain(flop)} has no Q net"


def read_expected(path):
    expected = {}
    for line in open(path):
        fields = line.split()
        if len(fields) >= 6 and fields[0] == "chain":
            expected[int(fields[1])] = {
                "clock": fields[2], "length": int(fields[3]),
                "first": plain(fields[4]), "last": plain(fields[5]),
            }
    return expected


def read_used_spares(path):
    """Instances and masters named in a metal-only change's spare report"""
    used = {}
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6 or not fields[0].startswith(SPARE_PREFIX):
            raise ValueError(f"unread line in {path}: {line.strip()[:80]}")
        used[fields[0]] = fields[1]
    if not used:
        raise ValueError(f"{path} names no used spare")
    return used


def kit_sources(pdk_root):
    kit = os.path.join(pdk_root, "sky130A", "libs.ref")
    sources = [
        os.path.join(kit, "sky130_fd_sc_hd", "verilog", "primitives.v"),
        os.path.join(kit, "sky130_fd_sc_hd", "verilog", "sky130_fd_sc_hd.v"),
    ]
    for sram in ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_1kbyte_1rw1r_8x1024_8",
                 "sky130_sram_2kbyte_1rw1r_32x512_8"):
        sources.append(os.path.join(kit, "sky130_sram_macros", "verilog", sram + ".v"))
    return sources


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--expected", required=True, help="chain report of the stitch")
    parser.add_argument("--out", required=True, help="folder for the chain list and the logs")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR", ""),
                        help="command that compiles and runs: SIMULATOR TOP ARGUMENT_FILE")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--used-spares", help="spare report of a metal-only change, whose spare flops must be on the chains")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    testbench = os.path.join(root, "tb", "scan_shift_tb.sv")
    pdk_root = os.environ.get("PDK_ROOT", "")
    if not pdk_root:
        sys.exit("scan_shift: FAIL, PDK_ROOT is not set")
    if not args.simulator:
        sys.exit("scan_shift: FAIL, no simulator given (--simulator or SIMULATOR)")
    simulator = shlex.split(args.simulator)
    if not shutil.which(simulator[0]):
        sys.exit(f"scan_shift: FAIL, simulator {simulator[0]} not found")
    sources = kit_sources(pdk_root) + [os.path.abspath(args.netlist), testbench]
    for path in sources + [args.expected] + ([args.used_spares] if args.used_spares else []):
        if not os.path.isfile(path):
            sys.exit(f"scan_shift: FAIL, missing {path}")
    used = {}
    if args.used_spares:
        try:
            used = read_used_spares(args.used_spares)
        except ValueError as error:
            sys.exit(f"scan_shift: FAIL, {error}")
    os.makedirs(args.out, exist_ok=True)

    # Trace the chains in the netlist
    start = time.time()
    print(f"scan_shift: reading {args.netlist}")
    netlist = Netlist(args.netlist)
    expected = read_expected(args.expected)
    flops = [flop for flop in netlist.flops() if not plain(flop).startswith(SPARE_PREFIX) or plain(flop) in used]
    spares = [flop for flop in netlist.flops() if plain(flop).startswith(SPARE_PREFIX) and plain(flop) not in used]
    used_flops = [flop for flop in flops if plain(flop) in used]
    print(f"scan_shift: {len(flops)} scan flops, {len(netlist.gates())} clock gates, {len(spares)} spare flops off the chains")
    if args.used_spares:
        print(f"scan_shift: {len(used)} used spares in {args.used_spares}, {len(used_flops)} of them flops for the chains")
    owner = {}
    traces = {}
    problems = {chain: [] for chain in range(CHAINS)}
    for chain in range(CHAINS):
        order, parity, error = trace_chain(netlist, chain, owner)
        traces[chain] = (order, parity)
        if error:
            problems[chain].append(error)
        reference = expected.get(chain)
        if reference is None:
            problems[chain].append("not in the chain report")
            continue
        if len(order) != reference["length"]:
            problems[chain].append(f"traced {len(order)} flops, stitched {reference['length']}")
        if order and plain(order[0]) != reference["first"]:
            problems[chain].append(f"first flop {plain(order[0])}, stitched {reference['first']}")
        if order and not error and plain(order[-1]) != reference["last"]:
            problems[chain].append(f"last flop {plain(order[-1])}, stitched {reference['last']}")

        # Every flop of the chain on the chain's clock port
        port = CLOCK_PORTS.get(reference["clock"])
        strays = [flop for flop in order if netlist.clock_port(flop) != port]
        if strays:
            problems[chain].append(f"{len(strays)} flops not clocked from {port}, such as {plain(strays[0])}")
    print(f"scan_shift: chains traced in {time.time() - start:.1f} s")

    # Flops on no chain, and scan enables that do not come from scan_en
    structure = []
    chained_spares = [flop for flop in spares if flop in owner]
    if chained_spares and args.used_spares:
        structure.append(f"{len(chained_spares)} spare flops on a chain that {args.used_spares} does not name, "
                         f"such as {plain(chained_spares[0])}")
    elif chained_spares:
        structure.append(f"{len(chained_spares)} spare flops on a chain, such as {plain(chained_spares[0])}")
    stranded = [flop for flop in flops if flop not in owner and flop not in used_flops]
    if stranded:
        structure.append(f"{len(stranded)} scan flops on no chain, such as {plain(stranded[0])}")
    stranded = [flop for flop in used_flops if flop not in owner]
    if stranded:
        structure.append(f"{len(stranded)} used spare flops on no chain, such as {plain(stranded[0])}")
    names = {plain(name): cell for name, (cell, kind) in netlist.cells.items()}
    for name, master in sorted(used.items()):
        if name not in names:
            structure.append(f"used spare {name} is not in the netlist")
        elif names[name] != master:
            structure.append(f"used spare {name} is a {names[name]}, the spare report says {master}")
    enabled = {name for name, pin, parity in netlist.reach("scan_en") if pin == "SCE" and parity == 0}
    unenabled = [name for name in flops + netlist.gates() if name not in enabled]
    if unenabled:
        structure.append(f"{len(unenabled)} scan enables not on scan_en, such as {plain(unenabled[0])}")
    if sum(reference["length"] for reference in expected.values()) != len(flops):
        structure.append(f"the chain report holds {sum(r['length'] for r in expected.values())} flops, "
                         f"the netlist {len(flops)}")

    # Chain list for the testbench, with the stitched lengths
    arguments = os.path.join(args.out, "scan_shift.f")
    with open(arguments, "w") as out:
        out.write("+define+FUNCTIONAL\n+define+UNIT_DELAY=\n")
        for path in sources:
            out.write(path + "\n")
        for chain in range(CHAINS):
            length = expected.get(chain, {"length": 1})["length"]
            out.write(f"+length_{chain}={length}\n+invert_{chain}={traces[chain][1] or 0}\n")
        out.write(f"+seed={args.seed}\n")

    # Simulate, keeping the SRAM models' access messages out of the log
    log_path = os.path.join(args.out, "scan_shift.log")
    print(f"scan_shift: simulating, log in {log_path}")
    start = time.time()
    results = {}
    summary = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(simulator + [TESTBENCH, arguments], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, errors="replace")
        for line in process.stdout:
            if re.search(r"\s(Reading|Writing) ", line):
                continue
            log.write(line)
            if line.startswith("SCAN"):
                print("  " + line.rstrip())
                summary.append(line.rstrip())
            match = re.match(r"SCAN chain (\d+) \S+ length \d+ bits \d+ (PASS|FAIL)", line)
            if match:
                results[int(match.group(1))] = match.group(2)
        status = process.wait()
    seconds = time.time() - start
    print(f"scan_shift: simulation took {seconds:.1f} s, exit {status}")

    # Per-chain table
    failed = 0
    report_path = os.path.join(args.out, "scan_chains.rpt")
    with open(report_path, "w") as report:
        header = f"{'chain':>5}  {'clock':8}  {'length':>6}  {'traced':>6}  {'polarity':8}  {'structure':9}  shift"
        print(header)
        report.write(header + "\n")
        for chain in range(CHAINS):
            order, parity = traces[chain]
            reference = expected.get(chain, {"clock": "?", "length": 0})
            polarity = "?" if parity is None else ("inverted" if parity else "true")
            shape = "FAIL" if problems[chain] else "PASS"
            shift = results.get(chain, "NONE")
            if shape != "PASS" or shift != "PASS":
                failed += 1
            line = (f"{chain:>5}  {reference['clock']:8}  {reference['length']:>6}  {len(order):>6}  "
                    f"{polarity:8}  {shape:9}  {shift}")
            print(line)
            report.write(line + "\n")
            for problem in problems[chain]:
                print(f"       chain {chain}: {problem}")
                report.write(f"       {problem}\n")
        for problem in structure:
            print(f"scan_shift: {problem}")
            report.write(problem + "\n")

    passed = failed == 0 and not structure and status == 0 and "SCAN PASS" in summary
    if status != 0 and not results:
        print(f"scan_shift: the simulation ended without results, see {log_path}")
    print(f"scan_shift: {'PASS' if passed else 'FAIL'}, {CHAINS - failed} of {CHAINS} chains pass")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
