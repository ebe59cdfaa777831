# ------------------------------------------------------------------
# dpm.toml
# Sign-off configuration of the top level
# ------------------------------------------------------------------

include  = ["signoff/dpm.limits.toml", "signoff/dpm_top.toml"]
design   = "design.json"
patience = 4

# The repair round's result; the flow's own routed top is judged with
# -D results=build/dpm/results/sky130hd/dpm/base, and a stage's database
# while working with -D stage=4_1_cts as well. The partition is timed by
# its sign-off views (make chan-views); before the partition is signed
# off, -D views=build/dpm_chan/abstract gives the flow's views instead.
[vars]
results = "build/dpm/results/sky130hd/dpm/closure"
stage   = "6_final"
views   = "build/dpm_chan/views"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/$stage.odb"
gds   = "$results/6_final.gds"

# ------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------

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
