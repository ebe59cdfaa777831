#!/usr/bin/env bash
# ------------------------------------------------------------------
# prepare_platform.sh
# Run-time copies of the SRAM views for the flow
# ------------------------------------------------------------------
set -euo pipefail

out=${1:?usage: prepare_platform.sh OUT_DIR}
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
name=sky130_sram_2kbyte_1rw1r_32x512_8
mkdir -p "$out"

# Input pins get a gate area so that the flow repairs nets into the SRAM
"$(dirname "$0")/add_gate_area.sh" "$macros/lef/$name.lef" "$out/$name.lef"

# The 0.04 ns pin slew limit on address, data and mask pins is met by no
# cell and stops repair_design at the slow corner. The flow reads a copy
# without it; the SDC sets the limit that sign-off holds these pins to.
sed -e '/max_transition *: *0.04 *;/d' "$macros/lib/${name}_TT_1p8V_25C.lib" > "$out/${name}_TT_1p8V_25C.lib"

if grep -q 'max_transition *: *0.04' "$out/${name}_TT_1p8V_25C.lib"; then
  echo "prepare_platform: slew limit still present" >&2
  exit 1
fi
