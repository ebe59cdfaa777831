#!/usr/bin/env bash
# ------------------------------------------------------------------
# add_gate_area.sh
# Antenna gate area on every input pin of a LEF
# ------------------------------------------------------------------
set -euo pipefail

in=${1:?usage: add_gate_area.sh IN.lef OUT.lef}
out=${2:?usage: add_gate_area.sh IN.lef OUT.lef}

# Macro and abstract LEFs state no gate area, so nets into them could break
# the antenna rule in the GDS while the router's check passes
awk '
  /^ *DIRECTION INPUT/ { print; print "      ANTENNAGATEAREA 0.06 ;"; next }
  { print }
' "$in" > "$out.tmp"
mv "$out.tmp" "$out"
grep -q ANTENNAGATEAREA "$out"
