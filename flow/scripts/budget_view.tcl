# ------------------------------------------------------------------
# budget_view.tcl
# Input arrivals that the partition's budgets allow
# ------------------------------------------------------------------

# openroad -no_init -exit budget_view.tcl, with ODB, SPEF (none for
# placement parasitics, with FLOW_HOME), LIB (the corner's cell Liberty),
# OUT and SIDE (max or min) in the environment. Times count from an ideal
# clock edge at the clk pin.
#
# SIDE max (slow corner, setup): for each input port the latest arrival
# that the partition's func-mode constraints assume, and for each output
# the latest arrival that they allow. The view is timed without a driving
# cell, so an input's figure leaves out the driver that the budget assumes
# and is earlier, which asks more of the top.
#
# SIDE min (fast corner, hold): for each input port and edge the earliest
# arrival that the constraints assume, at the port's load, the driving cell
# included as signed off, and for each output and edge the earliest arrival
# that they allow. With the driving cell left out an input's figure would
# be earlier by the driver's delay, and the top could miss the budget by
# that much. The clock port has none (DPM_VIEW=data), as in the views: the
# top drives it, and with one the partition's clock would arrive 25 ps
# later than at the top, which only adds to the figures.

set side [expr {[info exists ::env(SIDE)] ? $::env(SIDE) : "max"}]
if {$side ni {max min}} {
  error "budget_view: SIDE must be max or min, not $side"
}
if {$side eq "max"} {
  set ::env(DPM_VIEW) 1
} else {
  set ::env(DPM_VIEW) data
}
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
if {$side eq "min"} {
  puts $out "# port rise_ns fall_ns (period $period ns, earliest)"
} else {
  puts $out "# port arrival_ns (period $period ns)"
}

# The arrival on the worst path from a port, at one edge or either: at the
# port (max), or at the port's load, past the driving cell (min)
proc port_point {port side edge} {
  set from [expr {$edge eq "" ? "-from" : "-${edge}_from"}]
  set path [lindex [find_timing_paths $from $port -path_delay $side -sort_by_slack] 0]
  if {$path eq ""} {
    return ""
  }
  set points [get_property $path points]
  set first [lindex $points 0]
  set name [get_full_name $port]
  if {[get_full_name [get_property $first pin]] ne $name} {
    error "budget_view: the path from $name starts at [get_full_name [get_property $first pin]]"
  }
  if {$side eq "max"} {
    return [get_property $first arrival]
  }
  # The driving cell's delay is on the arc from the port to its load
  set load [lindex $points 1]
  if {$load eq ""} {
    error "budget_view: the path from $name ends at the port"
  }
  return [get_property $load arrival]
}

# The required time at a port on the worst path to it: arrival plus slack
# for max, arrival less slack for min
proc port_required {port side edge} {
  set to [expr {$edge eq "" ? "-to" : "-${edge}_to"}]
  set path [lindex [find_timing_paths $to $port -path_delay $side -sort_by_slack] 0]
  if {$path eq ""} {
    return ""
  }
  set last [lindex [get_property $path points] end]
  set name [get_full_name $port]
  if {[get_full_name [get_property $last pin]] ne $name} {
    error "budget_view: the path to $name ends at [get_full_name [get_property $last pin]]"
  }
  set slack [get_property $path slack]
  return [expr {$side eq "max" ? [get_property $last arrival] + $slack : [get_property $last arrival] - $slack}]
}

set edges [expr {$side eq "min" ? {rise fall} : {""}}]
set count 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name eq "clk"} {
    continue
  }
  set times {}
  foreach edge $edges {
    lappend times [port_point $port $side $edge]
  }
  # An edge without a path (the reset's release alone is timed) is "-"
  if {[lsearch -not -exact $times ""] < 0} {
    puts $out "$name none"
    continue
  }
  puts $out "$name [join [lmap time $times {expr {$time eq "" ? "-" : [format %.4f $time]}}]]"
  incr count
}

# Outputs: the latest (max) or earliest (min) arrival at the port that the
# output delays allow
foreach port [all_outputs] {
  set name [get_full_name $port]
  set times {}
  foreach edge $edges {
    lappend times [port_required $port $side $edge]
  }
  if {[lsearch -not -exact $times ""] < 0} {
    puts $out "$name none"
    continue
  }
  puts $out "$name [join [lmap time $times {expr {$time eq "" ? "-" : [format %.4f $time]}}]] required"
  incr count
}
close $out
puts "budget_view: $count port budgets ($side) in $::env(OUT)"
