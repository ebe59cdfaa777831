#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_gds.py
# Merged top GDS held to its partition and macros
# ------------------------------------------------------------------

import argparse
import sys

import klayout.db as db


def fingerprint(layout, cell):
    """Outline, child placements and the distinct shapes on each layer of one cell."""
    shapes = {}
    repeated = False
    for index in layout.layer_indexes():
        drawn = [shape.to_s() for shape in cell.shapes(index).each()]
        if drawn:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = set(drawn)
            repeated = repeated or len(set(drawn)) < len(drawn)
    return (cell.bbox().to_s(), cell.child_instances(), shapes), repeated


def compare(layout, reference_path, name, faults):
    """Faults where the cell NAME or a cell below it differs from its own GDS; returns cells compared and repeated."""
    own = db.Layout()
    own.read(reference_path)
    own_top = own.cell(name)
    if own_top is None or abs(own.dbu - layout.dbu) > 1e-9:
        faults.append(f"{reference_path} has no cell {name} at the top's database unit")
        return 0, 0
    compared = repeated = 0
    for index in [own_top.cell_index()] + list(own_top.called_cells()):
        cell = own.cell(index)
        merged = layout.cell(cell.name)
        if merged is None:
            faults.append(f"{cell.name} of {name} is missing")
            continue
        expected, own_twice = fingerprint(own, cell)
        found, twice = fingerprint(layout, merged)
        if found != expected:
            faults.append(f"{cell.name} differs from {reference_path}")
        compared += 1
        repeated += twice and not own_twice
    return compared, repeated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_gds")
    parser.add_argument("top")
    parser.add_argument("--placed", nargs=3, metavar=("CELL", "COUNT", "GDS"), action="append", required=True,
                        help="a cell placed COUNT times in the top, held to its own GDS")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.top_gds)
    faults = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        faults.append(f"top cells {tops}, expected {args.top} alone")
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"handoff_gds: {args.top_gds} has no cell {args.top}")

    # A LEF cell without GDS is streamed empty
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    if empty:
        faults.append(f"{len(empty)} empty cells: {', '.join(empty[:5])}")

    placed = {}
    for instance in top.each_inst():
        placed[instance.cell.name] = placed.get(instance.cell.name, 0) + instance.size()

    # Cells that two streams both carry are read twice by the merge, which
    # leaves each of their shapes drawn twice on the same spot
    summary = []
    for name, count, reference_path in args.placed:
        if placed.get(name, 0) != int(count):
            faults.append(f"{placed.get(name, 0)} placements of {name}, expected {count}")
        compared, repeated = compare(layout, reference_path, name, faults)
        summary.append(f"{count} {name} ({compared} cells as in its own GDS, {repeated} with shapes drawn twice)")

    for fault in faults[:20]:
        print(f"handoff_gds: {args.top_gds}: {fault}")
    if faults:
        print(f"handoff_gds: FAIL, {len(faults)} faults")
        return 1
    print(f"handoff_gds: {args.top} holds {'; '.join(summary)}; {layout.cells()} cells, none empty")
    return 0


if __name__ == "__main__":
    sys.exit(main())
