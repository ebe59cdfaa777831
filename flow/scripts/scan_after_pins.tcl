# ------------------------------------------------------------------
# scan_after_pins.tcl
# Scan stitching once the pins are placed
# ------------------------------------------------------------------

# The chain ends are chosen by the distance to their ports, which the pin
# placer has only just placed. The flow writes this step's database ahead
# of its POST hook, so it is removed first, to keep a failed stitch from
# leaving an unstitched design that make takes as done, and written again.
set stitched $::env(RESULTS_DIR)/3_2_place_iop.odb
file delete $stitched
source $::env(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
orfs_write_db $stitched
