#!/usr/bin/env python3
# ------------------------------------------------------------------
# gen_path.py
# SRAM clk0 to dout0[0] path deck
# ------------------------------------------------------------------
import argparse, os, re

ap = argparse.ArgumentParser()
ap.add_argument("--corner", default="tt")
ap.add_argument("--vdd", type=float, default=1.8)
ap.add_argument("--temp", type=float, default=25)
ap.add_argument("--period", type=float, default=13.333)
ap.add_argument("--netlist", required=True)
ap.add_argument("--models", required=True)
ap.add_argument("--wlcap", default="124f")
ap.add_argument("--scenario", default="switch", choices=["switch", "samecol"])
ap.add_argument("--out", required=True)
a = ap.parse_args()

PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
LIB = f"{PDK}/sky130A/libs.tech/ngspice/sky130.lib.spice"
T, t0, slew, setup, vdd = a.period, 1.0, 0.2, 3.0, a.vdd

def word_value(row, col):
    return {(5, 0): 0x55555555, (5, 1): 0xAAAAAAAA, (2, 0): 0x0F0F0F0F}.get(
        (row, col), 0x33333333 if (row + col) % 2 else 0xCCCCCCCC)

# csb, web, row, col, din
seq = {"switch": [(0, 1, 2, 0, 0), (0, 1, 5, 0, 0), (0, 1, 5, 1, 0), (0, 1, 5, 0, 0), (0, 0, 12, 2, 0x12345678)],
       "samecol": [(0, 1, 2, 0, 0), (0, 1, 5, 0, 0), (0, 0, 9, 0, 0), (0, 1, 5, 0, 0), (1, 1, 5, 0, 0)]}[a.scenario]

def pwl(values, name):
    pts = [(0.0, values[0])]
    for k in range(1, len(values)):
        tc = t0 + k * T - setup
        pts += [(tc, values[k - 1]), (tc + slew, values[k])]
    return f"V{name} {name} 0 PWL(" + " ".join(f"{t:.4f}n {v:.4f}" for t, v in pts) + ")"

L = [f"* sky130_sram_2kbyte_1rw1r_32x512_8 clk0 to dout0[0] path, {a.corner} {vdd} V {a.temp} C",
     f'.lib "{LIB}" {a.corner}', f'.include "{a.models}"', f'.include "{a.netlist}"',
     f".temp {a.temp}", ".options klu method=gear reltol=1e-3 abstol=1e-12 vntol=1e-6 chgtol=1e-15",
     f"Vdd vdd 0 {vdd}"]
clk = [(0.0, 0.0)]
for k in range(len(seq)):
    tr = t0 + k * T
    clk += [(tr - slew / 2, 0), (tr + slew / 2, vdd), (tr + T / 2 - slew / 2, vdd), (tr + T / 2 + slew / 2, 0)]
L.append("Vclk0 clk0 0 PWL(" + " ".join(f"{t:.4f}n {v}" for t, v in clk) + ")")
L.append(pwl([s[0] * vdd for s in seq], "csb0"))
L.append(pwl([s[1] * vdd for s in seq], "web0"))
for b in range(9):
    L.append(pwl([vdd * (((s[2] * 4 + s[3]) >> b) & 1) for s in seq], f"addr0_{b}"))
for b in range(32):
    L.append(pwl([vdd * ((s[4] >> b) & 1) for s in seq], f"din0_{b}"))
for b in range(4):
    L.append(f"Vwmask0_{b} wmask0_{b} 0 {vdd}")

# kit periphery of port 0, unchanged subcircuits
L.append("Xcontrol0 csb0 web0 clk0 rbl_bl0 s_en0 w_en0 p_en_bar0 wl_en0 clk_buf0 vdd 0 control_logic_rw")
L.append("Xrow_address0 " + " ".join(f"addr0_{b}" for b in range(2, 9)) + " "
         + " ".join(f"a0_{b}" for b in range(2, 9)) + " clk_buf0 vdd 0 row_addr_dff")
L.append("Xcol_address0 addr0_0 addr0_1 a0_0 a0_1 clk_buf0 vdd 0 col_addr_dff")
L.append("Xwmask_dff0 " + " ".join(f"wmask0_{b}" for b in range(4)) + " "
         + " ".join(f"bank_wmask0_{b}" for b in range(4)) + " clk_buf0 vdd 0 wmask_dff")
L.append("Xdata_dff0 " + " ".join(f"din0_{b}" for b in range(32)) + " "
         + " ".join(f"bank_din0_{b}" for b in range(32)) + " clk_buf0 vdd 0 data_dff")
L.append("Xcol_address_decoder0 a0_0 a0_1 sel0_0 sel0_1 sel0_2 sel0_3 vdd 0 hierarchical_predecode2x4_0")
L.append("Xport_address0 " + " ".join(f"a0_{b}" for b in range(2, 9)) + " wl_en0 "
         + " ".join(f"wl_{r}" for r in range(128)) + " rbl_wl0 vdd 0 port_address")
L.append("Xport_data0 rbl_bl0 rbl_br0 " + " ".join(f"bl_{c} br_{c}" for c in range(128)) + " "
         + " ".join(f"dout0_{b}" for b in range(32)) + " " + " ".join(f"bank_din0_{b}" for b in range(32))
         + " sel0_0 sel0_1 sel0_2 sel0_3 s_en0 p_en_bar0 w_en0 "
         + " ".join(f"bank_wmask0_{b}" for b in range(4)) + " vdd 0 port_data")

# replica column of port 0, as connected in replica_bitcell_array
rc = ["rbl_bl0", "vdd", "rbl_br0", "vdd", "rbl_wl0", "0"]
for r in range(128):
    rc += [f"wl_{r}", "0"]
rc += ["0", "0", "vdd", "0"]
L.append("Xreplica_col_0 " + " ".join(rc) + " replica_column")

# bitcells of dout0[0] (columns 0 to 3), port 1 wordlines low and bitlines high
for c in range(4):
    for r in range(128):
        L.append(f"Xbit_r{r}_c{c} bl_{c} br_{c} vdd vdd wl_{r} 0 vdd 0 sky130_fd_bd_sram__openram_dp_cell")
    for k in range(2):
        L.append(f"Xdummy_{k}_c{c} bl_{c} br_{c} vdd vdd 0 0 vdd 0 sky130_fd_bd_sram__openram_dp_cell_dummy")
# gate load of the 124 bitcells left out of each wordline
for r in range(128):
    L.append(f"Cwl_{r} wl_{r} 0 {a.wlcap}")
for b in range(32):
    L.append(f"Cdout0_{b} dout0_{b} 0 20f")

for r in range(128):
    ics = []
    for c in range(4):
        q = word_value(r, c) & 1
        ics.append(f"v(xbit_r{r}_c{c}.q)={vdd if q else 0} v(xbit_r{r}_c{c}.q_bar)={0 if q else vdd}")
    L.append(".ic " + " ".join(ics))

stop = t0 + (len(seq) - 1) * T + (4.0 if a.scenario == "switch" else 6.0)
probe = ["clk0", "clk_buf0", "s_en0", "p_en_bar0", "wl_en0", "w_en0", "rbl_bl0", "rbl_wl0",
         "sel0_0", "sel0_1", "sel0_2", "sel0_3", "a0_0", "a0_1",
         "bl_0", "br_0", "bl_1", "br_1", "bl_2", "br_2", "wl_2", "wl_5", "wl_12",
         "xport_data0.bl_out_0", "xport_data0.br_out_0",
         "xport_data0.xsense_amp_array0.xsa_d0.dint", "xport_data0.xsense_amp_array0.xsa_d0.dint_bar",
         "dout0_0", "dout0_1", "xcontrol0.gated_clk_bar", "xcontrol0.gated_clk_buf", "xcontrol0.we_bar", "xcontrol0.cs", "xcontrol0.rbl_bl_delay"]
L.append(".save " + " ".join(f"v({p})" for p in probe))
L.append(f".tran 10p {stop:.3f}n uic")
raw = os.path.abspath(os.path.splitext(a.out)[0] + ".raw")
L += [".control", "set num_threads=1", "run", f"write {raw}", ".endc", ".end"]
open(a.out, "w").write("\n".join(L) + "\n")
