#!/usr/bin/env bash
# ------------------------------------------------------------------
# handoff_build.sh
# Hand-off views of one revision and its partition
# ------------------------------------------------------------------
set -euo pipefail

usage="usage: handoff_build.sh REVISION OUT TOP_RESULT TOP_PARASITICS CHAN_RESULT CHAN_PARASITICS"
revision=${1:?$usage}
out=${2:?$usage}
top_result=${3:?$usage}
top_parasitics=${4:?$usage}
chan_result=${5:?$usage}
chan_parasitics=${6:?$usage}

root=$(cd "$(dirname "$0")/../.." && pwd)
scripts=$root/flow/scripts
jobs=${HANDOFF_JOBS:-3}
run=${RUN:-}
corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"
kit=$PDK_ROOT/sky130A/libs.ref
sram=sky130_sram_2kbyte_1rw1r_32x512_8
sram_lib=$kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
cell_lef=$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
tech_lef=$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
openroad="openroad -no_init -threads 1 -exit"
build=$(readlink -f "$root/build")

fail() {
  echo "handoff_build: $revision: $1" >&2
  exit 1
}

# Each file of the hand-off and what it was made from, for the manifest
made_from() {
  local file=$1 sources=()
  shift
  for source in "$@"; do
    [ -L "$source" ] && source=$(readlink -f "$source")
    source=${source/#$build\//build/}
    sources+=("${source#$root/}")
  done
  printf '%s %s\n' "$file" "$(IFS=,; echo "${sources[*]}")" >> "$logs/sources.txt"
}

# Runs the queued sessions, $jobs at a time, and fails if any failed
run_sessions() {
  local status=0 pids=() logs_of=() index
  for session in "${sessions[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n || true
    done
    bash -c "${session#*|}" > "${session%%|*}" 2>&1 &
    pids+=($!)
    logs_of+=("${session%%|*}")
  done
  for index in "${!pids[@]}"; do
    if ! wait "${pids[$index]}"; then
      echo "--- ${logs_of[$index]}"
      tail -5 "${logs_of[$index]}"
      status=1
    fi
  done
  sessions=()
  [ $status = 0 ] || fail "a session failed"
}

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

for file in "$top_result/6_final.odb" "$top_result/6_final.gds" "$chan_result/6_final.odb" "$chan_result/6_final.gds" \
            "$sram_lib" "$cell_lef" "$root/flow/dpm/pin_order.cfg"; do
  [ -s "$file" ] || fail "input $file is missing"
done
for corner in $corners; do
  [ -s "$top_parasitics/$corner.spef" ] || fail "input $top_parasitics/$corner.spef is missing"
  [ -s "$chan_parasitics/$corner.spef" ] || fail "input $chan_parasitics/$corner.spef is missing"
done

started=$(date +%s)
rm -rf "$out"
mkdir -p "$out/dpm_chan" "$out/logs"
logs=$(cd "$out/logs" && pwd)
out=$(cd "$out" && pwd)
part=$out/dpm_chan

# ------------------------------------------------------------------
# Partition views
# ------------------------------------------------------------------

# Abstract and netlists
ODB=$chan_result/6_final.odb OUT=$part WORK=$logs $openroad "$scripts/handoff_abstract.tcl" \
  > "$logs/dpm_chan_abstract.log" 2>&1 || { tail -5 "$logs/dpm_chan_abstract.log"; fail "partition abstract"; }
openroad -python -no_init -exit "$scripts/pin_stubs.py" "$chan_result/6_final.odb" "$tech_lef" "$logs/dpm_chan.stubs" \
  ${PIN_STUB_LIMITS:?PIN_STUB_LIMITS unset} clk > "$logs/dpm_chan_stubs.log" 2>&1 || { cat "$logs/dpm_chan_stubs.log"; fail "partition pin stubs"; }
python3 "$scripts/pin_antenna.py" "$part/dpm_chan.lef" "$logs/dpm_chan.loads" "$cell_lef" \
  --stubs "$tech_lef" "$logs/dpm_chan.stubs" || fail "partition antenna areas"
python3 "$scripts/handoff_lef.py" "$part/dpm_chan.lef" "$logs/dpm_chan.pins" --obstructions met1,met2,met3,met4
made_from dpm_chan/dpm_chan.lef "$chan_result/6_final.odb" "$cell_lef" "$tech_lef"
made_from dpm_chan/dpm_chan.v "$chan_result/6_final.odb"
made_from dpm_chan/dpm_chan.pg.v "$chan_result/6_final.odb"

cp "$chan_result/6_final.gds" "$part/dpm_chan.gds"
made_from dpm_chan/dpm_chan.gds "$chan_result/6_final.gds"

for corner in $corners; do
  cp "$chan_parasitics/$corner.spef" "$part/dpm_chan_$corner.spef"
  made_from "dpm_chan/dpm_chan_$corner.spef" "$chan_parasitics/$corner.spef"
done

# Timing models: sign-off's views of the partition (flow/views.mk), from the
# netlist and extraction that sign-off timed, with the corner in the
# library's name
chan_signoff=$(dirname "$chan_parasitics")
make --no-print-directory -s -f "$root/flow/views.mk" chan-views VIEWS_OUT="$logs/views" \
  VIEWS_NETLIST="$chan_signoff/layout/final.v" VIEWS_PARASITICS="$chan_parasitics" \
  > "$logs/dpm_chan_views.log" 2>&1 || { tail -5 "$logs/dpm_chan_views.log"; fail "partition views"; }
for view in slow:ss_100C_1v60 fast:ff_n40C_1v95 typ:tt_025C_1v80; do
  sed "s/^library (dpm_chan) {/library (dpm_chan_${view#*:}) {/" "$logs/views/dpm_chan_${view%%:*}.lib" \
    > "$part/dpm_chan_${view#*:}.lib"
  grep -q "^library (dpm_chan_${view#*:}) {" "$part/dpm_chan_${view#*:}.lib" || fail "library name of the ${view%%:*} view"
  made_from "dpm_chan/dpm_chan_${view#*:}.lib" "$chan_signoff/layout/final.v" "$chan_parasitics/${view#*:}.spef" \
    constraints/dpm_chan.sdc
done
sessions=()

# ------------------------------------------------------------------
# Top views
# ------------------------------------------------------------------

# The flow's GDS already holds the partition and the SRAMs, merged by its
# GDS step from their own streams; it is checked and copied
$PYTHON_EXE "$scripts/handoff_gds.py" "$top_result/6_final.gds" dpm \
  --placed dpm_chan 2 "$part/dpm_chan.gds" --placed $sram 8 "$kit/sky130_sram_macros/gds/$sram.gds"
cp "$top_result/6_final.gds" "$out/dpm.gds"
made_from dpm.gds "$top_result/6_final.gds"

# Abstract and netlists. Each pin carries the antenna areas of the cells on
# its net, less what the top's own metal there (its stub, pin_stubs.py,
# within PIN_STUB_LIMITS) takes, as the partition's pins do; the write data
# bits that the revision leaves unread (listed in its sign-off
# configuration: the ECO revision reads bits 17:16) reach no cell, have no
# metal but their pins, and carry none.
ODB=$top_result/6_final.odb OUT=$out WORK=$logs $openroad "$scripts/handoff_abstract.tcl" \
  > "$logs/dpm_abstract.log" 2>&1 || { tail -5 "$logs/dpm_abstract.log"; fail "top abstract"; }
case $revision in
  base) config=dpm.toml ;;
  eco)  config=dpm_eco.toml ;;
  *)    fail "no sign-off configuration for revision $revision" ;;
esac
unread=$(python3 -c '
import sys, tomllib
with open(sys.argv[1], "rb") as f:
    config = tomllib.load(f)
print(" ".join(n for a in config.get("allow", []) if a.get("what") == "unread_input" for n in a["names"]))
' "$root/signoff/$config") || fail "unread inputs"
[ -n "$unread" ] || fail "no unread inputs listed in signoff/$config"
openroad -python -no_init -exit "$scripts/pin_stubs.py" "$top_result/6_final.odb" "$tech_lef" "$logs/dpm.stubs" \
  ${PIN_STUB_LIMITS:?PIN_STUB_LIMITS unset} clk apb_pclk > "$logs/dpm_stubs.log" 2>&1 || { cat "$logs/dpm_stubs.log"; fail "top pin stubs"; }
python3 "$scripts/pin_antenna.py" "$out/dpm.lef" "$logs/dpm.loads" "$cell_lef" \
  --stubs "$tech_lef" "$logs/dpm.stubs" --unread $unread || fail "top antenna areas"
python3 "$scripts/handoff_lef.py" "$out/dpm.lef" "$logs/dpm.pins" --obstructions met1,met2,met3,met4,met5 --edge-pins 10
made_from dpm.lef "$top_result/6_final.odb" "$cell_lef" "$tech_lef"
made_from dpm.v "$top_result/6_final.odb"
made_from dpm.pg.v "$top_result/6_final.odb"

for corner in $corners; do
  cp "$top_parasitics/$corner.spef" "$out/dpm_$corner.spef"
  made_from "dpm_$corner.spef" "$top_parasitics/$corner.spef"
done

# Timing models, against the partition's models at the same corner
sed '/^\s*set_driving_cell/d' "$root/constraints/dpm.sdc" > "$logs/dpm_model.sdc"
cmp -s "$root/constraints/dpm.sdc" "$logs/dpm_model.sdc" && fail "no set_driving_cell line in constraints/dpm.sdc"
for corner in $corners; do
  mkdir -p "$logs/dpm_$corner"
  sessions+=("$logs/dpm_$corner.log|DPM_MODE=func \
    LIBS='$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib $sram_lib $part/dpm_chan_$corner.lib' \
    ODB=$top_result/6_final.odb SPEF=$out/dpm_$corner.spef SDC=$logs/dpm_model.sdc CORNER=$corner \
    WORK=$logs/dpm_$corner OUT=$out/dpm_$corner.lib $openroad $scripts/handoff_liberty.tcl")
  made_from "dpm_$corner.lib" "$top_result/6_final.odb" "$top_parasitics/$corner.spef" constraints/dpm.sdc \
    "dpm_chan/dpm_chan_$corner.lib"
done

# Constraints of each mode, every corner loaded
libraries=
for corner in $corners; do
  libraries="$libraries LIBS_$corner='$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib $sram_lib $part/dpm_chan_$corner.lib'"
done
mkdir -p "$logs/spef"
for corner in $corners; do
  ln -s "$out/dpm_$corner.spef" "$logs/spef/$corner.spef"
done
for mode in func shift; do
  mkdir -p "$logs/dpm_$mode"
  sessions+=("$logs/dpm_$mode.log|DPM_MODE=$mode CORNERS='$corners' $libraries \
    ODB=$top_result/6_final.odb SPEF_DIR=$logs/spef SDC=$root/constraints/dpm.sdc \
    WORK=$logs/dpm_$mode OUT=$out/dpm_$mode.sdc $openroad $scripts/handoff_sdc.tcl")
  made_from "dpm_$mode.sdc" constraints/dpm.sdc "$top_result/6_final.odb" "$top_parasitics/*.spef"
done
run_sessions

cp "$root/flow/dpm/pin_order.cfg" "$out/pin_order.cfg"
made_from pin_order.cfg "$root/flow/dpm/pin_order.cfg"

# ------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------

python3 "$scripts/handoff_manifest.py" "$out" "$revision" "$run" "$logs/sources.txt"
echo "handoff_build: $revision in $out, $(du -sh --exclude=logs "$out" | cut -f1), $(( ($(date +%s) - started) / 60 )) min"
