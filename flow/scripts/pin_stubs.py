# ------------------------------------------------------------------
# pin_stubs.py
# A level's own metal on each pin's net, and its limits
# ------------------------------------------------------------------
#
# openroad -python -no_init -exit pin_stubs.py ODB TECH.lef OUT MAX_DISTANCE MAX_WIRE CLOCK_PORT...
#
# Every signal port other than the clock ports named must reach exactly one cell
# pin besides antenna diodes (its port buffer: pin_cells.tcl in the
# partition, global_place.tcl at the top), or none and no wire at all (an
# input that the level leaves unread), that cell pin must lie within
# MAX_DISTANCE um of the port's pin, and the net's wire inside the level
# must be at most MAX_WIRE um. OUT gets one line a port: its name and the
# side area (um2) of the level's metal on each routing layer of its net,
# which pin_antenna.py states in the abstract (for a clock port, whose
# net reaches the tree's first cells, only that line). On a routed level that is
# each wire shape's perimeter times its layer's thickness in TECH.lef (the
# technology LEF, whose antenna rules the check follows); before routing
# it is estimated as a wire of the Manhattan distance, on the pin's layer,
# at that layer's minimum width. The script fails on any port over a limit.

import re
import sys

import odb

USAGE = "usage: pin_stubs.py ODB TECH.lef OUT MAX_DISTANCE MAX_WIRE CLOCK_PORT..."


def centre(box):
    return ((box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0)


def thicknesses(path):
    """THICKNESS of each layer in a technology LEF (um)."""
    with open(path) as lef:
        text = lef.read()
    found = {}
    for block in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        match = re.search(r"^\s*THICKNESS\s+(\S+)\s*;", block.group(2), re.M)
        if match:
            found[block.group(1)] = float(match.group(1))
    if not found:
        raise SystemExit(f"pin_stubs: no layer thickness in {path}")
    return found


def wire_side_areas(wire, dbu, thickness_of):
    """Side area and length (um2, um) of the wire's segments, by layer."""
    areas = {}
    length = 0.0
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while itr.getNextPath(path):
        while itr.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                continue
            layer = shape.layer.getName()
            if layer not in thickness_of:
                raise SystemExit(f"pin_stubs: layer {layer} has no thickness")
            dx = box.getDX() / dbu
            dy = box.getDY() / dbu
            areas[layer] = areas.get(layer, 0.0) + 2.0 * (dx + dy) * thickness_of[layer]
            length += max(dx, dy)
    return areas, length


def main():
    args = sys.argv[1:]
    if len(args) < 6:
        raise SystemExit(USAGE)
    path, out_path = args[0], args[2]
    thickness_of = thicknesses(args[1])
    max_distance, max_wire = float(args[3]), float(args[4])
    clock_ports = set(args[5:])

    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        raise SystemExit(f"pin_stubs: cannot read {path}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    faults = []
    lines = []
    worst_distance = (0.0, "")
    worst_wire = (0.0, "")
    routed = 0
    checked = 0
    unread = 0
    clocks_written = set()
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        if name in clock_ports:
            # The clock pin feeds the tree's first cells, which no limit
            # here judges; its metal is written all the same: the routed
            # wire, or before routing a wire from the pin to each cell pin
            clock_ports.discard(name)
            clocks_written.add(name)
            wire = net.getWire()
            if wire is not None:
                areas, _ = wire_side_areas(wire, dbu, thickness_of)
            else:
                layer = list(bterm.getBPins())[0].getBoxes()[0].getTechLayer()
                if layer.getName() not in thickness_of:
                    raise SystemExit(f"pin_stubs: layer {layer.getName()} has no thickness")
                pin_x, pin_y = centre(bterm.getBBox())
                length = 0.0
                for iterm in net.getITerms():
                    cell_x, cell_y = centre(iterm.getBBox())
                    length += (abs(pin_x - cell_x) + abs(pin_y - cell_y)) / dbu
                areas = {layer.getName(): 2.0 * length * thickness_of[layer.getName()]}
            lines.append(name + "".join(f" {layer} {area:.4f}" for layer, area in sorted(areas.items())) + "\n")
            continue
        # Antenna diodes aside, which the abstract states as diffusion
        iterms = [i for i in net.getITerms() if i.getInst().getMaster().getType() != "CORE_ANTENNACELL"]
        if not iterms and not net.getITerms() and net.getWire() is None:
            # An input that the level leaves unread: its pin alone, no
            # metal of the level's own on its net (a line without layers)
            unread += 1
            lines.append(name + "\n")
            continue
        if len(iterms) != 1:
            faults.append(f"{name}: {len(iterms)} cell pins on its net besides diodes, 1 expected")
            continue
        iterm = iterms[0]
        checked += 1
        pin_x, pin_y = centre(bterm.getBBox())
        cell_x, cell_y = centre(iterm.getBBox())
        distance = (abs(pin_x - cell_x) + abs(pin_y - cell_y)) / dbu
        if distance > worst_distance[0]:
            worst_distance = (distance, name)
        if distance > max_distance:
            faults.append(f"{name}: {iterm.getInst().getName()}/{iterm.getMTerm().getName()} "
                          f"is {distance:.1f} um from the pin, limit {max_distance}")

        wire = net.getWire()
        if wire is not None:
            routed += 1
            areas, length = wire_side_areas(wire, dbu, thickness_of)
            if length > max_wire:
                faults.append(f"{name}: {length:.1f} um of wire, limit {max_wire}")
        else:
            # Estimate: the distance on the pin's own layer
            pins = list(bterm.getBPins())
            layer = pins[0].getBoxes()[0].getTechLayer()
            if layer.getName() not in thickness_of:
                raise SystemExit(f"pin_stubs: layer {layer.getName()} has no thickness")
            width = layer.getWidth() / dbu
            length = distance
            areas = {layer.getName(): 2.0 * (length + width) * thickness_of[layer.getName()]}
        if length > worst_wire[0]:
            worst_wire = (length, name)
        lines.append(name + "".join(f" {layer} {area:.4f}" for layer, area in sorted(areas.items())) + "\n")

    if clock_ports:
        faults.append(f"clock ports {' '.join(sorted(clock_ports))} not found")
    if checked == 0:
        raise SystemExit(f"pin_stubs: no signal port found in {path}")
    if routed not in (0, checked):
        faults.append(f"{routed} of {checked} port nets routed, all or none expected")
    with open(out_path, "w") as out:
        out.writelines(lines)
    kind = "routed" if routed else "placed, wire estimated from the distance"
    print(f"pin_stubs: {checked} ports, {unread} unread ports without metal and {len(clocks_written)} clock ports ({kind}); "
          f"farthest cell {worst_distance[0]:.1f} um "
          f"({worst_distance[1]}), longest wire {worst_wire[0]:.1f} um ({worst_wire[1]})")
    if faults:
        for fault in faults:
            print(f"pin_stubs: {fault}")
        raise SystemExit(f"pin_stubs: {len(faults)} ports over a limit")


if __name__ == "__main__":
    main()
