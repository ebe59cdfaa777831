#!/usr/bin/env bash
# ------------------------------------------------------------------
# run_arb.sh
# Builds and runs the arbiter unit testbench
# ------------------------------------------------------------------
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
models=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
seed=${ARB_SEED:-1}
cycles=${ARB_CYCLES:-200000}

fail() {
  echo "run_arb: FAIL $*"
  exit 1
}

for tool in verilator patch timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
for file in "$models/primitives.v" "$models/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || fail "no cell model $file"
done

work=$(mktemp -d "${TMPDIR:-/tmp}/run_arb.XXXXXX")
trap 'rm -rf "$work"' EXIT

# ------------------------------------------------------------------
# RTL under test
# ------------------------------------------------------------------

# Without an argument the ECO revision is built from rtl/ and its patch
if [ $# -ge 1 ]; then
  rtl=$(cd "$1" 2> /dev/null && pwd) || fail "no folder $1"
else
  mkdir -p "$work/source"
  cp -r "$root/rtl" "$work/source/rtl"
  patch --batch -s -p1 -d "$work/source" < "$root/eco/eco_a.patch" || fail "eco/eco_a.patch does not apply to rtl/"
  rtl=$work/source/rtl
fi
for file in "$rtl/dpm_arb.sv" "$rtl/dpm_icg.sv"; do
  [ -f "$file" ] || fail "no $file"
done
grep -q "chan_level" "$rtl/dpm_arb.sv" || fail "$rtl/dpm_arb.sv has no chan_level port (base revision)"

# ------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------

# The clock gate's cell comes from the kit's functional model
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module arb_tb --Mdir "$work/obj" -o arb_tb \
  "$models/primitives.v" "$models/sky130_fd_sc_hd.v" \
  "$rtl/dpm_icg.sv" "$rtl/dpm_arb.sv" "$here/arb_tb.sv" > "$work/build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -n 40 "$work/build.log"
  fail "verilator exit $status"
fi

timeout 600 "$work/obj/arb_tb" "+seed=$seed" "+cycles=$cycles" > "$work/sim.log" 2>&1
status=$?
cat "$work/sim.log"
[ $status -eq 0 ] || fail "simulation exit $status"
grep -q "^ERROR\|ARB FAIL" "$work/sim.log" && fail "mismatches in the log"
grep -qx "ARB PASS" "$work/sim.log" || fail "no ARB PASS line"
echo "run_arb: PASS seed $seed, $cycles cycles, $rtl"
