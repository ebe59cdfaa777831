# ------------------------------------------------------------------
# budget_view.tcl
# Input arrivals that the partition's budgets allow
# ------------------------------------------------------------------

# openroad -no_init -exit budget_view.tcl, with ODB, SPEF (none for
# placement parasitics, with FLOW_HOME), LIB (the slow corner's cell
# Liberty) and OUT in the environment. For each input port it
# writes the latest arrival that the partition's func-mode constraints
# assume, and for each output the latest arrival that they allow, both
# counted from an ideal clock edge at the clk pin.

set ::env(DPM_VIEW) 1
set ::env(DPM_MODE) func
set ::clock_tree_built 1

read_liberty $::env(LIB)
read_db $::env(ODB)
if {$::env(SPEF) eq "none"} {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(SPEF)
}
read_sdc [file join [file dirname [info script]] .. .. constraints dpm_chan.sdc]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set clock [get_clocks clk]
set period [get_property $clock period]
set out [open $::env(OUT) w]
puts $out "# port arrival_ns (period $period ns)"
set count 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name eq "clk"} {
    continue
  }
  set path [lindex [find_timing_paths -from $port -path_delay max -sort_by_slack] 0]
  if {$path eq ""} {
    puts $out "$name none"
    continue
  }
  set first [lindex [get_property $path points] 0]
  if {[get_full_name [get_property $first pin]] ne $name} {
    error "budget_view: the path from $name starts at [get_full_name [get_property $first pin]]"
  }
  puts $out [format "%s %.4f" $name [get_property $first arrival]]
  incr count
}

# Outputs: the latest arrival at the port that the output delays allow
foreach port [all_outputs] {
  set name [get_full_name $port]
  set path [lindex [find_timing_paths -to $port -path_delay max -sort_by_slack] 0]
  if {$path eq ""} {
    puts $out "$name none"
    continue
  }
  set last [lindex [get_property $path points] end]
  if {[get_full_name [get_property $last pin]] ne $name} {
    error "budget_view: the path to $name ends at [get_full_name [get_property $last pin]]"
  }
  puts $out [format "%s %.4f required" $name [expr {[get_property $last arrival] + [get_property $path slack]}]]
  incr count
}
close $out
puts "budget_view: $count port budgets in $::env(OUT)"
