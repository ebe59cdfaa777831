#!/usr/bin/env bash
# ------------------------------------------------------------------
# run_check_scan_fault.sh
# Scan chain check against planted chain faults
# ------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design=${1:-$root/build/dpm_chan/results/sky130hd/dpm_chan/base/3_place.odb}
chains=${2:-2}
check="openroad -python -no_init -exit $root/flow/scripts/check_scan.py"

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# ------------------------------------------------------------------
# Clean design
# ------------------------------------------------------------------

if ! $check "$design" "$chains" > "$work/clean.log" 2>&1; then
  cat "$work/clean.log"
  echo "run_check_scan_fault: FAIL, the clean design does not pass"
  exit 1
fi

# ------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------

# Each fault is made in a copy, on the first chain through this level's
# flops and away from its ends
cat > "$work/plant.py" <<'EOF'
import sys

import odb

source, fault, target = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()


def scan_next(net):
    """Next scan flop on net, through buffers and delay cells."""
    for iterm in net.getITerms() if net else []:
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SCD":
            return inst
        if any(kind in inst.getMaster().getName() for kind in ("buf", "dly")):
            for output in inst.getITerms():
                found = scan_next(output.getNet()) if output.isOutputSignal() else None
                if found is not None:
                    return found
    return None


# First chain that runs through this level's own flops
for index in range(len(list(block.getBTerms()))):
    start = block.findBTerm(f"scan_in[{index}]")
    if start is None:
        raise SystemExit("plant: no chain with 3 flops at this level")
    chain = []
    flop = scan_next(start.getNet())
    while flop is not None and len(chain) < 100000:
        chain.append(flop)
        flop = scan_next(flop.findITerm("Q").getNet())
    if len(chain) >= 3:
        break
print(f"planted in chain {index}")
middle = chain[len(chain) // 2]

if fault == "broken_link":
    scan_data = middle.findITerm("SCD")
    scan_data.disconnect()
    scan_data.connect(middle.findITerm("Q").getNet())
elif fault == "scan_enable":
    enable = middle.findITerm("SCE")
    enable.disconnect()
    enable.connect(chain[0].findITerm("Q").getNet())
elif fault == "two_clocks":
    clock = middle.findITerm("CLK")
    clock.disconnect()
    # The port's net is dont_touch (flow/dpm_chan/pin_cells.tcl), which
    # odb enforces on connect; the copy drops the flag
    reset = block.findBTerm("rst_n").getNet()
    reset.setDoNotTouch(False)
    clock.connect(reset)
elif fault == "first_stage_last":
    chain[-1].rename("u_fault_sync/stage1_q")
else:
    raise SystemExit(f"plant: unknown fault {fault}")

odb.write_db(db, target)
EOF

# Fault and the check item that must report it
faults=(
  "broken_link      chain N"
  "scan_enable      scan enable"
  "two_clocks       chain N clock"
  "first_stage_last chain N synchronizers"
)

missed=0
for entry in "${faults[@]}"; do
  read -r fault item <<< "$entry"
  openroad -python -no_init -exit "$work/plant.py" "$design" "$fault" "$work/$fault.odb" > "$work/$fault.plant.log" 2>&1 \
    || { cat "$work/$fault.plant.log"; echo "run_check_scan_fault: cannot plant $fault"; exit 1; }
  chain=$(sed -n 's/^planted in chain \([0-9]*\)$/\1/p' "$work/$fault.plant.log")
  item=${item/chain N/chain $chain}
  if $check "$work/$fault.odb" "$chains" > "$work/$fault.log" 2>&1; then
    echo "MISS  $fault: check_scan passed"
    missed=$((missed + 1))
  elif ! grep -q "^FAIL  $item " "$work/$fault.log"; then
    echo "MISS  $fault: check_scan failed, but not on '$item'"
    grep "^FAIL\|check_scan" "$work/$fault.log" || tail -3 "$work/$fault.log"
    missed=$((missed + 1))
  else
    echo "CAUGHT $fault: $(grep -m1 "^FAIL  $item " "$work/$fault.log")"
  fi
done

if [ "$missed" -ne 0 ]; then
  echo "run_check_scan_fault: FAIL, $missed of ${#faults[@]} faults missed"
  exit 1
fi
echo "run_check_scan_fault: PASS, ${#faults[@]} faults caught"
