# ------------------------------------------------------------------
# dpm_eco_a.toml
# ECO A alone on the signed-off base
# ------------------------------------------------------------------

# Judged with --only logic,goals: the database after ECO A against the RTL
# with ECO A's patch alone, and ECO A's own bounds. The revision that is
# signed off in full is dpm_eco, ECO B on this database.
include  = ["signoff/dpm.limits.toml", "signoff/dpm_top.toml"]
design   = "build/eco_a/design.json"
patience = 4

[vars]
results = "build/dpm/results/sky130hd/dpm/eco_a"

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
