# ------------------------------------------------------------------
# pin_antenna_cover.py
# The two cases that pin_antenna.py's stub areas do not cover, counted
# on a top
# ------------------------------------------------------------------
#
# openroad -python -no_init -exit pin_antenna_cover.py TOP.odb LEF...
#
# pin_antenna.py folds each partition pin's stub into the abstract's areas
# on two assumptions: every top net into a partition input has a cell's
# diffusion on it, and every top net from a partition output loads at
# least one cell input (not only macro pins). This script lists each net of
# the top's partition copies that breaks either, from the LEFs' antenna
# areas (the cell LEF, the partition's abstract and the SRAM copy), and
# fails if there is one. A measurement for the run records.

import sys

import odb

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from pin_antenna import cell_areas  # noqa: E402


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: pin_antenna_cover.py TOP.odb LEF...")
    areas = {}
    for lef in sys.argv[2:]:
        found, _ = cell_areas(lef)
        areas.update(found)
    db = odb.dbDatabase.create()
    if odb.read_db(db, sys.argv[1]) is None:
        raise SystemExit(f"pin_antenna_cover: cannot read {sys.argv[1]}")
    block = db.getChip().getBlock()
    nets = uncovered = 0
    copies = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and
              inst.getMaster().getName() == "dpm_chan"]
    if not copies:
        raise SystemExit("pin_antenna_cover: no partition copy on the top")
    for inst in copies:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            nets += 1
            direction = iterm.getMTerm().getIoType()
            diff = 0.0
            loads = cell_loads = 0
            for other in net.getITerms():
                if other.getInst().getName() == inst.getName():
                    continue
                key = (other.getInst().getMaster().getName(), other.getMTerm().getName())
                if key not in areas:
                    raise SystemExit(f"pin_antenna_cover: {key[0]}/{key[1]} is in none of the LEFs")
                if other.getMTerm().getIoType() == "OUTPUT":
                    diff += areas[key][1]
                elif other.getMTerm().getIoType() == "INPUT":
                    loads += 1
                    if not other.getInst().getMaster().isBlock():
                        cell_loads += 1
            name = f"{inst.getName()}/{iterm.getMTerm().getName()} ({net.getName()})"
            if direction == "INPUT" and diff == 0.0:
                uncovered += 1
                print(f"pin_antenna_cover: no cell diffusion on the net into {name}")
            if direction == "OUTPUT" and loads > 0 and cell_loads == 0:
                uncovered += 1
                print(f"pin_antenna_cover: only macro pins load {name}")
    print(f"pin_antenna_cover: {nets} nets at {len(copies)} partition copies, {uncovered} not covered")
    if uncovered:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
