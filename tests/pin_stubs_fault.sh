#!/usr/bin/env bash
# ------------------------------------------------------------------
# pin_stubs_fault.sh
# Port stub check: the placed partition passes, and copies with a port
# buffer moved away, a second cell on a port's net or an unknown clock
# port fail
# ------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design=${1:-$root/build/dpm_chan/results/sky130hd/dpm_chan/base/3_place.odb}
tech=${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
limits=${PIN_STUB_LIMITS:-50 50}
check="openroad -python -no_init -exit $root/flow/scripts/pin_stubs.py"

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

[ -r "$design" ] || { echo "pin_stubs_fault: FAIL (no database $design)"; exit 1; }

# shellcheck disable=SC2086
if ! $check "$design" "$tech" "$work/clean.stubs" $limits clk > "$work/clean.log" 2>&1; then
  cat "$work/clean.log"
  echo "pin_stubs_fault: FAIL (the placed partition does not pass)"
  exit 1
fi
[ -s "$work/clean.stubs" ] || { echo "pin_stubs_fault: FAIL (no stubs written)"; exit 1; }

# Faults, each in a copy: the first input port's buffer moved 100 um into
# the core, or a second load (a new buffer) on its net
cat > "$work/plant.py" <<'EOF'
import sys

import odb

source, fault, target = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
for bterm in sorted(block.getBTerms(), key=lambda b: b.getName()):
    if bterm.getIoType() == "INPUT" and bterm.getName() != "clk" and bterm.getNet() is not None:
        break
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
for fault in moved second; do
  openroad -python -no_init -exit "$work/plant.py" "$design" "$fault" "$work/$fault.odb" > "$work/plant_$fault.log" 2>&1 \
    || { cat "$work/plant_$fault.log"; echo "pin_stubs_fault: FAIL (could not plant $fault)"; exit 1; }
  # shellcheck disable=SC2086
  if $check "$work/$fault.odb" "$tech" "$work/$fault.stubs" $limits clk > "$work/$fault.log" 2>&1; then
    echo "pin_stubs_fault: FAIL (accepted: $(tail -1 "$work/plant_$fault.log"))"
    bad=1
  elif ! grep -q "^pin_stubs: .*over a limit" "$work/$fault.log"; then
    cat "$work/$fault.log"
    echo "pin_stubs_fault: FAIL (stopped without its own message: $fault)"
    bad=1
  fi
done

# shellcheck disable=SC2086
if $check "$design" "$tech" "$work/clock.stubs" $limits clk no_such_clock > "$work/clock.log" 2>&1; then
  echo "pin_stubs_fault: FAIL (accepted an unknown clock port)"
  bad=1
fi
[ $bad = 0 ] || exit 1
echo "pin_stubs_fault: PASS (placed partition passes, 3 planted faults fail)"
