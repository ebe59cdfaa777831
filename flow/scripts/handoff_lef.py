#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_lef.py
# Abstract LEF held to its routed database
# ------------------------------------------------------------------

import argparse
import sys


def read_abstract(path):
    macro = {"name": None, "size": None, "pins": {}, "obstructions": set()}
    pin = layer = None
    in_obstruction = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"use": "SIGNAL", "direction": None, "rects": []}
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obstruction:
                    macro["obstructions"].add(layer)
            elif words[0] == "USE" and pin:
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin]["direction"] = words[1]
            elif words[0] == "RECT" and pin:
                macro["pins"][pin]["rects"].append((layer, *(round(float(word), 3) for word in words[1:5])))
    return macro


def read_database(path):
    ports = {}
    supplies = {}
    die = None
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if words[0] == "DIE":
                die = tuple(float(word) for word in words[1:])
            elif words[0] == "PORT":
                ports[words[1]] = (words[2], words[3])
            elif words[0] == "SUPPLY":
                supplies.setdefault(words[1], []).append((words[2], *(round(float(word), 3) for word in words[3:7])))
            else:
                raise SystemExit(f"handoff_lef: unparsed line in {path}: {line.rstrip()}")
    return die, ports, supplies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("pins")
    parser.add_argument("--obstructions", required=True, help="layers, comma separated")
    parser.add_argument("--edge-pins", type=float, help="supply pin length in um at the west and east die edges")
    args = parser.parse_args()

    macro = read_abstract(args.lef)
    die, ports, supplies = read_database(args.pins)
    faults = []

    width, height = die[2] - die[0], die[3] - die[1]
    if macro["size"] is None or abs(macro["size"][0] - width) > 0.001 or abs(macro["size"][1] - height) > 0.001:
        faults.append(f"size {macro['size']} is not the die's {width:.3f} by {height:.3f}")

    # Every port is a pin, with its use
    for name, (kind, direction) in sorted(ports.items()):
        pin = macro["pins"].get(name)
        if pin is None:
            faults.append(f"port {name} has no pin")
        elif not pin["rects"]:
            faults.append(f"pin {name} has no shape")
        elif kind in ("POWER", "GROUND") and pin["use"] != kind:
            faults.append(f"supply pin {name} has use {pin['use']}")
    for name in sorted(set(macro["pins"]) - set(ports)):
        faults.append(f"pin {name} is no port of the database")

    # Supply pins exactly as in the database
    for name, boxes in sorted(supplies.items()):
        drawn = sorted(macro["pins"].get(name, {}).get("rects", []))
        if drawn != sorted(boxes):
            faults.append(f"supply pin {name}: {len(drawn)} shapes in the abstract, {len(boxes)} in the database, or not the same")
        if args.edge_pins is not None:
            for layer, x_min, y_min, x_max, y_max in boxes:
                at_edge = abs(x_min - die[0]) < 0.001 or abs(x_max - die[2]) < 0.001
                if layer != "met5" or not at_edge or abs(x_max - x_min - args.edge_pins) > 0.001:
                    faults.append(f"supply pin {name} box {layer} ({x_min}, {y_min}) ({x_max}, {y_max}) "
                                  f"is no {args.edge_pins} um met5 box at the west or east edge")
    if not supplies:
        faults.append("the database has no supply pin")

    for layer in args.obstructions.split(","):
        if layer not in macro["obstructions"]:
            faults.append(f"no obstruction on {layer}")

    for fault in faults[:20]:
        print(f"handoff_lef: {args.lef}: {fault}")
    if faults:
        print(f"handoff_lef: FAIL, {len(faults)} faults")
        return 1
    count = sum(len(boxes) for boxes in supplies.values())
    print(f"handoff_lef: {macro['name']}: {len(ports)} pins, {count} supply pin shapes as in the database, "
          f"obstructions on {', '.join(sorted(macro['obstructions']))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
