#!/usr/bin/env bash
# ------------------------------------------------------------------
# triage_paths_fault.sh
# Path triage must stop on damaged or missing reports
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

case_dir=tests/cases/triage/dpm_chan
slow=timing/func/ss_100C_1v60/sta.tsv
fast=timing/func/ff_n40C_1v95/sta.tsv
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

fail() {
  echo "triage_paths_fault: FAIL ($1)"
  cat "$work/log" 2>/dev/null
  exit 1
}

triage() {
  python3 flow/scripts/triage_paths.py "$@" > "$work/log" 2>&1
}

# A fresh copy of the case, to be damaged
copy() {
  rm -rf "$work/run"
  cp -r "$case_dir" "$work/run"
}

# Each fault must end the run with an error that names the file
expect_error() {
  local fault=$1 path=$2 folder=${3:-$work/run}
  triage "$folder" && fail "$fault passed"
  grep -qF "triage_paths: $path" "$work/log" || fail "$fault did not name $path"
  echo "triage_paths_fault: $fault stopped the run: $(tail -1 "$work/log")"
}

# ------------------------------------------------------------------
# Good case
# ------------------------------------------------------------------

triage "$case_dir" || fail "the good case did not run"
grep -qE "^func +ss_100C_1v60 +setup +hold +rx_ready +port +1 +0\.221$" "$work/log" \
  || fail "the output port group is missing from the good case"
grep -qE "^func +ss_100C_1v60 +setup +stat_valid +dpm_chan +port, clock gate +1 +0\.416$" "$work/log" \
  || fail "the clock gate group is missing from the good case"
grep -qE "^func +ff_n40C_1v95 +hold +u_ring +u_rx +scan +1 +0\.169$" "$work/log" \
  || fail "the scan hold group is missing from the good case"
echo "triage_paths_fault: the good case gives its groups"

# ------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------

copy
sed -i 's/^\(slack\tmax\tsetup\t0\t\)0\.395326/\10.39x5326/' "$work/run/$slow"
grep -q "0.39x5326" "$work/run/$slow" || fail "the slack row to damage was not found"
expect_error "a damaged slack row" "$work/run/$slow"

copy
sed -i '/^end$/d' "$work/run/$fast"
expect_error "a report cut short" "$work/run/$fast"

copy
: > "$work/run/$slow"
expect_error "an empty report" "$work/run/$slow"

copy
rm "$work/run/$fast"
expect_error "a missing report" "$work/run/$fast"

expect_error "a missing folder" "$work/none" "$work/none"

echo "triage_paths_fault: PASS (every fault stopped the run)"
