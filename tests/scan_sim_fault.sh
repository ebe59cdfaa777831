#!/usr/bin/env bash
# ------------------------------------------------------------------
# scan_sim_fault.sh
# Scan shift simulation against planted chain faults
# ------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
chan_netlist=${1:-$root/build/dpm_chan/results/sky130hd/dpm_chan/base/6_final.v}
top_netlist=${2:-$root/build/dpm/results/sky130hd/dpm/base/6_final.v}
work=${3:-$root/build/gate_sim/scan_fault}
mkdir -p "$work"

# ------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------

# Each fault is made in a copy of one netlist, at a flop halfway along a
# chain or at the clock gate that reaches the most chains
cat > "$work/plant.py" <<'EOF'
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, sys.argv[1])
import scan_chains

chan_path, top_path, level, fault, chain, target = sys.argv[2:8]
chain = int(chain)

partition = scan_chains.read_netlist(chan_path)["dpm_chan"]
chains, _, _ = scan_chains.trace_module(partition, {}, [])
path, module = chan_path, partition
if level == "top":
    path = top_path
    module = scan_chains.read_netlist(top_path)["dpm"]
    segments = [found[:2] for found in chains]
    chains, _, _ = scan_chains.trace_module(module, {"dpm_chan": partition}, segments)
with open(path) as handle:
    text = handle.read()


def statement(name):
    """Start and end of the instance statement in the netlist text."""
    found = re.search(r"(?<=\s)" + re.escape(name) + r"\s*\(", text)
    if found is None:
        raise SystemExit(f"plant: {name} not found in {path}")
    return found.start(), text.index(");", found.start()) + 2


def tie_low(name, pin):
    global text
    start, end = statement(name)
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", "." + pin + "(1'b0)", text[start:end])
    if count != 1:
        raise SystemExit(f"plant: {name} has no pin {pin}")
    text = text[:start] + body + text[end:]


def clocked_chains(gate):
    """Chains holding the flops that the gate's clock reaches through buffers."""
    found, pending, seen = set(), [module.pin_net[(gate, "GCLK")]], set()
    owner = {flop: index for index, entry in enumerate(chains) for flop in entry[2]}
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in module.loads.get(net, []):
            if name in owner and pin == "CLK":
                found.add(owner[name])
            elif name != "assign" and scan_chains.passing_cell(module, name):
                pending.append(scan_chains.passing_cell(module, name)[0])
    return sorted(found)


def middle_flop():
    flops = chains[chain][2]
    if len(flops) < 3:
        raise SystemExit(f"plant: chain {chain} has {len(flops)} flops of its own")
    return flops[len(flops) // 2]


if fault == "broken_link":
    flop = middle_flop()
    tie_low(flop, "SCD")
    print(f"planted in chains {chain}: {flop} SCD tied low")
elif fault == "scan_enable":
    flop = middle_flop()
    tie_low(flop, "SCE")
    print(f"planted in chains {chain}: {flop} SCE tied low")
elif fault == "clock_gate":
    gates = [name for name, (cell, _) in module.instances.items() if "__sdlclkp" in cell]
    if not gates:
        raise SystemExit("plant: no clock gate")
    gate = max(gates, key=lambda name: len(clocked_chains(name)))
    tie_low(gate, "SCE")
    print(f"planted in chains {' '.join(str(index) for index in clocked_chains(gate))}: {gate} SCE tied low")
else:
    raise SystemExit(f"plant: unknown fault {fault}")

with open(target, "w") as handle:
    handle.write(text)
EOF

# Fault, netlist level, chain (the clock gate's chains are found), and
# what the run must report
faults=(
  "broken_link chan 1  trace"
  "scan_enable chan 0  shift"
  "clock_gate  chan 0  shift"
  "scan_enable top  15 shift"
)

missed=0
for entry in "${faults[@]}"; do
  read -r fault level chain kind <<< "$entry"
  folder=$work/${level}_$fault
  mkdir -p "$folder"
  chan=$chan_netlist
  top=$top_netlist
  if [ "$level" = chan ]; then
    chan=$folder/dpm_chan.v
    target=$chan
  else
    top=$folder/dpm.v
    target=$top
  fi
  if ! python3 "$work/plant.py" "$root/tb/gate" "$chan_netlist" "$top_netlist" "$level" "$fault" "$chain" "$target" \
      > "$folder/plant.log" 2>&1; then
    cat "$folder/plant.log"
    echo "scan_sim_fault: FAIL, cannot plant $fault"
    exit 1
  fi
  chains=$(sed -n 's/^planted in chains \([0-9 ]*\):.*$/\1/p' "$folder/plant.log")

  "$root/tb/gate/gate_sim.sh" "scan-$level" "$chan" "$top" "$folder" > "$folder/run.log" 2>&1
  status=$?
  caught=""
  for index in $chains; do
    if [ "$kind" = trace ]; then
      caught=$(grep -m1 "^scan_chains: FAIL chain $index:" "$folder/run.log")
    else
      caught=$(grep -m1 -E "^chain +$index +length +[0-9]+ +FAIL" "$folder/run.log")
    fi
    [ -n "$caught" ] && break
  done
  if [ $status -eq 0 ]; then
    echo "MISS   ${level}_$fault: the scan shift simulation passed"
    missed=$((missed + 1))
  elif [ -z "$caught" ]; then
    echo "MISS   ${level}_$fault: the run failed, but not on chain $chains"
    grep "FAIL" "$folder/run.log" || tail -3 "$folder/run.log"
    missed=$((missed + 1))
  else
    echo "CAUGHT ${level}_$fault ($(sed -n 's/^planted in chains [0-9 ]*: //p' "$folder/plant.log")): $caught"
  fi
done

if [ "$missed" -ne 0 ]; then
  echo "scan_sim_fault: FAIL, $missed of ${#faults[@]} faults missed"
  exit 1
fi
echo "scan_sim_fault: PASS, ${#faults[@]} faults caught"
