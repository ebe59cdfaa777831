#!/usr/bin/env bash
# ------------------------------------------------------------------
# own_checks.sh
# Runs the project's own checks after sign-off
# ------------------------------------------------------------------
set -uo pipefail

# Each argument is a make target and the key of its row in signoff/pending.
# A failing check with a row there is open; one without a row fails the
# run, and so does a row whose check passes.
pending=signoff/pending
status=0
summary=()

for target in "$@"; do
  listed=0
  if [ -f "$pending" ] && grep -q "^$target[[:space:]]" "$pending"; then
    listed=1
  fi
  if make --no-print-directory "$target"; then
    if [ $listed = 1 ]; then
      summary+=("FAIL  $target  (passes, but its row in $pending stands)")
      status=1
    else
      summary+=("PASS  $target")
    fi
  elif [ $listed = 1 ]; then
    summary+=("OPEN  $target  ($(grep "^$target[[:space:]]" "$pending" | sed "s/^$target[[:space:]]*//"))")
  else
    summary+=("FAIL  $target")
    status=1
  fi
done

printf '%s\n' "${summary[@]}"
exit $status
