# ------------------------------------------------------------------
# dpm_eco.toml
# Sign-off configuration of the ECO revision
# ------------------------------------------------------------------

include  = ["signoff/dpm.limits.toml", "signoff/dpm_top.toml"]
design   = "build/eco/design.json"
patience = 4

# The flow variant eco; a copy elsewhere is judged with -D results=...
[vars]
results = "build/dpm/results/sky130hd/dpm/eco"
views   = "build/dpm_chan/views"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ------------------------------------------------------------------
# ECO bounds
# ------------------------------------------------------------------

# ECO B on the database after ECO A (dpm_eco_a.toml judges ECO A on the
# base); macros, ports, pins, the outline and the clock tree stay as they are
[frozen]
start  = "build/dpm/results/sky130hd/dpm/eco_a/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_apb.bridge_wdata[16]$_DFFE_PP_", "u_apb.bridge_wdata[17]$_DFFE_PP_",
          "u_regs.overrun[0]$_DFF_PN0_", "u_regs.overrun[1]$_DFF_PN0_",
          "u_regs.bridge_rdata[16]$_SDFFCE_PN0P_", "u_regs.bridge_rdata[17]$_SDFFCE_PN0P_"]
reason = "ECO B changes the register block's logic on the routed database after ECO A; its write data, overrun and read data flops for bits 17:16 are the clock tree's only new sinks, each on the leaf of its reference flop"

# At most 150 cells added, and at most 1% of the start's placed cells moved
[[goal]]
figure = "cells_added"
max    = 150

[[goal]]
figure = "moved_share"
value  = "cells_moved / placed_cells * 100"
max    = 1.0

# ------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------

# ECO B reads write data bits 17:16
[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]",
          "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]",
          "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]",
          "apb_pwdata[18]", "apb_pwdata[19]",
          "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
          "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register field but the overrun flags is wider than 4 bits, so other write data above bit 3 is ignored"
