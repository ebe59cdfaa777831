#!/usr/bin/env bash
# ------------------------------------------------------------------
# handoff_fault.sh
# The hand-off check must fail on damaged copies of a folder
# ------------------------------------------------------------------
set -uo pipefail

folder=${1:?usage: handoff_fault.sh FOLDER}
[ -s "$folder/manifest.txt" ] || { echo "handoff_fault: FAIL ($folder has no manifest)"; exit 1; }
folder=$(cd "$folder" && pwd)
mkdir -p build/handoff
work=$(mktemp -d build/handoff/fault.XXXXXX)
work=$(cd "$work" && pwd)
check=flow/scripts/handoff_check.sh

# The faults in the constraints show at any corner; one keeps the runs short
export HANDOFF_CHECK_CORNERS=ss_100C_1v60

fail() {
  echo "handoff_fault: FAIL ($1, see $work)"
  exit 1
}

# A copy of the folder as links, with a manifest of its own
copy() {
  local target=$work/$1
  mkdir -p "$target/dpm_chan"
  for file in "$folder"/* "$folder"/dpm_chan/*; do
    [ -f "$file" ] && ln -s "$file" "$target/${file#$folder/}"
  done
  rm "$target/manifest.txt"
  cp "$folder/manifest.txt" "$target/manifest.txt"
  echo "$target"
}

# A file replaced by an edited copy, entered in the copy's manifest
edit() {
  local target=$1 name=$2 expression=$3
  sed -e "$expression" "$folder/$name" > "$work/edited"
  cmp -s "$folder/$name" "$work/edited" && fail "the edit '$expression' changed nothing in $name"
  rm "$target/$name"
  mv "$work/edited" "$target/$name"
  local old new
  old=$(md5sum < "$folder/$name" | cut -d' ' -f1)
  new=$(md5sum < "$target/$name" | cut -d' ' -f1)
  sed -i "s/^$old /$new /" "$target/manifest.txt"
}

# Runs the check on a copy; it must end as expected and say why
expect() {
  local label=$1 outcome=$2 reason=$3 target=$4
  $check "$target" "$work/$label.check" > "$work/$label.log" 2>&1
  local status=$?
  grep -q "^HANDOFF CHECK $outcome: " "$work/$label.log" || fail "$label: no HANDOFF CHECK $outcome line"
  if [ $outcome = PASS ]; then
    [ $status = 0 ] || fail "$label: exit $status on a pass"
  else
    [ $status != 0 ] || fail "$label: exit 0 on a failure"
    grep -E "^FAIL  " "$work/$label.log" | grep -qE "$reason" || fail "$label: the failure does not name $reason"
  fi
  echo "handoff_fault: $label: $(grep -m1 -E "^FAIL  " "$work/$label.log" || grep "^HANDOFF CHECK" "$work/$label.log")"
}

# ------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------

expect clean PASS "" "$(copy clean)"

target=$(copy missing)
rm "$target/dpm_chan/dpm_chan_ff_n40C_1v95.lib"
expect missing FAIL "dpm_chan/dpm_chan_ff_n40C_1v95.lib is missing" "$target"

# A port name that matches nothing, with its manifest entry in order
target=$(copy unmatched)
edit "$target" dpm_func.sdc 's/\[get_ports {host_wr_valid}\]/[get_ports {host_wr_vaild}]/'
expect unmatched FAIL "read dpm_func.sdc: Warning.*host_wr_vaild.*not found" "$target"

# An output without its output delay
target=$(copy unconstrained)
edit "$target" dpm_func.sdc '/^set_output_delay .*\[get_ports {cpl_valid}\]$/d'
expect unconstrained FAIL "check_setup reports" "$target"
grep -q "cpl_valid" "$work/unconstrained.log" || fail "unconstrained: cpl_valid is not named"

rm -rf "$work"
echo "handoff_fault: PASS (a missing file, an unmatched port and an unconstrained output were caught)"
