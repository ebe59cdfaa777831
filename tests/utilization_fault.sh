#!/usr/bin/env bash
# ------------------------------------------------------------------
# utilization_fault.sh
# The utilization check must fail on a core ten percent taller
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

top=${1:?usage: utilization_fault.sh TOP_FLOORPLAN_ODB PARTITION_FLOORPLAN_ODB}
partition=${2:?usage: utilization_fault.sh TOP_FLOORPLAN_ODB PARTITION_FLOORPLAN_ODB}
work=build/targets/utilization_fault
rm -rf "$work"
mkdir -p "$work"

cat > "$work/stretch.py" <<PY
import odb

db = odb.dbDatabase.create()
odb.read_db(db, "$top")
block = db.getChip().getBlock()
core = block.getCoreArea()
block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMin() + int(1.1 * core.dy())))
odb.write_db(db, "$work/taller.odb")
PY
openroad -python -no_init -exit "$work/stretch.py" > "$work/stretch.log" 2>&1 || { cat "$work/stretch.log"; exit 1; }

openroad -python -no_init -exit flow/scripts/utilization.py "$work/taller.odb" "$partition" > "$work/check.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q "^UTILIZATION FAIL" "$work/check.log"; then
  echo "utilization_fault: PASS (the taller core was caught)"
  exit 0
fi
echo "utilization_fault: FAIL (exit $status, the taller core was not caught)"
cat "$work/check.log"
exit 1
