# ------------------------------------------------------------------
# global_route.tcl
# Antenna repair with margin after global routing (POST_GLOBAL_ROUTE_TCL)
# ------------------------------------------------------------------

# The flow's repair after global routing works to the exact ratio, and the
# detailed routes then exceed it on long nets: R012's routed top kept three
# nets over the ratio after four rounds of diodes after detailed routing
# (up to 21,627 of 12,872 on a net into a partition pin). A second repair
# here works to 30% under the ratio, with jumpers and diodes.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
