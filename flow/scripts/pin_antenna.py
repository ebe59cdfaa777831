#!/usr/bin/env python3
# ------------------------------------------------------------------
# pin_antenna.py
# Antenna areas of a level's pins from its cells
# ------------------------------------------------------------------

import re
import sys

USAGE = "usage: pin_antenna.py ABSTRACT.lef LOADS CELLS.lef [--unread PIN ...]"


def cell_areas(path):
    areas = {}
    antenna_cells = set()
    macro = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif words[0] == "CLASS" and "ANTENNACELL" in words and macro:
                antenna_cells.add(macro)
            elif words[0] == "PIN" and macro:
                pin = words[1]
                areas[(macro, pin)] = [0.0, 0.0]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and pin:
                index = 0 if words[0] == "ANTENNAGATEAREA" else 1
                areas[(macro, pin)][index] += float(words[1])
    return areas, antenna_cells


def pin_areas(path, areas, antenna_cells):
    result = {}
    with open(path) as loads:
        for line in loads:
            words = line.split()
            if not words:
                continue
            gate = diff = 0.0
            for load in words[1:]:
                macro, _, pin = load.rpartition("/")
                if (macro, pin) not in areas:
                    raise SystemExit(f"pin_antenna: {load} on {words[0]} is not in the cell LEF")
                load_gate, load_diff = areas[(macro, pin)]
                if macro not in antenna_cells:
                    gate += load_gate
                diff += load_diff
            result[words[0]] = (gate, diff)
    return result


def main():
    args = sys.argv[1:]
    unread = set()
    if "--unread" in args:
        cut = args.index("--unread")
        unread = set(args[cut + 1:])
        args = args[:cut]
        if not unread:
            raise SystemExit(USAGE)
    if len(args) != 3:
        raise SystemExit(USAGE)
    abstract, loads, cells = args
    areas, antenna_cells = cell_areas(cells)
    pins = pin_areas(loads, areas, antenna_cells)
    unknown = sorted(unread - set(pins))
    if unknown:
        raise SystemExit(f"pin_antenna: unread pins {' '.join(unknown)} are not in {loads}")

    # The abstract states no antenna areas, so the top's router and checker
    # would see each pin as bare metal. Each pin gets the gate area of the
    # partition's cells on its net and the diffusion of its drivers and diodes.
    out = []
    pin = None
    written = 0
    skipped = 0
    with open(abstract) as lef:
        for line in lef:
            out.append(line)
            words = line.split()
            if len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and pin:
                if pin not in pins:
                    raise SystemExit(f"pin_antenna: pin {pin} has no entry in {loads}")
                gate, diff = pins[pin]
                if pin in unread:
                    # An input that the level leaves unread (listed in its
                    # sign-off configuration) reaches no cell: no areas
                    if words[1] != "INPUT" or gate != 0.0 or diff != 0.0:
                        raise SystemExit(f"pin_antenna: {pin} is listed as unread but reaches cells")
                    skipped += 1
                    pin = None
                    continue
                if words[1] == "INPUT" and gate == 0.0:
                    raise SystemExit(f"pin_antenna: input {pin} reaches no gate")
                indent = re.match(r"\s*", line).group(0)
                if gate > 0.0:
                    out.append(f"{indent}ANTENNAGATEAREA {gate:.4f} ;\n")
                if diff > 0.0:
                    out.append(f"{indent}ANTENNADIFFAREA {diff:.4f} ;\n")
                written += 1
                pin = None
    if written == 0:
        raise SystemExit(f"pin_antenna: no pin found in {abstract}")
    if skipped != len(unread):
        raise SystemExit(f"pin_antenna: {skipped} of {len(unread)} unread pins found in {abstract}")
    with open(abstract, "w") as lef:
        lef.writelines(out)
    print(f"pin_antenna: antenna areas on {written} pins of {abstract}, {skipped} unread pins without")


if __name__ == "__main__":
    main()
