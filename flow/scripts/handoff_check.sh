#!/usr/bin/env bash
# ------------------------------------------------------------------
# handoff_check.sh
# Own check of one revision's hand-off folder
# ------------------------------------------------------------------
set -uo pipefail

folder=${1:?usage: handoff_check.sh FOLDER [WORK]}
work=${2:-$folder/logs/check}
root=$(cd "$(dirname "$0")/../.." && pwd)
jobs=${HANDOFF_JOBS:-3}
corners=${HANDOFF_CHECK_CORNERS:-ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
modes="func shift"
faults=0

fault() {
  echo "FAIL  $1"
  faults=$((faults + 1))
}

verdict() {
  if [ $faults -gt 0 ]; then
    echo "HANDOFF CHECK FAIL: $folder, $faults faults"
    exit 1
  fi
  echo "HANDOFF CHECK PASS: $folder"
  exit 0
}

# ------------------------------------------------------------------
# Files and manifest
# ------------------------------------------------------------------

expected="dpm.gds dpm.lef dpm.v dpm.pg.v pin_order.cfg dpm_func.sdc dpm_shift.sdc
          dpm_chan/dpm_chan.gds dpm_chan/dpm_chan.lef dpm_chan/dpm_chan.v dpm_chan/dpm_chan.pg.v"
for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
  expected="$expected dpm_$corner.lib dpm_$corner.spef dpm_chan/dpm_chan_$corner.lib dpm_chan/dpm_chan_$corner.spef"
done

manifest=$folder/manifest.txt
if [ ! -s "$manifest" ]; then
  fault "$manifest is missing"
  verdict
fi
for key in run commit; do
  grep -qE "^$key +[^ ]+" "$manifest" || fault "the manifest has no $key"
done

declare -A listed
while read -r md5 bytes name _; do
  listed[$name]=$md5
done < <(grep -E '^[0-9a-f]{32}  ' "$manifest")

for name in $expected; do
  if [ ! -s "$folder/$name" ]; then
    fault "$name is missing or empty"
  elif [ -z "${listed[$name]:-}" ]; then
    fault "$name is not in the manifest"
  elif [ "$(md5sum < "$folder/$name" | cut -d' ' -f1)" != "${listed[$name]}" ]; then
    fault "$name does not match its MD5 in the manifest"
  fi
done
for name in "${!listed[@]}"; do
  [ -e "$folder/$name" ] || fault "$name is in the manifest but missing"
done
[ $faults = 0 ] && echo "PASS  $(echo $expected | wc -w) files present and as in the manifest"

# The constraints must stand alone
for mode in $modes; do
  if grep -nE '^\s*source\b|/opt/|sdc\.tcl' "$folder/dpm_$mode.sdc" 2>/dev/null; then
    fault "dpm_$mode.sdc reads another file"
  fi
done

[ $faults = 0 ] || verdict

# ------------------------------------------------------------------
# Sessions in sta
# ------------------------------------------------------------------

rm -rf "$work"
mkdir -p "$work"
declare -A pid_of
sessions="pg:ss_100C_1v60"
for mode in $modes; do
  for corner in $corners; do
    sessions="$sessions $mode:$corner"
  done
done
for session in $sessions; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  FOLDER=$folder VIEW=${session%%:*} CORNER=${session#*:} \
    sta -no_init -no_splash -threads 1 -exit "$root/flow/scripts/handoff_check.tcl" \
    > "$work/${session/:/_}.log" 2>&1 &
  pid_of[$session]=$!
done

for session in $sessions; do
  log=$work/${session/:/_}.log
  wait "${pid_of[$session]}"
  status=$?
  grep -E '^(FAIL|INFO) ' "$log"
  if ! grep -qE '^HANDOFF VIEWS (PASS|FAIL): ' "$log"; then
    tail -5 "$log"
    fault "$session ended without a verdict (exit $status)"
  elif [ $status != 0 ]; then
    fault "$session: $(grep -E '^HANDOFF VIEWS FAIL: ' "$log")"
  else
    echo "PASS  $session"
  fi
done

# The netlists with supply pins hold the same cells
plain=$(sed -n 's/^INFO  func netlists: \([0-9]*\) cells.*/\1/p' "$work"/func_*.log | sort -u)
supplied=$(sed -n 's/^INFO  pg netlists: \([0-9]*\) cells.*/\1/p' "$work/pg_ss_100C_1v60.log")
if [ -z "$plain" ] || [ "$plain" != "$supplied" ]; then
  fault "netlists with supply pins hold ${supplied:-no} cells, the plain ones ${plain:-none}"
else
  echo "PASS  both netlists hold $plain cells"
fi

verdict
