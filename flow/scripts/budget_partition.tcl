# ------------------------------------------------------------------
# budget_partition.tcl
# Port budgets of dpm_chan at its own pins
# ------------------------------------------------------------------

set root [file normalize [file join [file dirname [info script]] .. ..]]

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "budget_partition: $name is not set"
  }
  return $::env($name)
}

proc existing {name} {
  set path [required $name]
  if {![file readable $path]} {
    error "budget_partition: $name $path is missing"
  }
  return $path
}

# ------------------------------------------------------------------
# Corner, mode and design
# ------------------------------------------------------------------

set corner [required CORNER]
set mode   [required DPM_MODE]
array set corner_library {
  slow  sky130_fd_sc_hd__ss_100C_1v60
  fast  sky130_fd_sc_hd__ff_n40C_1v95
}
array set corner_side {
  slow  max
  fast  min
}
if {![info exists corner_library($corner)]} {
  error "budget_partition: CORNER must be slow or fast, not $corner"
}
if {$mode ni {func shift}} {
  error "budget_partition: DPM_MODE must be func or shift, not $mode"
}
set side $corner_side($corner)

set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/$corner_library($corner).lib
read_verilog [existing CHAN_NETLIST]
link_design dpm_chan
read_spef [existing CHAN_SPEF]

# As signed off: the driving cell stays, so DPM_VIEW must be unset
unset -nocomplain ::env(DPM_VIEW)
set ::clock_tree_built 1
read_sdc [existing CHAN_SDC]
set_propagated_clock [all_clocks]

set mean [mean_clock_arrival clk]
if {$mean == 0.0} {
  error "budget_partition: clk has no propagated register arrival"
}

# ------------------------------------------------------------------
# Delay values per port
# ------------------------------------------------------------------

# The SDC as the tool holds it, one port per line
set written [file join [file dirname [required BUDGET_FILE]] partition_${mode}_$corner.sdc]
write_sdc -no_timestamp $written
set sdc_file [open $written]
set budget [dict create]
foreach line [split [read $sdc_file] \n] {
  if {![regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  if {![regexp {^set_\w+_delay (-?[0-9.]+) .*\[get_ports \{([^\}]+)\}\]$} $line -> value names]} {
    error "budget_partition: unparsed line in the written SDC: $line"
  }
  set sides {min max}
  if {[regexp { -max } $line]} {
    set sides max
  } elseif {[regexp { -min } $line]} {
    set sides min
  }
  foreach name $names {
    foreach delay_side $sides {
      dict set budget $name $delay_side [format %.3f $value]
    }
  }
}
close $sdc_file

# ------------------------------------------------------------------
# Arrivals at input loads
# ------------------------------------------------------------------

# Latest (slow) or earliest (fast) arrival launched by clk, per edge, in
# ns after the mean register clock arrival
proc clk_arrivals {pin side} {
  global mean
  set found {}
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) [v^] } [$path tag] -> clock] || $clock ne "clk"} {
          continue
        }
        set time [expr {[sta::time_sta_ui [$path arrival]] - $mean}]
        if {[dict exists $found $edge]} {
          set time [tcl::mathfunc::$side $time [dict get $found $edge]]
        }
        dict set found $edge $time
      }
      $paths finish
    }
  }
  return $found
}

# Antenna diodes and other cells without timing arcs are left out
proc timed_pins {pins} {
  set timed {}
  foreach pin $pins {
    # An instance without arcs still gets one empty edge
    set edges [get_timing_edges -of_objects [get_cells -of_objects $pin]]
    if {[lsearch -not -exact $edges {}] >= 0} {
      lappend timed $pin
    }
  }
  return $timed
}

proc port_names {direction} {
  set names {}
  foreach port [get_ports -filter "direction == $direction"] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# The top's edge and load change the delay of the cell at the port net, so
# each port is compared beyond that cell where it has a single input: at
# the output of a load, at the input of a driver. Any other cell is
# compared at its pin on the port net.
proc beyond {pin direction} {
  set cell [get_cells -of_objects $pin]
  set others [get_pins -quiet -of_objects $cell -filter "direction == $direction"]
  if {[llength [get_pins -of_objects $cell -filter "direction == input"]] != 1 || ![llength $others]} {
    return $pin
  }
  return $others
}

sta::worst_slack_cmd $side
set rows {}
foreach port [port_names input] {
  if {$port eq "clk"} {
    continue
  }
  set delay -
  if {[dict exists $budget $port $side]} {
    set delay [dict get $budget $port $side]
  }
  set net [get_nets -quiet $port]
  if {$net eq ""} {
    error "budget_partition: no net named after port $port"
  }
  set loads [timed_pins [get_pins -quiet -of_objects $net -filter "direction == input"]]
  if {![llength $loads]} {
    lappend rows [list in $port - - - $delay "no load in the partition"]
    continue
  }
  foreach load $loads {
    set value [sta::pin_sim_logic_value $load]
    if {$value in {0 1}} {
      lappend rows [list in $port [get_full_name $load] - - $delay "constant $value in the partition"]
      continue
    }
    foreach pin [beyond $load output] {
      set arrivals [clk_arrivals $pin $side]
      if {![dict size $arrivals]} {
        lappend rows [list in $port [get_full_name $pin] - - $delay "no clk arrival in the partition"]
        continue
      }
      dict for {edge time} $arrivals {
        lappend rows [list in $port [get_full_name $pin] $edge [format %.4f $time] $delay -]
      }
    }
  }
}

# ------------------------------------------------------------------
# Required times at output drivers
# ------------------------------------------------------------------

# The required time on the worst path to the port: arrival plus slack for
# setup, arrival less slack for hold
foreach port [port_names output] {
  set delay -
  if {[dict exists $budget $port $side]} {
    set delay [dict get $budget $port $side]
  }
  set net [get_nets -quiet $port]
  if {$net eq ""} {
    error "budget_partition: no net named after port $port"
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "budget_partition: port $port has [llength $drivers] drivers"
  }
  set value [sta::pin_sim_logic_value $drivers]
  if {$value in {0 1}} {
    lappend rows [list out $port [get_full_name $drivers] - - $delay "constant $value in the partition"]
    continue
  }
  set driver_name [get_full_name [beyond $drivers input]]
  set found 0
  foreach edge {rise fall} {
    set path [lindex [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side -group_path_count 1] 0]
    if {$path eq ""} {
      continue
    }
    set slack [get_property $path slack]
    set arrival ""
    foreach point [get_property $path points] {
      if {[get_full_name [get_property $point pin]] eq $driver_name} {
        set arrival [get_property $point arrival]
      }
    }
    if {$arrival eq ""} {
      error "budget_partition: the worst path to $port misses $driver_name"
    }
    if {$side eq "max"} {
      set time [expr {$arrival + $slack - $mean}]
    } else {
      set time [expr {$arrival - $slack - $mean}]
    }
    lappend rows [list out $port $driver_name $edge [format %.4f $time] $delay -]
    incr found
  }
  if {!$found} {
    lappend rows [list out $port $driver_name - - $delay "no constrained path in the partition"]
  }
}

# ------------------------------------------------------------------
# Budget file
# ------------------------------------------------------------------

set output [open [required BUDGET_FILE] w]
puts $output [join {direction port pin edge time budget note} \t]
foreach row $rows {
  puts $output [join $row \t]
}
close $output
puts [format "budget_partition: %s mode at %s, mean clock arrival %.4f ns, %d rows" \
  $mode $corner_library($corner) $mean [llength $rows]]
