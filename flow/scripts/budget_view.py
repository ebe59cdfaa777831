#!/usr/bin/env python3
# ------------------------------------------------------------------
# budget_view.py
# Partition Liberty whose arcs state the port budgets
# ------------------------------------------------------------------
#
# budget_view.py LIBERTY ARRIVALS UNCERTAINTY DERATE OUT
# budget_view.py --hold LIBERTY ARRIVALS UNCERTAINTY DERATE OUT
#
# Rewrites the partition's view so that timing the top with it holds each
# pin to the partition's budget (ARRIVALS, from budget_view.tcl).
#
# Setup (the slow view; SIDE=max arrivals, the setup uncertainty, the late
# derate): an input's setup arc becomes period - uncertainty - arrival,
# where the top applies the same uncertainty again. A clock-to-output arc
# takes at least the latest arrival that the output delay allows, divided
# by the late derate that the top applies to it. Hold arcs stay as they are.
#
# Hold (--hold, the fast view; SIDE=min arrivals, the hold uncertainty, the
# early derate): an input's hold arc at each edge becomes at least the
# earliest arrival that the partition assumes less the uncertainty, which
# the top applies again. A clock-to-output arc takes at most the earliest
# arrival that the output's minimum delay allows, divided by the early
# derate. Setup arcs stay as they are.
#
# The top's flow, its repair round and the ECO rounds time the partition
# with both views, so that their repair keeps the partition's budgets.
# Generated files say so in their header.

import re
import sys


def main():
    usage = "usage: budget_view.py [--hold] LIBERTY ARRIVALS UNCERTAINTY DERATE OUT"
    hold = sys.argv[1:2] == ["--hold"]
    args = sys.argv[2:] if hold else sys.argv[1:]
    if len(args) != 5:
        raise SystemExit(usage)
    try:
        uncertainty, derate = float(args[2]), float(args[3])
    except ValueError:
        raise SystemExit(usage)
    if hold:
        hold_view(args[0], args[1], uncertainty, derate, args[4])
        return
    liberty, arrivals_path, out = args[0], args[1], args[4]
    period = None
    arrivals = {}
    required = {}
    unbudgeted = set()
    with open(arrivals_path) as handle:
        for line in handle:
            found = re.match(r"# port arrival_ns \(period ([0-9.]+) ns\)", line)
            if found:
                period = float(found.group(1))
                continue
            fields = line.split()
            if len(fields) == 3 and fields[2] == "required":
                required[fields[0]] = float(fields[1])
                continue
            if len(fields) != 2:
                raise SystemExit(f"budget_view: unparsed line in {arrivals_path}: {line.rstrip()}")
            if fields[1] == "none":
                unbudgeted.add(fields[0])
            else:
                arrivals[fields[0]] = float(fields[1])
    if period is None or not arrivals:
        raise SystemExit(f"budget_view: no period or no arrivals in {arrivals_path}")

    text = open(liberty).read()
    lines = text.split("\n")
    result = []
    pin = None
    in_delay = False
    depth_at_pin = None
    depth = 0
    in_setup = False
    in_output = False
    replaced = set()
    raised = set()
    for line in lines:
        found = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if found:
            pin = found.group(1)
            depth_at_pin = depth
        if pin and "timing_type : setup_rising" in line:
            in_setup = True
        if pin in required and "timing_type : rising_edge" in line:
            in_output = True
        if in_output and re.match(r"\s*(cell_rise|cell_fall)\(", line):
            in_delay = True
        elif in_output and re.match(r"\s*(rise|fall)_transition\(", line):
            in_delay = False
        if in_output and in_delay and re.match(r'\s*values\("[-0-9., ]+"\);', line):
            floor = required[pin] / derate
            values = [float(v) for v in re.search(r'values\("([^"]+)"\)', line).group(1).split(",")]
            text = ",".join(f"{max(v, floor):.5f}" for v in values)
            line = re.sub(r'values\("[^"]+"\)', f'values("{text}")', line)
            raised.add(pin)
        if in_setup and re.match(r'\s*values\("[-0-9.]+"\);', line):
            if pin in unbudgeted:
                result.append(line)
                depth += line.count("{") - line.count("}")
                continue
            if pin not in arrivals:
                raise SystemExit(f"budget_view: no budget for {pin}")
            value = period - uncertainty - arrivals[pin]
            line = re.sub(r'values\("[-0-9.]+"\)', f'values("{value:.5f}")', line)
            replaced.add(pin)
        depth += line.count("{") - line.count("}")
        if (in_setup or in_output) and line.strip() == "}" and depth <= (depth_at_pin or 0) + 1:
            in_setup = False
            in_output = False
            in_delay = False
        if pin is not None and depth <= depth_at_pin:
            pin = None
        result.append(line)
    missing = sorted(set(arrivals) - replaced) + sorted(set(required) - raised)
    if missing:
        raise SystemExit(f"budget_view: {len(missing)} inputs with a budget have no setup arc: {' '.join(missing[:8])}")
    header = ("/* Generated by flow/scripts/budget_view.py from write_timing_model's view: each input's setup arc\n"
              f"   is the period less {uncertainty} ns and the arrival that the partition's constraints assume, and each\n"
              "   clock-to-output delay is at least what the output delay allows, so that timing the top with it\n"
              "   holds the partition's port budgets. */")
    with open(out, "w") as handle:
        handle.write(header + "\n" + "\n".join(result))
    kept = " ".join(sorted(unbudgeted))
    print(f"budget_view: {len(replaced)} setup arcs and {len(raised)} output arcs from the budgets in {out};"
          f" kept as written for {kept or 'none'} (constant in func mode)")


def hold_arrivals(path):
    """Earliest arrival per edge of each input, and earliest allowed arrival
    per edge of each output (None where an edge has no path)."""
    arrivals, required, unbudgeted = {}, {}, set()
    header = False
    with open(path) as handle:
        for line in handle:
            if re.match(r"# port rise_ns fall_ns \(period [0-9.]+ ns, earliest\)", line):
                header = True
                continue
            fields = line.split()
            if len(fields) == 2 and fields[1] == "none":
                unbudgeted.add(fields[0])
                continue
            if len(fields) not in (3, 4) or (len(fields) == 4 and fields[3] != "required"):
                raise SystemExit(f"budget_view: unparsed line in {path}: {line.rstrip()}")
            try:
                times = {edge: (None if value == "-" else float(value))
                         for edge, value in zip(("rise", "fall"), fields[1:3])}
            except ValueError:
                raise SystemExit(f"budget_view: unparsed line in {path}: {line.rstrip()}")
            (required if len(fields) == 4 else arrivals)[fields[0]] = times
    if not header or not arrivals or not required:
        raise SystemExit(f"budget_view: {path} has no earliest-arrival header, inputs or outputs")
    return arrivals, required, unbudgeted


def hold_view(liberty, arrivals_path, uncertainty, derate, out):
    arrivals, required, unbudgeted = hold_arrivals(arrivals_path)
    result = []
    pin = None
    depth = 0
    depth_at_pin = None
    group = None       # "hold" or "output" while inside such a timing group
    depth_at_group = None
    table = None       # the constraint or delay table's edge
    raised = {}
    lowered = {}
    for line in open(liberty).read().split("\n"):
        found = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if found:
            pin = found.group(1)
            depth_at_pin = depth
        if pin and re.match(r"\s*timing\(\)\s*\{", line):
            depth_at_group = depth
        if pin in arrivals and "timing_type : hold_rising" in line:
            group = "hold"
        if pin in required and "timing_type : rising_edge" in line:
            group = "output"
        found = re.match(r"\s*(rise|fall)_constraint\(", line) or re.match(r"\s*cell_(rise|fall)\(", line)
        if found:
            table = found.group(1)
        elif re.match(r"\s*(rise|fall)_transition\(", line):
            table = None
        values = re.search(r'values\("([^"]+)"\)', line)
        if group and table and values:
            floats = [float(v) for v in values.group(1).split(",")]
            if group == "hold" and arrivals[pin][table] is not None:
                floor = arrivals[pin][table] - uncertainty
                text = ",".join(f"{max(v, floor):.5f}" for v in floats)
                raised.setdefault(pin, set()).add(table)
            elif group == "output" and required[pin][table] is not None:
                ceiling = required[pin][table] / derate
                text = ",".join(f"{min(v, ceiling):.5f}" for v in floats)
                lowered.setdefault(pin, set()).add(table)
            else:
                text = values.group(1)
            line = line[:values.start(1)] + text + line[values.end(1):]
        depth += line.count("{") - line.count("}")
        if depth_at_group is not None and depth <= depth_at_group:
            group = None
            table = None
            depth_at_group = None
        if pin is not None and depth <= depth_at_pin:
            pin = None
        result.append(line)

    def missing(budgets, done):
        return sorted(f"{name}:{edge}" for name, times in budgets.items() for edge, time in times.items()
                      if time is not None and edge not in done.get(name, set()))
    absent = missing(arrivals, raised) + missing(required, lowered)
    if absent:
        raise SystemExit(f"budget_view: {len(absent)} budgeted pin edges have no hold or clock-to-output arc: "
                         f"{' '.join(absent[:8])}")
    header = ("/* Generated by flow/scripts/budget_view.py --hold from write_timing_model's fast view: each input's\n"
              f"   hold arc is at least the earliest arrival that the partition's constraints assume less {uncertainty} ns,\n"
              "   and each clock-to-output delay at most the earliest arrival that the output's minimum delay allows,\n"
              "   so that timing the top with it holds the partition's port budgets. */")
    with open(out, "w") as handle:
        handle.write(header + "\n" + "\n".join(result))
    kept = " ".join(sorted(unbudgeted))
    print(f"budget_view: {len(raised)} hold arcs and {len(lowered)} output arcs from the budgets in {out};"
          f" kept as written for {kept or 'none'} (constant in func mode)")


if __name__ == "__main__":
    main()
