#!/usr/bin/env bash
# ------------------------------------------------------------------
# pin_antenna_fault.sh
# Antenna areas of an abstract's pins: written on a good case, and the
# script stops on an input that reaches no gate or a wrong unread list
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

case_dir=tests/cases/pin_antenna
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

[ -r "$cells" ] || { echo "pin_antenna_fault: FAIL (no cell LEF $cells)"; exit 1; }

run() {
  cp "$case_dir/block.lef" "$work/block.lef"
  python3 flow/scripts/pin_antenna.py "$work/block.lef" "$1" "$cells" "${@:2}" > "$work/log" 2>&1
}

# Good case: the unread input listed, areas on the other two pins
run "$case_dir/block.loads" --unread in_unread \
  || { cat "$work/log"; echo "pin_antenna_fault: FAIL (good case stopped)"; exit 1; }
[ "$(grep -c ANTENNAGATEAREA "$work/block.lef")" = 1 ] && [ "$(grep -c ANTENNADIFFAREA "$work/block.lef")" = 1 ] \
  || { echo "pin_antenna_fault: FAIL (good case: areas not written on in_a and out_y)"; exit 1; }

# Bad cases, each must stop
bad=0
expect_stop() {
  if run "$@"; then
    echo "pin_antenna_fault: FAIL (accepted: $*)"
    bad=1
  elif ! grep -q "^pin_antenna:\|^usage: pin_antenna" "$work/log"; then
    echo "pin_antenna_fault: FAIL (stopped without its own message: $*)"
    cat "$work/log"
    bad=1
  fi
}
expect_stop "$case_dir/block.loads"                           # unread input not listed
expect_stop "$case_dir/block.loads" --unread in_unread in_a   # a read input listed as unread
expect_stop "$case_dir/block.loads" --unread in_unread nosuch # a listed pin that does not exist
grep -v '^in_a' "$case_dir/block.loads" > "$work/short.loads"
expect_stop "$work/short.loads" --unread in_unread            # a pin without an entry
expect_stop "$case_dir/block.loads" --unread                  # an empty list
[ $bad = 0 ] || exit 1
echo "pin_antenna_fault: PASS (good case written, 5 bad inputs stopped)"
