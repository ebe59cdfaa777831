#!/usr/bin/env python3
# ------------------------------------------------------------------
# triage_paths.py
# Near-critical paths of a sign-off run, grouped by unit
# ------------------------------------------------------------------

import argparse
import json
import re
from collections import defaultdict
from pathlib import Path

# ------------------------------------------------------------------
# Units by instance name
# ------------------------------------------------------------------

UNITS = {
    "dpm": {
        "u_split": "dpm_split", "u_arb": "dpm_arb", "u_xbar": "dpm_xbar",
        "u_bank": "dpm_bank", "u_host": "dpm_host", "u_track": "dpm_track",
        "u_regs": "dpm_regs", "u_mbist": "dpm_mbist", "u_apb": "dpm_apb",
        "u_rst_sync": "dpm_rst_sync", "u_chan0": "u_chan0", "u_chan1": "u_chan1",
    },
    "dpm_chan": {
        "u_rx": "u_rx", "u_tx": "u_tx", "u_ring": "u_ring",
        "u_rx_icg": "dpm_chan", "u_tx_icg": "dpm_chan", "u_ring_icg": "dpm_chan",
    },
}
PARTITIONS = ("u_chan0", "u_chan1")
CHECKS = {"max": "setup", "min": "hold"}
RESET_ROLES = ("recovery", "removal")


def fail(path, message):
    raise SystemExit(f"triage_paths: {path}: {message}")


def unit_of(name, top, unmapped):
    parts = name.split("/")
    first = parts[0].rsplit(".", 1)[-1]
    unit = UNITS[top].get(first)
    # Yosys names a register after its RTL signal with a $_ cell suffix
    if unit is None and len(parts) == 1 and "$_" in name:
        return top
    if unit is None:
        unmapped.add(name)
        return "unmapped"
    if unit in PARTITIONS and len(parts) > 2 and parts[1] in UNITS["dpm_chan"]:
        return f"{unit}/{UNITS['dpm_chan'][parts[1]]}"
    return unit


def port_group(name):
    return re.sub(r"\[\d+\]$", "[*]", name)


# ------------------------------------------------------------------
# Reading the reports
# ------------------------------------------------------------------

def read_corners(folder):
    report_path = folder / "report.json"
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        fail(report_path, f"cannot read: {error}")
    slack = report.get("checks", {}).get("slack")
    if slack is None:
        fail(report_path, "no slack check; run signoff with the timing group")
    listed = []
    for item in slack.get("items", []):
        fields = item.get("name", "").split("/")
        if len(fields) != 3:
            fail(report_path, f"slack item {item.get('name')!r} is not CHECK/MODE/CORNER")
        if (fields[1], fields[2]) not in listed:
            listed.append((fields[1], fields[2]))
    if not listed:
        fail(report_path, "the slack check lists no mode or corner")
    timing = folder / "timing"
    found = sorted((path.parent.name, path.name) for path in timing.glob("*/*") if path.is_dir())
    top = report.get("top")
    if top not in UNITS:
        fail(report_path, f"no unit table for the top {top!r}")
    return top, listed + [corner for corner in found if corner not in listed]


def read_paths(path):
    paths = []
    masters = {}
    clocks = defaultdict(set)
    port_clocks = defaultdict(set)
    worst = set()
    ended = False
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(path, f"cannot read: {error}")
    if not lines:
        fail(path, "empty")

    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        where = f"line {number}"
        if ended:
            fail(path, f"{where}: text after the end row")
        if not re.fullmatch(r"[a-z_]+", kind):
            fail(path, f"{where}: cannot parse {line[:80]!r}")
        try:
            if kind == "slack":
                side, role, is_port, value, end, start = fields[1:]
                if side not in CHECKS or is_port not in ("0", "1"):
                    raise ValueError
                paths.append((CHECKS[side], role, is_port == "1", float(value), end, start))
            elif kind == "worst":
                side, value = fields[1:]
                float(value)
                worst.add(side)
            elif kind == "cell":
                float(fields[2])
                for instance in fields[3:]:
                    masters[instance] = fields[1]
            elif kind == "sink":
                clock, pin, latency = fields[1:]
                float(latency)
                clocks[pin.rsplit("/", 1)[0]].add(clock)
            elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
                clock = fields[fields.index("-clock") + 1]
                if not clock.startswith("clocks:") or not fields[-1].startswith("ports:"):
                    raise ValueError
                port_clocks[(fields[1], fields[-1][6:])].add(clock[7:])
            elif kind == "end":
                ended = True
        except (ValueError, IndexError):
            fail(path, f"{where}: cannot parse {line[:80]!r}")

    if not ended:
        fail(path, "no end row, so the report is cut short")
    if worst != set(CHECKS):
        fail(path, "a worst slack row is missing")
    return paths, masters, clocks, port_clocks


# ------------------------------------------------------------------
# Grouping
# ------------------------------------------------------------------

def classify(path, top, masters, clocks, port_clocks, unmapped):
    check, role, end_is_port, slack, end, start = path
    start_is_port = "/" not in start
    start_instance = start.rsplit("/", 1)[0]
    end_instance = end.rsplit("/", 1)[0]
    start_unit = port_group(start) if start_is_port else unit_of(start_instance, top, unmapped)
    end_unit = port_group(end) if end_is_port else unit_of(end_instance, top, unmapped)

    classes = []
    if start_is_port or end_is_port:
        classes.append("port")
    if any(masters.get(name, "").startswith("sky130_sram") for name in (start_instance, end_instance)):
        classes.append("SRAM")
    if "dlclkp" in masters.get(end_instance, ""):
        classes.append("clock gate")
    start_chan = start_unit.split("/")[0] if start_unit.split("/")[0] in PARTITIONS else None
    end_chan = end_unit.split("/")[0] if end_unit.split("/")[0] in PARTITIONS else None
    if start_chan != end_chan:
        classes.append("partition pin")
    launch = port_clocks[("set_input_delay", start)] if start_is_port else clocks[start_instance]
    capture = port_clocks[("set_output_delay", end)] if end_is_port else clocks[end_instance]
    if launch and capture and not launch & capture:
        classes.append("crossing")
    if end.endswith("/SCD"):
        classes.append("scan")
    if role in RESET_ROLES:
        classes.append("reset")
    return start_unit, end_unit, ", ".join(classes) or "internal"


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        cells = [cell.rjust(width) if column >= 6 else cell.ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Group the near-critical paths of a sign-off run by unit and class.")
    parser.add_argument("folder", type=Path, help="sign-off output folder, such as build/signoff/dpm")
    parser.add_argument("--margin", type=float, default=0.5, help="slack under which a path is listed, in ns")
    parser.add_argument("--rows", type=int, default=8, help="groups shown for each mode, corner and check")
    arguments = parser.parse_args()
    folder = arguments.folder
    if not folder.is_dir():
        fail(folder, "no such folder")
    top, corners = read_corners(folder)

    rows = [("Mode", "Corner", "Check", "Start", "End", "Class", "Paths", "Worst ns")]
    unmapped = set()
    for mode, corner in corners:
        report = folder / "timing" / mode / corner / "sta.tsv"
        if not report.is_file():
            fail(report, f"missing, while the run lists {mode} at {corner}")
        paths, masters, clocks, port_clocks = read_paths(report)
        for check in CHECKS.values():
            groups = defaultdict(list)
            for path in paths:
                if path[0] == check and path[3] < arguments.margin:
                    groups[classify(path, top, masters, clocks, port_clocks, unmapped)].append(path[3])
            ranked = sorted(groups.items(), key=lambda group: min(group[1]))
            if not ranked:
                rows.append((mode, corner, check, "none", "", "", "0", ""))
            for (start, end, classes), slacks in ranked[:arguments.rows]:
                rows.append((mode, corner, check, start, end, classes, str(len(slacks)), f"{min(slacks):.3f}"))
            rest = ranked[arguments.rows:]
            if rest:
                count = sum(len(slacks) for _, slacks in rest)
                rows.append((mode, corner, check, f"{len(rest)} more groups", "", "", str(count),
                             f"{min(min(slacks) for _, slacks in rest):.3f}"))

    print(f"Paths under {arguments.margin} ns of slack in {folder}, one for each endpoint")
    print()
    print("\n".join(table(rows)))
    if unmapped:
        names = sorted(unmapped)
        print()
        print(f"Not mapped to a unit: {len(names)} names, such as {', '.join(names[:5])}")


main()
