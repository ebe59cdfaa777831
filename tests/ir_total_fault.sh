#!/usr/bin/env bash
# ------------------------------------------------------------------
# ir_total_fault.sh
# The IR sum check must fail on drops over the shared limit
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/targets/ir_total_fault
rm -rf "$work"
mkdir -p "$work"

# Stand-in databases; the check only matches their digest against the report
echo "top level" > "$work/top.odb"
echo "partition" > "$work/partition.odb"

report() {
  local name=$1 odb=$2 power=$3 ground=$4
  cat > "$work/$name.json" <<JSON
{"name": "$name",
 "inputs": {"$odb": "$(sha256sum "$odb" | cut -d' ' -f1)"},
 "checks": {"ir": {"status": "pass", "items": [
   {"name": "drop/VDD", "status": "pass", "text": "$power % (at most 5), 1 mV at cell (1, 1)"},
   {"name": "drop/VSS", "status": "pass", "text": "$ground % (at most 5), 1 mV at cell (1, 1)"}]}}}
JSON
}

# Drops that add up to 1.7% pass
report dpm "$work/top.odb" 1.2 1.1
report dpm_chan "$work/partition.odb" 0.5 0.4
python3 flow/scripts/ir_total.py "$work/dpm.json" "$work/top.odb" "$work/dpm_chan.json" "$work/partition.odb" \
  > "$work/good.log" 2>&1
good=$?

# VDD at 1.7% plus 0.9% must fail
report dpm "$work/top.odb" 1.7 1.1
report dpm_chan "$work/partition.odb" 0.9 0.4
python3 flow/scripts/ir_total.py "$work/dpm.json" "$work/top.odb" "$work/dpm_chan.json" "$work/partition.odb" \
  > "$work/bad.log" 2>&1
bad=$?

if [ $good -eq 0 ] && [ $bad -ne 0 ] && grep -q "^FAIL  VDD" "$work/bad.log" && grep -q "^PASS  VSS" "$work/bad.log"; then
  echo "ir_total_fault: PASS (the VDD drop over 2.5% was caught)"
  exit 0
fi
echo "ir_total_fault: FAIL (exit $good on the good reports, $bad on the bad ones)"
cat "$work/good.log" "$work/bad.log"
exit 1
