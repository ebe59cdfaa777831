#!/usr/bin/env bash
# ------------------------------------------------------------------
# reset_sim_fault.sh
# The reset simulation must fail on an uninitialised control output
# ------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
chan_netlist=${1:-$root/build/dpm_chan/results/sky130hd/dpm_chan/base/6_final.v}
top_netlist=${2:-$root/build/dpm/results/sky130hd/dpm/base/6_final.v}
work=${3:-$root/build/gate_sim/reset_fault}
mkdir -p "$work"

# cmd_ready is moved to a new flop with no reset whose D is its own Q, so
# it never leaves x
python3 - "$top_netlist" "$work/dpm.v" > "$work/plant.log" 2>&1 <<'PY'
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
text, count = re.subn(r"\.(X|Y|Q)\(cmd_ready\)", r".\1(fault_unused)", text)
if count != 1:
    raise SystemExit(f"plant: {count} drivers of cmd_ready in {source}")
header = text.index(");", text.index("module dpm")) + 2
end = text.rindex("endmodule")
flop = " sky130_fd_sc_hd__dfxtp_1 fault_flop (.CLK(clk),\n    .D(cmd_ready),\n    .Q(cmd_ready));\n"
text = text[:header] + "\n wire fault_unused;" + text[header:end] + flop + text[end:]
with open(target, "w") as handle:
    handle.write(text)
print("planted: cmd_ready driven by fault_flop")
PY
if [ $? -ne 0 ]; then
  cat "$work/plant.log"
  echo "reset_sim_fault: FAIL, cannot plant the fault"
  exit 1
fi

"$root/tb/gate/gate_sim.sh" reset "$chan_netlist" "$work/dpm.v" "$work" > "$work/run.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q "^reset_tb: cmd_ready unknown from" "$work/run.log"; then
  echo "reset_sim_fault: PASS (caught: $(grep -m1 "^reset_tb: cmd_ready unknown" "$work/run.log"))"
  exit 0
fi
echo "reset_sim_fault: FAIL (exit $status)"
tail -5 "$work/run.log"
exit 1
