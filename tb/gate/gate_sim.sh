#!/usr/bin/env bash
# ------------------------------------------------------------------
# gate_sim.sh
# Scan shift and reset simulations of the netlists
# ------------------------------------------------------------------
set -uo pipefail

usage="usage: gate_sim.sh scan|scan-chan|scan-top|scan-flat|reset CHAN_NETLIST TOP_NETLIST WORK"
mode=${1:?$usage}
chan_netlist=${2:?$usage}
top_netlist=${3:?$usage}
work=${4:?$usage}

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
models=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
limit=1800

case $mode in
  scan)      levels=(chan top flat) ;;
  scan-chan) levels=(chan) ;;
  scan-top)  levels=(top) ;;
  scan-flat) levels=(flat) ;;
  reset)     levels=() ;;
  *)         echo "$usage"; exit 1 ;;
esac

fail() {
  echo "gate_sim: FAIL $*"
  exit 1
}

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
for file in "$models/primitives.v" "$models/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || fail "no cell model $file"
done

case $mode in
  scan-chan) netlists=("$chan_netlist") ;;
  *)         netlists=("$chan_netlist" "$top_netlist") ;;
esac
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || fail "no netlist $netlist"
  if grep -q "\.VPWR(" "$netlist"; then
    fail "$netlist has supply pins; write it without them, as the flow's final netlist is"
  fi
done

mkdir -p "$work"

# Icarus 13 has no string getc, so the SRAM model is compiled from a copy
# that indexes the string instead. The scan and reset runs may start side
# by side, so each writes its copy under a name of its own and moves it in
# place, and neither compiles a half-written file.
sram_model=$work/sram_model.sv
sed 's/\.getc(\([^()]*\))/[\1]/g' "$root/tb/sram_model.sv" > "$sram_model.$$"
mv -f "$sram_model.$$" "$sram_model"

compile() {
  local folder=$1
  local top=$2
  shift 2
  iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -I "$folder" -s "$top" -o "$folder/sim.vvp" \
    "$models/primitives.v" "$models/sky130_fd_sc_hd.v" "$@" > "$folder/compile.log" 2>&1
}

# ------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------

scan_level() {
  local level=$1
  local folder=$work/scan_$level
  local trace=(--partition "$chan_netlist")
  local sources=("$chan_netlist")
  local start
  local status
  mkdir -p "$folder"
  rm -f "$folder/sim.vvp" "$folder/scan_chains.svh"

  if [ "$level" != chan ]; then
    trace+=(--top "$top_netlist")
    sources=("$top_netlist" "$sram_model")
  fi
  if ! python3 "$here/scan_chains.py" "${trace[@]}" --header "$folder/scan_chains.svh" > "$folder/chains.log" 2>&1; then
    grep "^scan_chains" "$folder/chains.log" || tail -5 "$folder/chains.log"
    echo "SCAN SIM FAIL: $level, the chains could not be traced"
    return 1
  fi
  grep "^scan_chains" "$folder/chains.log"

  # The top level alone sees each partition as its traced chain lengths
  case $level in
    top)  sources+=("$here/dpm_chan_scan_model.sv") ;;
    flat) sources+=("$chan_netlist") ;;
  esac
  if ! compile "$folder" scan_shift_tb "${sources[@]}" "$here/scan_shift_tb.sv"; then
    tail -20 "$folder/compile.log"
    echo "SCAN SIM FAIL: $level, the bench does not compile"
    return 1
  fi

  start=$SECONDS
  timeout $limit vvp -n "$folder/sim.vvp" > "$folder/sim.log" 2>&1
  status=$?
  grep "^chain " "$folder/sim.log"
  if [ $status -eq 0 ] && grep -q "^SCAN SIM PASS" "$folder/sim.log"; then
    echo "$(grep "^SCAN SIM PASS" "$folder/sim.log") ($level, $((SECONDS - start)) s)"
    return 0
  fi
  if ! grep -q "^SCAN SIM FAIL" "$folder/sim.log"; then
    tail -5 "$folder/sim.log"
    echo "SCAN SIM FAIL: $level, the simulation stopped with status $status"
    return 1
  fi
  echo "$(grep "^SCAN SIM FAIL" "$folder/sim.log") ($level)"
  return 1
}

# ------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------

reset_level() {
  local folder=$work/reset
  local start
  local status
  mkdir -p "$folder"
  rm -f "$folder/sim.vvp"

  if ! compile "$folder" reset_tb "$top_netlist" "$chan_netlist" "$sram_model" "$here/reset_tb.sv"; then
    tail -20 "$folder/compile.log"
    echo "RESET SIM FAIL: the bench does not compile"
    return 1
  fi

  start=$SECONDS
  timeout $limit vvp -n "$folder/sim.vvp" > "$folder/sim.log" 2>&1
  status=$?
  grep "^reset_tb" "$folder/sim.log"
  if [ $status -eq 0 ] && grep -q "^RESET SIM PASS" "$folder/sim.log"; then
    echo "$(grep "^RESET SIM PASS" "$folder/sim.log") ($((SECONDS - start)) s)"
    return 0
  fi
  if ! grep -q "^RESET SIM FAIL" "$folder/sim.log"; then
    tail -5 "$folder/sim.log"
    echo "RESET SIM FAIL: the simulation stopped with status $status"
    return 1
  fi
  grep "^RESET SIM FAIL" "$folder/sim.log"
  return 1
}

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

failed=0
for level in "${levels[@]}"; do
  echo "scan shift, $level"
  scan_level "$level" || failed=$((failed + 1))
done
if [ ${#levels[@]} -gt 1 ]; then
  echo "gate_sim: scan shift $([ $failed -eq 0 ] && echo PASS || echo FAIL) at $((${#levels[@]} - failed)) of ${#levels[@]} levels"
fi
if [ "$mode" = reset ]; then
  reset_level || failed=1
fi
exit $((failed != 0))
