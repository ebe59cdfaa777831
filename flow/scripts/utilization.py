# ------------------------------------------------------------------
# utilization.py
# Starting utilization of the top floorplan
# ------------------------------------------------------------------
#
# openroad -python -no_init -exit utilization.py TOP_FLOORPLAN_ODB PARTITION_FLOORPLAN_ODB
# Utilization is counted as the floorplan was sized: standard cells of the
# top, the cells of each placed partition and the SRAM macros, over the
# core area. Taps, decaps and fill are left out.

import sys

import odb

TARGET_PCT = 44.0
# One point: row snapping and the floorplan's tie and buffer repair each move it by tenths
TOLERANCE_PCT = 1.0
PHYSICAL_ONLY = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        raise SystemExit(f"utilization: cannot read {path}")
    return db, db.getChip().getBlock()


def area(block, master):
    scale = block.getDbUnitsPerMicron()
    return master.getWidth() / scale * master.getHeight() / scale


def cell_area(block):
    return sum(area(block, inst.getMaster()) for inst in block.getInsts()
               if not inst.getMaster().isBlock() and inst.getMaster().getType() not in PHYSICAL_ONLY)


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: utilization.py TOP_FLOORPLAN_ODB PARTITION_FLOORPLAN_ODB")
    _top_db, top = load(sys.argv[1])
    _partition_db, partition = load(sys.argv[2])

    scale = top.getDbUnitsPerMicron()
    core = top.getCoreArea()
    core_area = core.dx() / scale * core.dy() / scale
    top_cells = cell_area(top)
    partition_cells = cell_area(partition)
    copies = sum(1 for inst in top.getInsts() if inst.getMaster().getName() == partition.getName())
    macros = sum(area(top, inst.getMaster()) for inst in top.getInsts()
                 if inst.getMaster().isBlock() and inst.getMaster().getName() != partition.getName())
    if copies == 0 or macros == 0 or core_area == 0:
        raise SystemExit(f"utilization: {sys.argv[1]} has {copies} partitions, {macros:.0f} um2 of macros, "
                         f"{core_area:.0f} um2 of core")

    used = top_cells + copies * partition_cells + macros
    share = 100.0 * used / core_area
    passed = abs(share - TARGET_PCT) <= TOLERANCE_PCT
    print(f"utilization: top cells {top_cells:.0f} um2, {partition.getName()} cells {partition_cells:.0f} um2 x {copies}, "
          f"macros {macros:.0f} um2, core {core_area:.0f} um2")
    print(f"utilization: standard cells over the core less the SRAM macros "
          f"{100.0 * (top_cells + copies * partition_cells) / (core_area - macros):.1f}%")
    print(f"FIGURE utilization_pct {share:.2f}")
    print(f"UTILIZATION {'PASS' if passed else 'FAIL'}: {share:.2f}% (target {TARGET_PCT}% within {TOLERANCE_PCT} point)")
    sys.exit(0 if passed else 1)


main()
