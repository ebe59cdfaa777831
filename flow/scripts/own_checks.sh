#!/usr/bin/env bash
# ------------------------------------------------------------------
# own_checks.sh
# Runs the project's own checks after sign-off
# ------------------------------------------------------------------
set -uo pipefail

# Each argument is a make target and, after OWN_PREFIX, the key of its row
# in signoff/pending. A failing check with a row there is open; one without
# a row fails the run, and so does a row whose check passes.
# The checks run side by side, OWN_JOBS at a time (default 4), each into a
# log of its own under OWN_LOGS; the logs and a summary are printed in the
# order of the arguments once all have ended.
pending=signoff/pending
prefix=${OWN_PREFIX:-}
jobs=${OWN_JOBS:-4}
logs=${OWN_LOGS:-build/own_checks/${prefix:-base}}
status=0
summary=()

rm -rf "$logs"
mkdir -p "$logs"

declare -A pid_of
for target in "$@"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  make --no-print-directory "$target" > "$logs/$target.log" 2>&1 &
  pid_of[$target]=$!
done

for target in "$@"; do
  if wait "${pid_of[$target]}"; then
    result=0
  else
    result=1
  fi
  echo "=== $target"
  cat "$logs/$target.log"
  key=$prefix$target
  listed=0
  if [ -f "$pending" ] && grep -q "^$key[[:space:]]" "$pending"; then
    listed=1
  fi
  if [ $result = 0 ]; then
    if [ $listed = 1 ]; then
      summary+=("FAIL  $key  (passes, but its row in $pending stands)")
      status=1
    else
      summary+=("PASS  $key")
    fi
  elif [ $listed = 1 ]; then
    summary+=("OPEN  $key  ($(grep "^$key[[:space:]]" "$pending" | sed "s/^$key[[:space:]]*//"))")
  else
    summary+=("FAIL  $key")
    status=1
  fi
done

printf '%s\n' "${summary[@]}"
exit $status
