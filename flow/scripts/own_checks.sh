#!/usr/bin/env bash
# ------------------------------------------------------------------
# own_checks.sh
# Runs the project's own checks after sign-off
# ------------------------------------------------------------------
set -uo pipefail

# Each argument is a make target and, after OWN_PREFIX, the key of its row
# in signoff/pending. A failing check with a row there is open; one without
# a row fails the run, and so does a row whose check passes.
pending=signoff/pending
prefix=${OWN_PREFIX:-}
status=0
summary=()

for target in "$@"; do
  key=$prefix$target
  listed=0
  if [ -f "$pending" ] && grep -q "^$key[[:space:]]" "$pending"; then
    listed=1
  fi
  if make --no-print-directory "$target"; then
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
