# ------------------------------------------------------------------
# post_cts.tcl
# Timing repair against port budgets that follow the clock tree
# ------------------------------------------------------------------

# With the tree built, at_mean_arrival gives each port delay a reference
# pin, so inputs and outputs count from the registers' mean clock arrival.
# The flow itself repairs nothing after the tree (SKIP_CTS_REPAIR_TIMING).
set ::clock_tree_built 1
read_sdc $::env(DPM_SDC)
estimate_parasitics -placement

repair_timing_helper

# Delay ahead of partition inputs under their hold budget, which the
# repair above leaves (partition_hold.tcl)
source [file join [file dirname [file normalize [info script]]] partition_hold.tcl]
partition_hold::repair 0.05 0.15
detailed_placement
check_placement -verbose
