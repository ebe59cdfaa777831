# ------------------------------------------------------------------
# write_views.tcl
# Timing view of a routed partition for one corner
# ------------------------------------------------------------------

# openroad -no_init -exit write_views.tcl, with ODB, SPEF (none for
# placement parasitics), SDC, LIB (the corner's standard-cell Liberty),
# CORNER, OUT and FLOW_HOME in the environment.
# The SDC is read with DPM_VIEW set, so that no driving cell adds its delay
# to every arc of the view; one corner a session, so that the fast view
# keeps its own delays.

set ::env(DPM_VIEW) 1
set ::clock_tree_built 1

read_liberty $::env(LIB)
read_db $::env(ODB)
read_sdc $::env(SDC)
if {$::env(SPEF) eq "none"} {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(SPEF)
}

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set design [[ord::get_db_block] getName]
write_timing_model $::env(OUT)/${design}_$::env(CORNER).lib
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/$design.lef

  # Cell pins on each port's net, for the abstract's antenna areas
  set loads [open $::env(OUT)/$design.loads w]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    }
    puts $loads "[$bterm getName] $pins"
  }
  close $loads
}
