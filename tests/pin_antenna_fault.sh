#!/usr/bin/env bash
# ------------------------------------------------------------------
# pin_antenna_fault.sh
# Antenna areas of an abstract's pins: written on a good case, with and
# without the level's own metal on each pin's net (stubs), and the script
# stops on an input that reaches no gate, a wrong unread list, a stub
# that it cannot state or metal on an unread input's net
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

case_dir=tests/cases/pin_antenna
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
tech=${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

[ -r "$cells" ] || { echo "pin_antenna_fault: FAIL (no cell LEF $cells)"; exit 1; }
[ -r "$tech" ] || { echo "pin_antenna_fault: FAIL (no technology LEF $tech)"; exit 1; }

run() {
  cp "$case_dir/block.lef" "$work/block.lef"
  python3 flow/scripts/pin_antenna.py "$work/block.lef" "$1" "$cells" "${@:2}" > "$work/log" 2>&1
}

# Good case: the unread input listed, areas on the other two pins
run "$case_dir/block.loads" --unread in_unread \
  || { cat "$work/log"; echo "pin_antenna_fault: FAIL (good case stopped)"; exit 1; }
[ "$(grep -c ANTENNAGATEAREA "$work/block.lef")" = 1 ] && [ "$(grep -c ANTENNADIFFAREA "$work/block.lef")" = 1 ] \
  || { echo "pin_antenna_fault: FAIL (good case: areas not written on in_a and out_y)"; exit 1; }

# Good case with stubs: in_a (buf_4, 0.2475 um2) keeps 17.6 um2 of met3
# side area over the ratio 2710.24 that met3 allows at the smallest cell
# output diffusion (0.2756 um2): 0.2475 - 0.0065 = 0.2410; out_y (buf_2,
# 0.4455 um2, ratio 2778.2 on met3) states the diffusion at which met3
# allows 5.0 / 0.126 less (the smallest cell gate area): 0.3463
run "$case_dir/block.loads" --stubs "$tech" "$case_dir/block.stubs" --unread in_unread \
  || { cat "$work/log"; echo "pin_antenna_fault: FAIL (good case with stubs stopped)"; exit 1; }
grep -q 'ANTENNAGATEAREA 0.2410 ;' "$work/block.lef" && grep -q 'ANTENNADIFFAREA 0.3463 ;' "$work/block.lef" \
  || { grep ANTENNA "$work/block.lef"; echo "pin_antenna_fault: FAIL (good case with stubs: wrong areas)"; exit 1; }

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
printf 'in_a met3 400.0\nout_y met3 5.0\n' > "$work/long.stubs"
expect_stop "$case_dir/block.loads" --stubs "$tech" "$work/long.stubs" --unread in_unread  # stub over half the gate area
printf 'in_a met3 17.6\nout_y met3 400.0\n' > "$work/long_out.stubs"
expect_stop "$case_dir/block.loads" --stubs "$tech" "$work/long_out.stubs" --unread in_unread  # output stub over its drivers' ratio
printf 'out_y met3 5.0\n' > "$work/missing.stubs"
expect_stop "$case_dir/block.loads" --stubs "$tech" "$work/missing.stubs" --unread in_unread  # an input without a stub
printf 'in_a met9 1.0\nout_y met3 5.0\n' > "$work/layer.stubs"
expect_stop "$case_dir/block.loads" --stubs "$tech" "$work/layer.stubs" --unread in_unread  # a layer without a ratio table
printf 'in_a met3\nout_y met3 5.0\n' > "$work/bad.stubs"
expect_stop "$case_dir/block.loads" --stubs "$tech" "$work/bad.stubs" --unread in_unread    # an unreadable line
expect_stop "$case_dir/block.loads" --stubs "$tech" --unread in_unread                    # stubs without their file
printf 'in_a met2 0.7 met3 17.6\nout_y met3 5.0\nin_unread met3 2.0\n' > "$work/unread.stubs"
expect_stop "$case_dir/block.loads" --stubs "$tech" "$work/unread.stubs" --unread in_unread  # metal on an unread input's net
printf 'in_a met2 0.7 met3 17.6\nout_y met3 5.0\n' > "$work/no_unread.stubs"
expect_stop "$case_dir/block.loads" --stubs "$tech" "$work/no_unread.stubs" --unread in_unread  # an unread input without a stub line
[ $bad = 0 ] || exit 1
echo "pin_antenna_fault: PASS (good cases written, 13 bad inputs stopped)"
