#!/usr/bin/env bash
# ------------------------------------------------------------------
# pin_stubs_fault.sh
# Port stub check: a level's database passes, and copies with a port
# buffer moved away, a second cell on a port's net, metal on an unread
# input's net (where the level has one) or an unknown clock port fail
#
# pin_stubs_fault.sh [ODB [CLOCK_PORT...]]: the placed partition and clk
# by default; the top's final database with clk apb_pclk
# ------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design=${1:-$root/build/dpm_chan/results/sky130hd/dpm_chan/base/3_place.odb}
shift || true
clocks=("$@")
[ ${#clocks[@]} -gt 0 ] || clocks=(clk)
tech=${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
limits=${PIN_STUB_LIMITS:-50 50}
check="openroad -python -no_init -exit $root/flow/scripts/pin_stubs.py"

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

[ -r "$design" ] || { echo "pin_stubs_fault: FAIL (no database $design)"; exit 1; }

# shellcheck disable=SC2086
if ! $check "$design" "$tech" "$work/clean.stubs" $limits "${clocks[@]}" > "$work/clean.log" 2>&1; then
  cat "$work/clean.log"
  echo "pin_stubs_fault: FAIL ($design does not pass)"
  exit 1
fi
[ -s "$work/clean.stubs" ] || { echo "pin_stubs_fault: FAIL (no stubs written)"; exit 1; }

# Faults, each in a copy: the first read input port's buffer moved 100 um
# into the core, a second load (a new buffer) on its net, or a 20 um wire
# on the first unread input's net
cat > "$work/plant.py" <<'EOF'
import sys

import odb

source, fault, target = sys.argv[1:4]
clocks = set(sys.argv[4:])
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
inputs = [b for b in sorted(block.getBTerms(), key=lambda b: b.getName())
          if b.getIoType() == "INPUT" and b.getName() not in clocks and b.getNet() is not None]
read = [b for b in inputs if len(b.getNet().getITerms()) == 1]
unread = [b for b in inputs if not b.getNet().getITerms()]
if fault == "unread":
    if not unread:
        print("unread: none")
        sys.exit(3)
    bterm = unread[0]
    net = bterm.getNet()
    box = bterm.getBBox()
    layer = list(bterm.getBPins())[0].getBoxes()[0].getTechLayer()
    x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    step = 20 * block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    x2 = x + step if x + step < core.xMax() else x - step
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x, y)
    encoder.addPoint(x2, y)
    encoder.end()
    odb.write_db(db, target)
    print(f"unread: {bterm.getName()}")
    sys.exit(0)
bterm = read[0]
net = bterm.getNet()
inst = [i for i in net.getITerms()][0].getInst()
x, y = inst.getLocation()
if fault == "moved":
    core = block.getCoreArea()
    step = 100 * block.getDbUnitsPerMicron()
    inst.setLocation(x - step if x - step > core.xMin() else x + step, y)
else:
    master = db.findMaster("sky130_fd_sc_hd__buf_2")
    extra = odb.dbInst_create(block, master, "pin_stubs_fault_extra")
    extra.setLocation(x, y)
    extra.setPlacementStatus("PLACED")
    net.setDoNotTouch(False)
    extra.findITerm("A").connect(net)
odb.write_db(db, target)
print(f"{fault}: {bterm.getName()}")
EOF

bad=0
planted=0
no_unread=""
for fault in moved second unread; do
  openroad -python -no_init -exit "$work/plant.py" "$design" "$fault" "$work/$fault.odb" "${clocks[@]}" > "$work/plant_$fault.log" 2>&1
  result=$?
  if [ $fault = unread ] && grep -q "^unread: none" "$work/plant_$fault.log"; then
    # openroad -python may not pass the script's exit status on; the line
    # decides
    no_unread=", no unread input to plant metal on"
    continue
  fi
  [ $result = 0 ] && grep -q "^$fault: " "$work/plant_$fault.log" \
    || { cat "$work/plant_$fault.log"; echo "pin_stubs_fault: FAIL (could not plant $fault)"; exit 1; }
  planted=$((planted + 1))
  # shellcheck disable=SC2086
  if $check "$work/$fault.odb" "$tech" "$work/$fault.stubs" $limits "${clocks[@]}" > "$work/$fault.log" 2>&1; then
    echo "pin_stubs_fault: FAIL (accepted: $(tail -1 "$work/plant_$fault.log"))"
    bad=1
  elif ! grep -q "^pin_stubs: .*over a limit" "$work/$fault.log"; then
    cat "$work/$fault.log"
    echo "pin_stubs_fault: FAIL (stopped without its own message: $fault)"
    bad=1
  fi
done

# shellcheck disable=SC2086
if $check "$design" "$tech" "$work/clock.stubs" $limits "${clocks[@]}" no_such_clock > "$work/clock.log" 2>&1; then
  echo "pin_stubs_fault: FAIL (accepted an unknown clock port)"
  bad=1
fi
[ $bad = 0 ] || exit 1
echo "pin_stubs_fault: PASS ($(basename "$design") passes, $((planted + 1)) planted faults fail$no_unread)"
