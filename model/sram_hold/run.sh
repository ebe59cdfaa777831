#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh
# SRAM dout0 hold at ff, tt and ss in ngspice
# ------------------------------------------------------------------
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
out=${1:?usage: run.sh OUT_DIR}
kit=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/spice/sky130_sram_2kbyte_1rw1r_32x512_8.spice
mkdir -p "$out"
out=$(cd "$out" && pwd)

# The kit's device subcircuits wrap each binned card; ngspice did not
# finish reading the netlist with them, so the cards are lifted out
for corner in ss ff tt; do
  python3 "$here/flat_models.py" $corner "$kit" "$out/sram_flat.spice" "$out/models_$corner.spice"
done

# Two decks at a time, one thread each, about 11 minutes a deck
run() {
  local scenario=$1 corner=$2 vdd=$3 temp=$4 name=$5
  python3 "$here/gen_path.py" --scenario $scenario --corner $corner --vdd $vdd --temp $temp \
    --netlist "$out/sram_flat.spice" --models "$out/models_$corner.spice" --out "$out/$name.sp"
  (cd "$out" && OMP_NUM_THREADS=1 ngspice -b "$name.sp" -o "$name.log" > /dev/null)
  python3 "$here/measure_hold.py" "$out/$name.raw" $vdd 1.0 13.333 5 0 > "$out/$name.txt"
}

run switch  ff 1.95 -40 switch_ff  & run switch  ss 1.60 100 switch_ss  & wait
run samecol ff 1.95 -40 samecol_ff & run samecol ss 1.60 100 samecol_ss & wait
run switch  tt 1.80 25  switch_tt  & run samecol tt 1.80 25  samecol_tt & wait

for name in samecol_ff switch_ff samecol_tt switch_tt samecol_ss switch_ss; do
  echo "== $name"
  grep -E '^edge|dout0 (first|no)' "$out/$name.txt"
done
