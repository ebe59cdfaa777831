#!/usr/bin/env bash
# ------------------------------------------------------------------
# budget_check_fault.sh
# The budget check must catch a cut grant budget
# ------------------------------------------------------------------
set -uo pipefail

usage="usage: budget_check_fault.sh TOP_NETLIST CHAN_NETLIST TOP_SPEF CHAN_SPEF CHAN_SDC WORK"
top_netlist=${1:?$usage}
chan_netlist=${2:?$usage}
top_spef=${3:?$usage}
chan_spef=${4:?$usage}
chan_sdc=${5:?$usage}
work_root=${6:?$usage}

fail() {
  echo "budget_check_fault: FAIL ($1)"
  exit 1
}

# The check's own table on the same inputs, for the figure before the fault
clean_table=$work_root/budget_func_slow.tsv
[ -r "$clean_table" ] || fail "no table $clean_table from the check itself"

mkdir -p "$work_root"
work=$(mktemp -d "$work_root/fault.XXXXXX")

# ------------------------------------------------------------------
# Cut grant budget
# ------------------------------------------------------------------

# The grant's maximum input delay drops from 8.6 ns to 5.0 ns, so the
# partition assumes it 3.6 ns earlier than the top delivers it
sed 's/ -max 8\.6  \$grant_in$/ -max 5.0  $grant_in/' "$chan_sdc" > "$work/dpm_chan.sdc"
grep -q ' -max 5\.0  \$grant_in$' "$work/dpm_chan.sdc" || fail "the grant budget line was not found in the SDC"

export CORNER=slow DPM_MODE=func TOP_NETLIST=$top_netlist CHAN_NETLIST=$chan_netlist \
  TOP_SPEF=$top_spef CHAN_SPEF=$chan_spef CHAN_SDC=$work/dpm_chan.sdc \
  BUDGET_FILE=$work/partition.tsv BUDGET_TABLE=$work/budget.tsv
sta -no_init -no_splash -threads 1 -exit flow/scripts/budget_partition.tcl > "$work/partition.log" 2>&1 \
  || fail "the partition step stopped, see $work/partition.log"
sta -no_init -no_splash -threads 1 -exit flow/scripts/budget_check.tcl > "$work/check.log" 2>&1
status=$?
[ $status -ne 0 ] || fail "the check passed with the cut grant budget"
grep -q '^BUDGET CHECK FAIL: ' "$work/check.log" || fail "no verdict line, see $work/check.log"

# ------------------------------------------------------------------
# Grant pins of both copies
# ------------------------------------------------------------------

for copy in u_chan0 u_chan1; do
  pin=$copy/lane_gnt
  before=$(awk -F'\t' -v pin="$pin" '$3 == pin { print $2 }' "$clean_table")
  after=$(awk -F'\t' -v pin="$pin" '$3 == pin { print $2 }' "$work/budget.tsv")
  [ -n "$before" ] && [ -n "$after" ] || fail "no margin for $pin, see $work"
  grep -qE "^FAIL +-[0-9.]+ +$pin " "$work/check.log" || fail "$pin is not listed over budget, see $work"
  awk -v before="$before" -v after="$after" 'BEGIN { exit !(after < before - 3.0) }' \
    || fail "$pin moved from $before ns only to $after ns"
  echo "budget_check_fault: $pin margin $before ns, with the cut budget $after ns"
done

rm -rf "$work"
echo "budget_check_fault: PASS (the cut grant budget was caught)"
exit 0
