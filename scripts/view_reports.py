#!/usr/bin/env python3
# Sign-off reports beside the views
import argparse
import json
import re
import shutil
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
CLOCKS = {"core_clk": "clk", "apb_clk": "apb_clk"}
RAILS = ["VPWR", "VGND"]
PORT_GROUPS = [("resets", r"(apb_)?rst_n"), ("s_axis_*", r"s_axis_\w+(\[\d+\])?"),
               ("bit_*", r"bit_\w+(\[\d+\])?"), ("apb_*", r"apb_\w+(\[\d+\])?"), ("irq", r"irq"),
               ("scan_*", r"scan_\w+(\[\d+\])?")]
SRAM = re.compile(r"sky130_sram_|u_\w+_mem_\w+\.u_macro/")


class Missing(Exception):
    pass


def read(path):
    if not path.is_file():
        raise Missing(f"{path} is missing")
    return path.read_text(errors="replace")


def copy(source, target):
    if not source.is_file():
        raise Missing(f"{source} is missing")
    shutil.copy(source, target)


def worst_path(path):
    """Worst path of a report_checks report: slack, start, end, group, and whether an SRAM is on it."""
    paths = []
    for block in re.split(r"^(?=Startpoint: )", read(path), flags=re.MULTILINE)[1:]:
        start = re.search(r"^Startpoint: (\S+)", block, re.MULTILINE)
        end = re.search(r"^Endpoint: (\S+)", block, re.MULTILINE)
        group = re.search(r"^Path Group: (.+)$", block, re.MULTILINE)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.MULTILINE)
        if start and end and group and slack:
            paths.append((float(slack.group(1)), start.group(1), end.group(1), group.group(1).strip(),
                          bool(SRAM.search(block))))
    if not paths:
        raise Missing(f"{path} has no path with a slack")
    return min(paths)


def port_slacks(path, ports):
    """Worst slack of each port group and side from the sign-off's endpoint table."""
    worst = {}
    for line in read(path).splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or len(fields) < 7:
            continue
        side, check, slack, end, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
        if "output" in check and end in ports:
            port, other, direction = end, start, "output"
        elif start in ports and check in ("setup", "hold"):
            port, other, direction = start, end, "input"
        else:
            continue
        for group, pattern in PORT_GROUPS:
            if re.fullmatch(pattern, port):
                key = (group, direction, "setup" if side == "max" else "hold")
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, port, bool(SRAM.search(other)))
                break
    if not worst:
        raise Missing(f"{path} has no port slack")
    return worst


def ir_drop(path):
    text = read(path)
    drop = re.search(r"Worstcase IR drop:\s*([\d.eE+-]+)\s*V", text)
    share = re.search(r"Percentage drop\s*:\s*([\d.]+)\s*%", text)
    if not drop or not share:
        raise Missing(f"{path} has no worst-case drop")
    return float(drop.group(1)) * 1000.0, float(share.group(1))


def figure(figures, name):
    if name not in figures:
        raise Missing(f"report.json has no figure {name}")
    return figures[name]


def check_items(report, check):
    if check not in report.get("checks", {}):
        raise Missing(f"report.json has no check {check}")
    return {item["name"]: item["text"] for item in report["checks"][check]["items"]}


def gather(signoff, out):
    report = json.loads(read(signoff / "report.json"))
    if report.get("verdict") != "PASS":
        print(f"view_reports: note, the sign-off verdict is {report.get('verdict')}")
    figures = report.get("figures", {})
    summary = {"verdict": report.get("verdict"), "paths": [], "ports": [], "clocks": [], "ir": [],
               "wire_capacitance_pf": {}, "die_um": [figure(figures, "die_width_um"), figure(figures, "die_height_um")]}

    # Copy the path reports and take the worst of each
    for mode in MODES:
        for corner in CORNERS:
            folder = signoff / "timing" / mode / corner
            target = out / "timing" / mode / corner
            target.mkdir(parents=True, exist_ok=True)
            for name in ("setup.rpt", "hold.rpt"):
                copy(folder / name, target / name)
            for side, name in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
                slack, start, end, group, sram = worst_path(folder / name)
                signed = figure(figures, f"{side}_slack_{mode}_{corner}_ns")
                if abs(signed - slack) > 0.001:
                    raise Missing(f"{folder / name} gives {slack} ns where report.json has {signed} ns")
                summary["paths"].append({"mode": mode, "corner": corner, "side": side, "slack_ns": slack,
                                         "start": start, "end": end, "group": group, "estimate": sram})
            print(f"view_reports: {mode} {corner} paths read")

    # Port slack against the budgets
    for mode in MODES:
        for corner in CORNERS:
            table = signoff / "timing" / mode / corner / "sta.tsv"
            ports = set(re.findall(r"^port\t(\S+)\t", read(table), re.MULTILINE))
            for (group, direction, side), (slack, port, sram) in sorted(port_slacks(table, ports).items()):
                summary["ports"].append({"mode": mode, "corner": corner, "group": group, "direction": direction,
                                         "side": side, "slack_ns": slack, "port": port, "estimate": sram})

    # Clock latency and skew at the port registers
    items = check_items(report, "clocks")
    for corner in CORNERS:
        for clock in CLOCKS:
            text = items.get(f"port_skew/func/{corner}/{clock}", "")
            skew = re.match(r"(-?[\d.]+) ns", text)
            if not skew:
                raise Missing(f"report.json has no port skew of {clock} at {corner}")
            summary["clocks"].append({"corner": corner, "clock": clock, "port": CLOCKS[clock],
                                      "latency_ns": figure(figures, f"clock_arrival_{clock}_func_{corner}_ns"),
                                      "skew_ns": float(skew.group(1))})

    # Static drop of each rail
    (out / "ir").mkdir(parents=True, exist_ok=True)
    limit = check_items(report, "ir")
    for rail in RAILS:
        copy(signoff / "ir" / f"{rail}.log", out / "ir" / f"{rail}.log")
        drop_mv, share = ir_drop(signoff / "ir" / f"{rail}.log")
        where = re.search(r" at (.+)$", limit.get(f"drop/{rail}", ""))
        summary["ir"].append({"rail": rail, "drop_mv": drop_mv, "drop_pct": share,
                              "worst_at": where.group(1) if where else "", "estimate": True})

    for corner in CORNERS:
        summary["wire_capacitance_pf"][corner] = figure(figures, f"wire_capacitance_{corner}_pf")
    return summary


def write_text(summary, path):
    lines = [f"Sign-off figures of the hand-off views (verdict {summary['verdict']})", "",
             "Estimates (*) rest on the SRAMs' typical-only timing and power views.", "",
             "Worst paths", "",
             f"{'mode':6} {'corner':13} {'side':5} {'slack ns':>9}  path"]
    for worst in summary["paths"]:
        mark = "*" if worst["estimate"] else " "
        lines.append(f"{worst['mode']:6} {worst['corner']:13} {worst['side']:5} {worst['slack_ns']:9.3f}{mark} "
                     f"{worst['start']} to {worst['end']} ({worst['group']})")
    lines += ["", "Port slack against the budgets", "",
              f"{'mode':6} {'corner':13} {'group':9} {'dir':6} {'side':5} {'slack ns':>9}  worst port"]
    for port in summary["ports"]:
        mark = "*" if port["estimate"] else " "
        lines.append(f"{port['mode']:6} {port['corner']:13} {port['group']:9} {port['direction']:6} {port['side']:5} "
                     f"{port['slack_ns']:9.3f}{mark} {port['port']}")
    lines += ["", "Clock latency and skew at the port registers (func)", "",
              f"{'corner':13} {'clock':9} {'latency ns':>10} {'skew ns':>8}"]
    for clock in summary["clocks"]:
        lines.append(f"{clock['corner']:13} {clock['clock']:9} {clock['latency_ns']:10.3f} {clock['skew_ns']:8.3f}")
    lines += ["", "Static IR drop", "", f"{'rail':5} {'drop mV':>8} {'drop %':>7}  worst at"]
    for rail in summary["ir"]:
        lines.append(f"{rail['rail']:5} {rail['drop_mv']:8.2f}* {rail['drop_pct']:6.3f}  {rail['worst_at']}")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Gather the sign-off's timing and IR reports beside the views")
    parser.add_argument("--signoff", default="build/signoff/toadflax_demod")
    parser.add_argument("--out", default="build/views/reports")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        summary = gather(Path(args.signoff), out)
    except (Missing, OSError, ValueError, KeyError) as error:
        print(f"view_reports: FAIL, {error}")
        return 1
    (out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    write_text(summary, out / "summary.txt")
    estimates = sum(entry.get("estimate", False) for key in ("paths", "ports", "ir") for entry in summary[key])
    print(f"view_reports: PASS, {len(summary['paths'])} worst paths, {len(summary['ports'])} port groups, "
          f"{len(summary['clocks'])} clock figures, {len(summary['ir'])} rails ({estimates} estimates) in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
