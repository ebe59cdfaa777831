#!/usr/bin/env bash
# ------------------------------------------------------------------
# macros_final_fault.sh
# The final floorplan check must fail on a turned bank
# ------------------------------------------------------------------
set -uo pipefail

floorplan_dir=${1:?usage: macros_final_fault.sh FLOORPLAN_DIR PARTITION_ODB FINAL_ODB}
partition=${2:?usage: macros_final_fault.sh FLOORPLAN_DIR PARTITION_ODB FINAL_ODB}
final=${3:?usage: macros_final_fault.sh FLOORPLAN_DIR PARTITION_ODB FINAL_ODB}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Bank 0 turned from MY to R0 in a copy of the final database
cat > "$work/turn.py" <<'PY'
import sys
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
bank = [inst for inst in db.getChip().getBlock().getInsts()
        if inst.getMaster().getName() == "sky130_sram_2kbyte_1rw1r_32x512_8" and "g_bank[0]" in inst.getName().replace("\\", "")]
if len(bank) != 1:
    sys.exit(f"macros_final_fault: {len(bank)} instances of bank 0")
bank[0].setPlacementStatus("PLACED")
bank[0].setOrient("R0")
bank[0].setPlacementStatus("FIRM")
odb.write_db(db, sys.argv[2])
PY
if ! openroad -python -no_init -exit "$work/turn.py" "$final" "$work/turned.odb" > "$work/turn.log" 2>&1; then
  echo "macros_final_fault: FAIL (the bad input could not be made)"
  cat "$work/turn.log"
  exit 1
fi

openroad -python -no_init -exit flow/scripts/check_floorplan.py "$floorplan_dir" flow/dpm/pin_order.cfg \
  signoff/pending "$partition" "$work/turned.odb" > "$work/check.log" 2>&1
status=$?

if [ $status -ne 0 ] && grep -q "^FAIL  macro .*g_bank[^ ]*0[^ ]*u_bank" "$work/check.log"; then
  echo "macros_final_fault: PASS (the turned bank was caught)"
  exit 0
fi
echo "macros_final_fault: FAIL (exit $status, the turned bank was not caught)"
cat "$work/check.log"
exit 1
