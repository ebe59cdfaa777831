# ------------------------------------------------------------------
# handoff_liberty.tcl
# Timing model of a routed level at one corner
# ------------------------------------------------------------------

# One corner a session: with several corners loaded, write_timing_model
# gave the fast view the slow clock-to-output.
set ::env(DPM_VIEW) 1
set ::clock_tree_built 1

foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(ODB)
read_spef $::env(SPEF)
read_sdc $::env(SDC)

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# A driving cell would add its delay to every arc of the model
write_sdc -no_timestamp $::env(WORK)/model.sdc
set constraints [open $::env(WORK)/model.sdc]
set text [read $constraints]
close $constraints
if {[string first set_driving_cell $text] >= 0} {
  error "handoff_liberty: the constraints still set a driving cell"
}

# Library named after the corner
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(CORNER) -cell_name $design $::env(OUT)
