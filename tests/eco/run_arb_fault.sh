#!/usr/bin/env bash
# ------------------------------------------------------------------
# run_arb_fault.sh
# The arbiter testbench must fail on a faulty arbiter
# ------------------------------------------------------------------
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

fail() {
  echo "run_arb_fault: FAIL $*"
  exit 1
}

work=$(mktemp -d "${TMPDIR:-/tmp}/run_arb_fault.XXXXXX")
trap 'rm -rf "$work"' EXIT

mkdir -p "$work/source"
cp -r "$root/rtl" "$work/source/rtl"
patch --batch -s -p1 -d "$work/source" < "$root/eco/eco_a.patch" || fail "eco/eco_a.patch does not apply to rtl/"

# ------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------

# Each fault edits the urgency term: a limit of 5 grants, a threshold of
# 13 words, and a channel that never holds the host lanes off
names=(limit_5 threshold_13 no_hold)
edits=(
  "s/priority_count\[chan\] < 3'd4/priority_count[chan] < 3'd5/"
  "s/chan_level\[chan\] >= 5'd12/chan_level[chan] >= 5'd13/"
  "s/assign urgent\[chan\] = /assign urgent[chan] = 1'b0 \&\& /"
)

caught=0
for index in "${!names[@]}"; do
  name=${names[$index]}
  copy=$work/$name
  cp -r "$work/source/rtl" "$copy"
  sed -i "${edits[$index]}" "$copy/dpm_arb.sv"
  if cmp -s "$copy/dpm_arb.sv" "$work/source/rtl/dpm_arb.sv"; then
    fail "fault $name does not apply to dpm_arb.sv"
  fi

  "$here/run_arb.sh" "$copy" > "$work/$name.log" 2>&1
  status=$?
  if [ $status -eq 0 ]; then
    echo "run_arb_fault: fault $name not caught"
    continue
  fi
  if ! grep -q "^ERROR" "$work/$name.log"; then
    tail -n 20 "$work/$name.log"
    fail "fault $name stopped the testbench without a mismatch"
  fi
  echo "run_arb_fault: fault $name caught: $(grep -m 1 '^ERROR' "$work/$name.log")"
  caught=$((caught + 1))
done

[ $caught -eq ${#names[@]} ] || fail "$caught of ${#names[@]} faults caught"
echo "run_arb_fault: PASS, ${#names[@]} of ${#names[@]} faults caught"
