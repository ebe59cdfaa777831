# ------------------------------------------------------------------
# gated_share.py
# Share of flip-flops whose clock passes a clock gate
# ------------------------------------------------------------------
#
# openroad -python -no_init -exit gated_share.py ODB [MIN_PERCENT] [PARTITION_ODB ...]
# Traces each flip-flop's clock pin back through buffers and inverters. A
# flop is gated when a clock gate (sdlclkp or dlclkp) lies on that path.
# Flops inside a hardened partition are not seen in the top's database.
# Given the partition's own database, each placed copy of it counts with
# the partition's flops, for the share over both levels. Exits 1 below
# MIN_PERCENT (default 90).

import re
import sys

import odb

GATE   = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
BUFFER = re.compile(r"sky130_fd_sc_hd__(clk)?(buf|inv|dlygate|clkdlybuf)\w*$")
CLOCK_PINS = {"CLK", "CLK_N", "GATE_N"}


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def gated(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return False
        inst = driver_of(net)
        if inst is None:
            return False
        name = inst.getMaster().getName()
        if GATE.match(name):
            return True
        if not BUFFER.match(name):
            return False
        inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    raise SystemExit(f"gated_share: clock path of {iterm.getInst().getName()} does not end")


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        raise SystemExit(f"gated_share: cannot read {path}")
    return db, db.getChip().getBlock()


def count(block):
    flops = gated_flops = 0
    ungated = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isSequential() or GATE.match(master.getName()):
            continue
        clocks = [iterm for iterm in inst.getITerms() if iterm.getMTerm().getName() in CLOCK_PINS]
        if not clocks:
            raise SystemExit(f"gated_share: {inst.getName()} ({master.getName()}) has no clock pin")
        flops += 1
        if gated(clocks[0]):
            gated_flops += 1
        else:
            group = inst.getName().rsplit("/", 1)[0] if "/" in inst.getName() else "(top)"
            ungated[group] = ungated.get(group, 0) + 1
    return flops, gated_flops, ungated


def main():
    path = sys.argv[1]
    minimum = float(sys.argv[2]) if len(sys.argv) > 2 else 90.0
    partitions = sys.argv[3:]
    databases = [load(path)]
    block = databases[0][1]
    flops, gated_flops, ungated = count(block)

    # Placed copies of each partition
    for partition_path in partitions:
        databases.append(load(partition_path))
        partition = databases[-1][1]
        copies = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == partition.getName())
        if copies == 0:
            raise SystemExit(f"gated_share: {path} places no copy of {partition.getName()}")
        own_flops, own_gated, own_ungated = count(partition)
        print(f"gated_share: {partition.getName()} has {own_gated} of {own_flops} flip-flops gated, {copies} copies")
        flops += copies * own_flops
        gated_flops += copies * own_gated
        for group, number in own_ungated.items():
            ungated[f"{partition.getName()}/{group}"] = copies * number

    if flops == 0:
        raise SystemExit("gated_share: no flip-flop found")
    share = 100.0 * gated_flops / flops
    for group, number in sorted(ungated.items(), key=lambda item: -item[1])[:12]:
        print(f"ungated {number:6d}  {group}")
    figure = "gated_share_flat_pct" if partitions else "gated_share_pct"
    print(f"FIGURE {figure} {share:.2f}")
    print(f"gated_share: {gated_flops} of {flops} flip-flops behind a clock gate ({share:.1f}%, at least {minimum}%)")
    sys.exit(0 if share >= minimum else 1)


main()
