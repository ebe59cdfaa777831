#!/usr/bin/env bash
# ------------------------------------------------------------------
# check_supplies_fault.sh
# The supply check must stop on a disconnected supply pin
# ------------------------------------------------------------------
set -uo pipefail

design=${1:?usage: check_supplies_fault.sh GRID_ODB [MASTER]}
master=${2:-}
work=$(mktemp -d)

# Disconnect a power pin of the first instance, or of the first of MASTER
cat > "$work/fault.tcl" <<TCL
read_db $design
set inst ""
foreach candidate [[ord::get_db_block] getInsts] {
  if {"$master" eq "" || [[\$candidate getMaster] getName] eq "$master"} {
    set inst \$candidate
    break
  }
}
if {\$inst eq ""} {
  error "fault: no instance of $master"
}
foreach iterm [\$inst getITerms] {
  if {[[\$iterm getMTerm] getSigType] eq "POWER"} {
    \$iterm disconnect
    puts "fault: [\$inst getName]/[[\$iterm getMTerm] getName] disconnected"
    break
  }
}
source flow/scripts/check_supplies.tcl
TCL
openroad -no_init -exit "$work/fault.tcl" > "$work/fault.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q "supply pins are unconnected" "$work/fault.log"; then
  echo "check_supplies_fault: PASS ($(grep -m 1 '^fault: ' "$work/fault.log" | cut -c 8-) was caught)"
  exit 0
fi
echo "check_supplies_fault: FAIL (exit $status)"
cat "$work/fault.log"
exit 1
