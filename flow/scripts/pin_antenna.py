#!/usr/bin/env python3
# ------------------------------------------------------------------
# pin_antenna.py
# Antenna areas of a level's pins from its cells
# ------------------------------------------------------------------

import re
import sys

USAGE = ("usage: pin_antenna.py ABSTRACT.lef LOADS CELLS.lef [--stubs TECH.lef STUBS] "
         "[--unread PIN ...]")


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


def smallest_driver_diff(path, areas, antenna_cells):
    """Smallest diffusion area of a cell output in the cell LEF."""
    outputs = set()
    macro = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "OUTPUT"] and pin and macro not in antenna_cells:
                outputs.add((macro, pin))
    diffs = [areas[key][1] for key in outputs if areas.get(key, [0.0, 0.0])[1] > 0.0]
    if not diffs:
        raise SystemExit(f"pin_antenna: no cell output with a diffusion area in {path}")
    return min(diffs)


def smallest_gate(areas, antenna_cells):
    """Smallest gate area of a cell input in the cell LEF."""
    gates = [area[0] for (macro, _), area in areas.items() if area[0] > 0.0 and macro not in antenna_cells]
    if not gates:
        raise SystemExit("pin_antenna: no cell input with a gate area in the cell LEF")
    return min(gates)


def ratio_tables(path):
    """Each routing layer's side-area ratio table: (diffusion, ratio) points."""
    tables = {}
    with open(path) as lef:
        text = lef.read()
    for block in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        layer, body = block.group(1), block.group(2)
        match = re.search(r"ANTENNADIFFSIDEAREARATIO\s+PWL\s*\((.*?)\)\s*;", body, re.S)
        if not match:
            continue
        points = [(float(a), float(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(1))]
        if len(points) < 2 or any(b[0] < a[0] or b[1] < a[1] for a, b in zip(points, points[1:])):
            raise SystemExit(f"pin_antenna: unreadable ratio table of {layer} in {path}")
        tables[layer] = points
    if not tables:
        raise SystemExit(f"pin_antenna: no side-area ratio table in {path}")
    return tables


def ratio_at(points, diff):
    """The table's ratio at a diffusion area (the last value beyond it)."""
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x0 <= diff <= x1:
            return y0 + (y1 - y0) * (diff - x0) / (x1 - x0) if x1 > x0 else y1
    return points[-1][1]


def diff_for(points, ratio):
    """The smallest diffusion area at which the table allows the ratio, or
    None where even no diffusion allows it (0.0)."""
    if ratio < points[0][1]:
        return None
    if ratio == points[0][1]:
        return 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if y0 < ratio <= y1:
            return x0 + (x1 - x0) * (ratio - y0) / (y1 - y0)
    return None


def read_stubs(path):
    """Side area of the level's own metal on each pin's net, by layer."""
    stubs = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if len(words) % 2 != 1:
                raise SystemExit(f"pin_antenna: unreadable line in {path}: {line.strip()}")
            stubs[words[0]] = {words[i]: float(words[i + 1]) for i in range(1, len(words), 2)}
    return stubs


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
    stubs = stub_file = None
    if "--stubs" in args:
        cut = args.index("--stubs")
        if len(args) != cut + 3:
            raise SystemExit(USAGE)
        tech, stub_file = args[cut + 1:]
        args = args[:cut]
    if len(args) != 3:
        raise SystemExit(USAGE)
    abstract, loads, cells = args
    areas, antenna_cells = cell_areas(cells)
    pins = pin_areas(loads, areas, antenna_cells)
    if stub_file is not None:
        stubs = read_stubs(stub_file)
        # The top's checker divides the top's metal on each layer by the gate
        # area that it sees; in the GDS the level's own metal on a pin's net
        # (its stub) adds to the top's. Each input states its cells' gate
        # area less the stub's side area over the rule's lowest ratio on a
        # net that a cell drives (the table's value at the smallest diffusion
        # of a cell output). Each output states the diffusion at which the
        # rule's ratio is lower than its drivers' by the stub's side area
        # over the smallest gate area of a cell input, the least that a top
        # net can load it with. A top net kept under the ratio so stays under
        # it with the stub, on each layer. Not covered: a top net without any
        # cell's diffusion into an input, and an output that loads only a
        # macro pin (the SRAMs' stated 0.06 um2 is under any cell's gate).
        tables = ratio_tables(tech)
        driver_diff = smallest_driver_diff(cells, areas, antenna_cells)
        limits = {layer: ratio_at(points, driver_diff) for layer, points in tables.items()}
        least_gate = smallest_gate(areas, antenna_cells)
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
                    # nor any metal of the level's own, which no area on a
                    # pin without a gate could state
                    if stubs is not None:
                        if pin not in stubs:
                            raise SystemExit(f"pin_antenna: pin {pin} has no entry in {stub_file}")
                        if any(side > 0.0 for side in stubs[pin].values()):
                            raise SystemExit(f"pin_antenna: unread pin {pin} has metal on its net, which no area can state")
                    skipped += 1
                    pin = None
                    continue
                if words[1] == "INPUT" and gate == 0.0:
                    raise SystemExit(f"pin_antenna: input {pin} reaches no gate")
                if stubs is not None and words[1] == "INPUT":
                    if pin not in stubs:
                        raise SystemExit(f"pin_antenna: pin {pin} has no entry in {stub_file}")
                    held = 0.0
                    for layer, side in stubs[pin].items():
                        if layer not in limits:
                            raise SystemExit(f"pin_antenna: layer {layer} of {pin} has no ratio table in {tech}")
                        held = max(held, side / limits[layer])
                    if held >= 0.5 * gate:
                        raise SystemExit(f"pin_antenna: the stub of {pin} takes {held:.4f} of its "
                                         f"{gate:.4f} um2 of gate area, over half")
                    gate -= held
                if stubs is not None and words[1] == "OUTPUT" and diff > 0.0:
                    if pin not in stubs:
                        raise SystemExit(f"pin_antenna: pin {pin} has no entry in {stub_file}")
                    stated = diff
                    for layer, side in stubs[pin].items():
                        if layer not in tables:
                            raise SystemExit(f"pin_antenna: layer {layer} of {pin} has no ratio table in {tech}")
                        target = ratio_at(tables[layer], diff) - side / least_gate
                        lowered = diff_for(tables[layer], target)
                        if lowered is None:
                            raise SystemExit(f"pin_antenna: the stub of {pin} on {layer} takes the whole ratio of its drivers")
                        stated = min(stated, lowered)
                    diff = stated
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
