#!/usr/bin/env bash
# ------------------------------------------------------------------
# gated_flat_fault.sh
# The flat clock-gate share must fail on an ungated partition
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

top=${1:?usage: gated_flat_fault.sh TOP_ODB}
work=build/targets/gated_flat_fault
platform=$FLOW_HOME/platforms/sky130hd
rm -rf "$work"
mkdir -p "$work"

# A stand-in dpm_chan of 2,000 flops on a free-running clock
{
  echo "module dpm_chan (clk, d, q);"
  echo "  input clk;"
  echo "  input d;"
  echo "  output q;"
  echo "  wire [2000:0] chain;"
  echo "  assign chain[0] = d;"
  echo "  assign q = chain[2000];"
  for i in $(seq 0 1999); do
    echo "  sky130_fd_sc_hd__dfxtp_1 flop_$i (.CLK(clk), .D(chain[$i]), .Q(chain[$((i + 1))]));"
  done
  echo "endmodule"
} > "$work/dpm_chan.v"

cat > "$work/load.tcl" <<TCL
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_verilog $work/dpm_chan.v
link_design dpm_chan
write_db $work/dpm_chan.odb
TCL
openroad -no_init -exit "$work/load.tcl" > "$work/load.log" 2>&1 || { cat "$work/load.log"; exit 1; }

openroad -python -no_init -exit flow/scripts/gated_share.py "$top" 90 "$work/dpm_chan.odb" > "$work/check.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q "^gated_share: dpm_chan has 0 of 2000 flip-flops gated, 2 copies" "$work/check.log"; then
  echo "gated_flat_fault: PASS (the ungated partition was caught)"
  exit 0
fi
echo "gated_flat_fault: FAIL (exit $status, the ungated partition was not caught)"
cat "$work/check.log"
exit 1
