# ------------------------------------------------------------------
# dpm_eco_a.toml
# ECO A alone on the signed-off base
# ------------------------------------------------------------------

# Judged with --only logic,placement,bench,goals: the database after ECO A
# against the RTL with ECO A's patch alone, and ECO A's own bounds. The revision that is
# signed off in full is dpm_eco, ECO B on this database.
include  = ["signoff/dpm.limits.toml", "signoff/dpm_top.toml"]
design   = "build/eco_a/design.json"
patience = 4

[vars]
results = "build/dpm/results/sky130hd/dpm/eco_a"
views   = "build/dpm_chan/views"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ------------------------------------------------------------------
# ECO bounds
# ------------------------------------------------------------------

[frozen]
start  = "build/dpm/results/sky130hd/dpm/closure/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_arb.priority_count[0]$_DFFE_PN0P_", "u_arb.priority_count[1]$_DFFE_PN0P_",
          "u_arb.priority_count[2]$_DFFE_PN0P_", "u_arb.priority_count[3]$_DFFE_PN0P_",
          "u_arb.priority_count[4]$_DFFE_PN0P_", "u_arb.priority_count[5]$_DFFE_PN0P_"]
reason = "ECO A changes the arbiter's logic on the routed base; its six priority count flops are the clock tree's only new sinks, on the leaf of their reference flop"

# At most 150 cells added, and at most 1% of the base's placed cells moved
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

# ECO A leaves the register block as the base has it
[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]",
          "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]",
          "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]",
          "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
          "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
          "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register field is wider than 4 bits, so write data above bit 3 is ignored"
