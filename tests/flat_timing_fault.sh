#!/usr/bin/env bash
# ------------------------------------------------------------------
# flat_timing_fault.sh
# The flat checks must fail on a short period, a weak tree and early SRAM data
# ------------------------------------------------------------------
set -uo pipefail

usage="usage: flat_timing_fault.sh timing|clock TOP_NETLIST CHAN_NETLIST TOP_SPEF CHAN_SPEF"
check=${1:?$usage}
top_netlist=${2:?$usage}
chan_netlist=${3:?$usage}
top_spef=${4:?$usage}
chan_spef=${5:?$usage}

mkdir -p build/flat
work=$(mktemp -d build/flat/fault.XXXXXX)

run() {
  local script=$1 netlist=$2 sdc=$3 log=$4
  CORNER=slow DPM_MODE=func TOP_NETLIST=$netlist CHAN_NETLIST=$chan_netlist \
    TOP_SPEF=$top_spef CHAN_SPEF=$chan_spef SDC=$sdc \
    sta -no_init -no_splash -threads 1 -exit flow/scripts/$script > "$log" 2>&1
}

# The figure after WORD on the line that starts with PREFIX
figure() {
  grep -E "^$2" "$1" | head -1 | sed -n "s/.* $3 \(-\{0,1\}[0-9.]*\) ns.*/\1/p"
}

fail() {
  echo "flat_timing_fault: FAIL ($check: $1)"
  exit 1
}

# ------------------------------------------------------------------
# Short period
# ------------------------------------------------------------------

# The core period drops from 13.333 ns to 6.0 ns, so every register path
# between the levels must lose 7.3 ns of slack and fail
if [ "$check" = timing ]; then
  sed 's/^  set clk_period 13\.333$/  set clk_period 6.0/' constraints/dpm.sdc > "$work/short.sdc"
  grep -q "clk_period 6.0" "$work/short.sdc" || fail "the period line was not found in the SDC"

  run flat_timing.tcl "$top_netlist" constraints/dpm.sdc "$work/clean.log"
  run flat_timing.tcl "$top_netlist" "$work/short.sdc" "$work/short.log"
  status=$?
  [ $status -ne 0 ] || fail "the check passed with the short period"

  for item in "top to partitions" "partitions to top"; do
    prefix="(PASS|FAIL)  func slow setup, $item "
    clean=$(figure "$work/clean.log" "$prefix" worst)
    short=$(figure "$work/short.log" "$prefix" worst)
    [ -n "$clean" ] && [ -n "$short" ] || fail "no figure for $item, see $work"
    grep -qE "^FAIL  func slow setup, $item " "$work/short.log" || fail "$item did not fail, see $work"
    awk -v clean="$clean" -v short="$short" 'BEGIN { exit !(short < clean - 5.0) }' \
      || fail "$item moved from $clean ns only to $short ns"
    echo "flat_timing_fault: $item setup slack $clean ns, with the short period $short ns"
  done
  rm -rf "$work"
  echo "flat_timing_fault: PASS (the short period was caught)"
  exit 0
fi

# ------------------------------------------------------------------
# Weak clock tree
# ------------------------------------------------------------------

# Every buffer and clock inverter of the top becomes its smallest size, so
# the tree into both levels slows down while the parasitics still apply
if [ "$check" = clock ]; then
  sed -E 's/sky130_fd_sc_hd__(clkbuf|buf|clkinv)_[0-9]+ /sky130_fd_sc_hd__\1_1 /' "$top_netlist" > "$work/weak.v"
  cmp -s "$top_netlist" "$work/weak.v" && fail "no buffer was found in the top netlist"

  run flat_clock.tcl "$top_netlist" "" "$work/clean.log"
  run flat_clock.tcl "$work/weak.v" "" "$work/weak.log"
  status=$?
  [ $status -ne 0 ] || fail "the check passed with the weak tree"

  prefix="(PASS|FAIL)  clk insertion "
  clean=$(figure "$work/clean.log" "$prefix" latest)
  weak=$(figure "$work/weak.log" "$prefix" latest)
  [ -n "$clean" ] && [ -n "$weak" ] || fail "no insertion figure, see $work"
  grep -qE "^FAIL  clk insertion " "$work/weak.log" || fail "the insertion did not fail, see $work"
  awk -v clean="$clean" -v weak="$weak" 'BEGIN { exit !(weak > clean + 1.0) }' \
    || fail "the insertion moved from $clean ns only to $weak ns"
  echo "flat_timing_fault: clk insertion $clean ns, with the weak tree $weak ns"

  # An SRAM whose dout0 changes 1 ns before clk0 rises must fail the read
  # data hold at every capture register
  grep -qE "^PASS  SRAM read data hold " "$work/clean.log" || fail "the read data hold did not pass, see $work"
  DOUT_HOLD=-1.0 CORNER=slow DPM_MODE=func TOP_NETLIST=$top_netlist CHAN_NETLIST=$chan_netlist \
    TOP_SPEF=$top_spef CHAN_SPEF=$chan_spef \
    sta -no_init -no_splash -threads 1 -exit flow/scripts/flat_clock.tcl > "$work/early.log" 2>&1
  [ $? -ne 0 ] || fail "the check passed with dout0 changing before clk0"
  grep -qE "^FAIL  SRAM read data hold " "$work/early.log" || fail "the read data hold did not fail, see $work"
  echo "flat_timing_fault: $(grep -E '^FAIL  SRAM read data hold ' "$work/early.log" | cut -c 44-)"
  rm -rf "$work"
  echo "flat_timing_fault: PASS (the weak tree and the early read data change were caught)"
  exit 0
fi

echo "$usage"
exit 1
