#!/usr/bin/env bash
# ------------------------------------------------------------------
# budget_view_fault.sh
# Budget views of a small block: the setup and hold views are written
# with the expected arcs, and bad arrival files stop the script
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

case_dir=tests/cases/budget_view
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

run() {
  python3 flow/scripts/budget_view.py "$@" > "$work/log" 2>&1
}
arc() {
  # The values of the first table of a kind in a pin of a written view
  awk -v pin="pin(\"$2\")" -v kind="$3" '
    index($0, pin) { inside = 1 }
    inside && index($0, kind) { found = 1 }
    found && /values/ { sub(/.*values\("/, ""); sub(/"\).*/, ""); print; exit }' "$1"
}

# Hold view: in_a's rise arc rises to 0.50 - 0.05, its fall arc (0.60)
# stays; rst_n's rise arc rises to 0.35 and it has no fall budget; out_y's
# clock-to-output delays fall to at most 0.76 / 0.95 and 0.95 / 0.95
run --hold "$case_dir/block_fast.lib" "$case_dir/earliest.txt" 0.05 0.95 "$work/hold.lib" \
  || { cat "$work/log"; echo "budget_view_fault: FAIL (hold view stopped)"; exit 1; }
expect() {
  if [ "$(arc "$1" "$2" "$3")" != "$4" ]; then
    echo "budget_view_fault: FAIL ($2 $3 in $(basename "$1"): '$(arc "$1" "$2" "$3")', expected '$4')"
    exit 1
  fi
}
expect "$work/hold.lib" in_a rise_constraint 0.45000
expect "$work/hold.lib" in_a fall_constraint 0.60000
expect "$work/hold.lib" rst_n rise_constraint 0.35000
expect "$work/hold.lib" out_y cell_rise 0.60000,0.80000,0.80000
expect "$work/hold.lib" out_y cell_fall 0.90000,1.00000,1.00000
expect "$work/hold.lib" out_y rise_transition 0.02000,0.05000,0.30000
expect "$work/hold.lib" in_a setup_rising 0.20000

# Setup view: in_a's setup arc is 13.333 - 0.4 - 10.0, out_y's delays at
# least 10.5 / 1.05
printf '# port arrival_ns (period 13.333 ns)\nin_a 10.0\nrst_n 6.0\nin_const none\nout_y 10.5 required\n' > "$work/latest.txt"
run "$case_dir/block_fast.lib" "$work/latest.txt" 0.4 1.05 "$work/setup.lib" \
  || { cat "$work/log"; echo "budget_view_fault: FAIL (setup view stopped)"; exit 1; }
expect "$work/setup.lib" in_a setup_rising 2.93300
expect "$work/setup.lib" out_y cell_rise 10.00000,10.00000,10.00000
expect "$work/setup.lib" in_a hold_rising 0.10000

# Bad inputs, each must stop with the script's own message
bad=0
expect_stop() {
  if run "$@"; then
    echo "budget_view_fault: FAIL (accepted: $*)"
    bad=1
  elif ! grep -q "^budget_view:\|^usage: budget_view" "$work/log"; then
    echo "budget_view_fault: FAIL (stopped without its own message: $*)"
    cat "$work/log"
    bad=1
  fi
}
lib=$case_dir/block_fast.lib
grep -v '^#' "$case_dir/earliest.txt" > "$work/no_header.txt"
expect_stop --hold "$lib" "$work/no_header.txt" 0.05 0.95 "$work/x.lib"         # no header
{ cat "$case_dir/earliest.txt"; echo "in_b 0.5"; } > "$work/short.txt"
expect_stop --hold "$lib" "$work/short.txt" 0.05 0.95 "$work/x.lib"             # a line with one time
{ cat "$case_dir/earliest.txt"; echo "in_b 0.5 x"; } > "$work/word.txt"
expect_stop --hold "$lib" "$work/word.txt" 0.05 0.95 "$work/x.lib"              # a time that is no number
sed 's/^in_const none$/in_const 0.3 0.3/' "$case_dir/earliest.txt" > "$work/no_arc.txt"
expect_stop --hold "$lib" "$work/no_arc.txt" 0.05 0.95 "$work/x.lib"            # a budget without a hold arc
sed 's/^in_a 0.5000 0.5000$/in_a 0.5000 0.5000 required/' "$case_dir/earliest.txt" > "$work/no_output_arc.txt"
expect_stop --hold "$lib" "$work/no_output_arc.txt" 0.05 0.95 "$work/x.lib"     # an output budget without its arc
grep -v required "$case_dir/earliest.txt" > "$work/no_outputs.txt"
expect_stop --hold "$lib" "$work/no_outputs.txt" 0.05 0.95 "$work/x.lib"        # no output budgets at all
expect_stop --hold "$lib" "$case_dir/earliest.txt" 0.05 "$work/x.lib"           # an argument missing
grep -v '^in_a' "$work/latest.txt" > "$work/no_in_a.txt"
expect_stop "$lib" "$work/no_in_a.txt" 0.4 1.05 "$work/x.lib"                   # setup: an arc without a budget
[ $bad = 0 ] || exit 1
echo "budget_view_fault: PASS (hold and setup views as expected, 8 bad inputs stopped)"
