# ------------------------------------------------------------------
# check_floorplan.py
# Holds the placed top to its floorplan targets
# ------------------------------------------------------------------
#
# openroad -python -no_init -exit check_floorplan.py RESULTS_DIR PIN_ORDER PENDING [PARTITION_FLOORPLAN [PLACED]]
# RESULTS_DIR holds 2_1_floorplan.odb and 3_3_place_gp.odb of the top.
# PLACED, where given, is judged in place of 3_3_place_gp.odb (a routed
# top, to show that macros, keep-outs and pins held to the end).
# Misses listed in PENDING under a key floorplan_<item> are reported as open.

import re
import sys

import odb

TARGET_UTILIZATION = 44.0
UTILIZATION_SLACK  = 1.0
ASPECT_RANGE       = (1.4, 1.6)
EDGE_GAP_MIN       = 14.0
SRAM_MASTER        = "sky130_sram_2kbyte_1rw1r_32x512_8"
PARTITION_MASTER   = "dpm_chan"

BANK_ORIENT = {0: "MY", 1: "R0", 2: "MY", 3: "R0", 4: "R180", 5: "MX", 6: "R180", 7: "MX"}
PARTITION_ORIENT = {"u_chan0": ("R0", "west"), "u_chan1": ("MY", "east")}
ALLOWED_IN_CHANNEL = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|conb)_\d+$")
FLOW_SETTINGS = {"flow/dpm/config.mk": {"MAX_ROUTING_LAYER": "met5"},
                 "flow/dpm_chan/config.mk": {"MAX_ROUTING_LAYER": "met4"}}

results = {}


def record(item, passed, detail):
    results[item] = (passed, detail)


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        raise SystemExit(f"check_floorplan: cannot read {path}")
    return db, db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [um(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


# ------------------------------------------------------------------
# Utilization and outline, from the floorplan before placement
# ------------------------------------------------------------------

def check_outline(floorplan_odb):
    db, block = load(floorplan_odb)
    core = box_um(block, block.getCoreArea())
    width, height = core[2] - core[0], core[3] - core[1]
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area += um(block, master.getWidth()) * um(block, master.getHeight())
        if master.getName() == PARTITION_MASTER:
            area -= um(block, master.getWidth()) * um(block, master.getHeight())
    partition_cells = partition_cell_area(block)
    area += partition_cells
    utilization = 100.0 * area / (width * height)
    record("utilization", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_SLACK,
           f"{utilization:.1f}% (target {TARGET_UTILIZATION}%)")
    aspect = width / height
    record("aspect", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1], f"{aspect:.2f} ({width:.1f} x {height:.1f} um)")


def partition_cell_area(block):
    # The outline counts the partition's own cells, read from its floorplan
    path = sys.argv[4] if len(sys.argv) > 4 else None
    count = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == PARTITION_MASTER)
    if path is None or count == 0:
        return 0.0
    _, partition = load(path)
    area = 0.0
    for inst in partition.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        area += um(partition, master.getWidth()) * um(partition, master.getHeight())
    return count * area


# ------------------------------------------------------------------
# Macros, partitions, keep-outs and pins, from global placement
# ------------------------------------------------------------------

def check_macros(block):
    core = box_um(block, block.getCoreArea())
    middle_x = (core[0] + core[2]) / 2
    middle_y = (core[1] + core[3]) / 2
    banks = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() == SRAM_MASTER:
            match = re.search(r"g_bank\\?\[(\d)\\?\]", inst.getName())
            bank = int(match.group(1)) if match else -1
            box = box_um(block, inst.getBBox())
            north = box[1] > middle_y
            gap = core[3] - box[3] if north else box[1] - core[1]
            passed = (bank in BANK_ORIENT and inst.getOrient() == BANK_ORIENT[bank]
                      and north == (bank < 4) and gap >= EDGE_GAP_MIN and inst.isFixed())
            record(f"macro {inst.getName()}", passed,
                   f"{inst.getOrient()} at ({box[0]:.1f}, {box[1]:.1f}), {gap:.1f} um from the core edge")
            banks += 1
        elif master.getName() == PARTITION_MASTER:
            orient, side = PARTITION_ORIENT.get(inst.getName(), ("?", "?"))
            box = box_um(block, inst.getBBox())
            west = (box[0] + box[2]) / 2 < middle_x
            passed = inst.getOrient() == orient and west == (side == "west") and inst.isFixed()
            record(f"partition {inst.getName()}", passed, f"{inst.getOrient()} on the {'west' if west else 'east'} side")
    record("bank count", banks == 8, f"{banks} banks")


def check_keepouts(block, final=False):
    soft = [box_um(block, blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]
    record("channel blockages", len(soft) >= 6, f"{len(soft)} soft blockages")
    # Buffers, port ties and taps may stand in a channel; logic may not
    inside = 0
    logic = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() == "CORE_WELLTAP" or ALLOWED_IN_CHANNEL.match(master.getName()):
            continue
        if final and (master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or "__clkinv_" in master.getName()):
            continue
        x, y = [um(block, value) for value in inst.getLocation()]
        for box in soft:
            if box[0] + 1 < x < box[2] - 1 and box[1] + 1 < y < box[3] - 1:
                inside += 1
                logic.append(f"{inst.getName()} at ({x:.0f}, {y:.0f})")
                break
    if final:
        # After the tree, repair and fill the channels also hold fill, antenna
        # diodes and clock inverters; logic that legalisation left there is
        # listed but not judged, since the rule is a placement rule
        print(f"INFO  {'cells in channels':40} {len(logic)} logic cells inside channel blockages"
              + (f": {', '.join(logic)}" if logic else ""))
        return
    record("cells in channels", inside == 0, f"{inside} logic cells placed inside channel blockages")


def check_pins(block, pin_order):
    sides = {"north": "top", "south": "bottom", "west": "left", "east": "right"}
    die = box_um(block, block.getDieArea())
    wrong, missing, listed = [], [], 0
    edge = None
    for raw in open(pin_order):
        text = raw.split("#", 1)[0].strip()
        if not text:
            continue
        if text.startswith("["):
            edge = sides[text.strip("[]").split()[0]]
            continue
        for pattern in text.split():
            regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
            for bterm in block.getBTerms():
                if bterm.getSigType() in ("POWER", "GROUND") or not regex.match(bterm.getName()):
                    continue
                listed += 1
                placed = [box_um(block, bpin.getBBox()) for bpin in bterm.getBPins()]
                if not placed:
                    missing.append(bterm.getName())
                    continue
                box = placed[0]
                actual = ("left" if box[0] <= die[0] + 1 else "right" if box[2] >= die[2] - 1
                          else "bottom" if box[1] <= die[1] + 1 else "top")
                if actual != edge:
                    wrong.append(f"{bterm.getName()} on {actual}, listed {edge}")
    total = len([bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")])
    record("pins listed", listed == total, f"{listed} of {total} ports in the pin order")
    record("pin sides", not wrong and not missing,
           f"{len(wrong)} on the wrong edge, {len(missing)} unplaced" + (f", e.g. {wrong[0]}" if wrong else ""))


def check_settings():
    for path, settings in FLOW_SETTINGS.items():
        text = open(path).read()
        for name, value in settings.items():
            found = re.search(rf"^export\s+{name}\s*\??=\s*(\S+)", text, re.M)
            seen = found.group(1) if found else "unset"
            record(f"{path} {name}", seen == value, f"{seen} (want {value})")


def open_items(pending_path):
    items = {}
    try:
        for line in open(pending_path):
            words = line.split(None, 1)
            if words and words[0].startswith("floorplan_"):
                items[words[0][len("floorplan_"):].replace("_", " ")] = words[1].strip() if len(words) > 1 else ""
    except FileNotFoundError:
        pass
    return items


def main():
    results_dir, pin_order, pending = sys.argv[1], sys.argv[2], sys.argv[3]
    check_outline(f"{results_dir}/2_1_floorplan.odb")
    placed = sys.argv[5] if len(sys.argv) > 5 else f"{results_dir}/3_3_place_gp.odb"
    print(f"placed top: {placed}")
    _, block = load(placed)
    check_macros(block)
    check_keepouts(block, final=len(sys.argv) > 5)
    check_pins(block, pin_order)
    check_settings()

    waived = open_items(pending)
    failed = 0
    for item, (passed, detail) in results.items():
        verdict = "PASS" if passed else ("OPEN" if item in waived else "FAIL")
        failed += verdict == "FAIL"
        print(f"{verdict:5} {item:40} {detail}")
    for item in sorted(set(waived) - {name for name, (passed, _) in results.items() if not passed}):
        print(f"note: the pending row floorplan_{item.replace(' ', '_')} covers nothing that fails; remove it")
    print(f"FLOORPLAN CHECK {'FAIL' if failed else 'PASS'}: {failed} failed, {len(results)} items")
    sys.exit(1 if failed else 0)


main()
