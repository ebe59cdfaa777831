#!/usr/bin/env bash
# ------------------------------------------------------------------
# idle_power_fault.sh
# The idle power check must fail on a busy idle window
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

run=${1:?usage: idle_power_fault.sh IDLE_POWER_WORK}
work=build/targets/idle_power_fault
rm -rf "$work"
mkdir -p "$work"

for file in top.v partition.v top.spef partition.spef; do
  if [ -e "$run/$file" ]; then
    ln -s "$(realpath "$run/$file")" "$work/$file"
  fi
done

# The full-load dump stands in for the idle one
ln -s "$(realpath "$run/load.vcd")" "$work/idle.vcd"
python3 flow/scripts/idle_power.py judge "$work" "$run/load.vcd" "$work/idle.vcd" > "$work/check.log" 2>&1
status=$?

if [ $status -ne 0 ] && grep -q "^IDLE POWER FAIL: idle 100.00%" "$work/check.log"; then
  echo "idle_power_fault: PASS (the busy idle window was caught)"
  exit 0
fi
echo "idle_power_fault: FAIL (exit $status, the busy idle window was not caught)"
cat "$work/check.log"
exit 1
