# ------------------------------------------------------------------
# budget_check.tcl
# Flat timing held to the partition's port budgets
# ------------------------------------------------------------------

source [file join [file dirname [info script]] flat_load.tcl]

array set corner_side {
  slow  max
  fast  min
}
set side $corner_side($corner)
set check [dict get {max setup min hold} $side]
set copies {u_chan0 u_chan1}

# ------------------------------------------------------------------
# Partition budgets
# ------------------------------------------------------------------

# One row per pin and edge, at the first cell past each input port and at
# the input of each output's driver, times after the partition's own mean
# register clock arrival
set budget_file [open [existing BUDGET_FILE]]
set lines [split [string trim [read $budget_file]] \n]
close $budget_file
if {[lindex $lines 0] ne [join {direction port pin edge time budget note} \t]} {
  error "budget_check: $::env(BUDGET_FILE) has no budget header"
}
set ports [dict create]
set rows   [dict create]
set notes  [dict create]
foreach line [lrange $lines 1 end] {
  set fields [split $line \t]
  if {[llength $fields] != 7} {
    error "budget_check: unparsed budget line: $line"
  }
  lassign $fields direction port pin edge time delay note
  dict set ports $port direction $direction
  dict set ports $port budget $delay
  if {$note ne "-"} {
    dict lappend notes $port [list $pin $note]
    continue
  }
  dict lappend rows $port [list $pin $edge $time]
}
if {![dict size $ports]} {
  error "budget_check: $::env(BUDGET_FILE) lists no port"
}

# ------------------------------------------------------------------
# Mean register clock arrival of each copy
# ------------------------------------------------------------------

# As sdc.tcl takes it, midway between early and late at each register
# clock pin, but over one copy's registers only
set latencies [::clock_arrival::latencies]
if {![dict exists $latencies clk]} {
  error "budget_check: clk reaches no register"
}
foreach copy $copies {
  set times {}
  dict for {pin corners} [dict get $latencies clk] {
    if {[string match $copy/* [get_full_name $pin]]} {
      lappend times {*}[dict values $corners]
    }
  }
  if {![llength $times]} {
    error "budget_check: no register of $copy is clocked by clk"
  }
  set mean($copy) [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  puts [format "budget_check: %s mean clock arrival %.4f ns over %d registers" $copy $mean($copy) [llength $times]]
}

# ------------------------------------------------------------------
# Flat arrivals past input ports
# ------------------------------------------------------------------

# Arrivals are read from the full search, before any path query narrows
# it. Only paths launched by clk count; apb_pclk paths cross to clk under
# their own bound.
proc clk_arrivals {pin side offset} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) [v^] } [$path tag] -> clock] || $clock ne "clk"} {
          continue
        }
        set time [expr {[sta::time_sta_ui [$path arrival]] - $offset}]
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

proc flat_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "budget_check: $name is not one pin of the flat netlist"
  }
  return $pin
}

proc constant_value {pin} {
  set value [sta::pin_sim_logic_value $pin]
  if {$value in {0 1}} {
    return $value
  }
  return ""
}

# Partition pins of both copies by name
set hierarchical [dict create]
foreach copy $copies {
  foreach pin [get_pins -of_objects [get_cells $copy]] {
    dict set hierarchical [get_full_name $pin] $pin
  }
}

set flat [dict create]
foreach copy $copies {
  dict for {port entry} $ports {
    if {[dict get $entry direction] ne "in" || ![dict exists $rows $port]} {
      continue
    }
    foreach row [dict get $rows $port] {
      set pin [lindex $row 0]
      if {![dict exists $flat $copy $pin]} {
        dict set flat $copy $pin [clk_arrivals [flat_pin $copy/$pin] $side $mean($copy)]
      }
    }
  }
}

# ------------------------------------------------------------------
# Path queries
# ------------------------------------------------------------------

# The worst paths through a pin from clk to clk, leaving out any path
# under a path delay exception
proc clk_paths {edge pin side} {
  set found {}
  set ends [find_timing_paths -${edge}_through $pin -to [get_clocks clk] -path_delay $side \
    -sort_by_slack -group_path_count 10]
  foreach end $ends {
    set clock [get_property $end startpoint_clock]
    if {$clock eq "" || [get_full_name $clock] ne "clk" || [$end is_path_delay]} {
      continue
    }
    lappend found $end
  }
  return $found
}

proc arrival_at {end name} {
  foreach point [get_property $end points] {
    if {[get_full_name [get_property $point pin]] eq $name} {
      return [get_property $point arrival]
    }
  }
  return ""
}

proc span {end} {
  return "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
}

# Leaf loads of a partition pin's net on the top side
proc top_loads {partition_pin} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $partition_pin]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
      continue
    }
    set edges [get_timing_edges -of_objects [get_cells -of_objects $pin]]
    if {[lsearch -not -exact $edges {}] >= 0} {
      lappend loads $pin
    }
  }
  return $loads
}

# ------------------------------------------------------------------
# Margin per partition pin
# ------------------------------------------------------------------

# Setup: the input must arrive no later, and the output's required time
# must be no earlier, than the partition assumed. Hold is the mirror.
set results {}
foreach copy $copies {
  dict for {port entry} $ports {
    set direction [dict get $entry direction]
    set delay     [dict get $entry budget]
    set name      $copy/$port
    set worst     ""
    set detail    ""

    # A pin that the partition holds constant must be constant at the top
    # too; one without a load needs no budget
    if {![dict exists $rows $port]} {
      lassign [lindex [dict get $notes $port] 0] pin note
      set verdict FAIL
      if {[regexp {^constant ([01]) } $note -> value]} {
        if {$direction eq "out" || [constant_value [flat_pin $copy/$pin]] eq $value} {
          set verdict NONE
          append note " and at the top"
        } else {
          append note ", not at the top"
        }
      } elseif {[regexp {^no load } $note]} {
        set verdict NONE
      }
      lappend results [list $verdict "" $name $direction $delay "" "" "" "" $note]
      continue
    }

    foreach row [dict get $rows $port] {
      lassign $row pin edge budget_time
      if {$direction eq "in"} {
        if {![dict exists $flat $copy $pin $edge]} {
          continue
        }
        set flat_time [dict get $flat $copy $pin $edge]
        set margin [expr {$side eq "max" ? $budget_time - $flat_time : $flat_time - $budget_time}]
        set through [flat_pin $copy/$pin]
      } else {
        set through [dict get $hierarchical $name]
        set driver $copy/$pin
        set flat_time ""
        set ends [clk_paths $edge $through $side]
        foreach end $ends {
          set arrival [arrival_at $end $driver]
          if {$arrival eq ""} {
            error "budget_check: a path through $name misses $driver"
          }
          set slack [get_property $end slack]
          set time [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
          set time [expr {$time - $mean($copy)}]
          if {$flat_time eq "" || ($side eq "max" && $time < $flat_time) || ($side eq "min" && $time > $flat_time)} {
            set flat_time $time
            set path_span [span $end]
          }
        }
        if {$flat_time eq ""} {
          continue
        }
        set margin [expr {$side eq "max" ? $flat_time - $budget_time : $budget_time - $flat_time}]
      }
      if {$worst eq "" || $margin < $worst} {
        set worst $margin
        set detail [list $pin $edge $budget_time $flat_time]
        if {$direction eq "in"} {
          set detail_through $through
        } else {
          set detail_span $path_span
        }
      }
    }

    if {$worst eq ""} {
      # No flat path at all: a constant or an unread output is listed,
      # anything else cannot be judged
      set verdict FAIL
      set value [constant_value [flat_pin $copy/[lindex [dict get $rows $port] 0 0]]]
      if {$direction eq "in"} {
        set note "no clk-launched arrival at the top"
      } else {
        set note "no clk path through the pin at the top"
        if {![llength [top_loads [dict get $hierarchical $name]]]} {
          set verdict NONE
          set note "no load at the top"
        }
      }
      if {$value ne ""} {
        set verdict NONE
        set note "constant $value at the top"
      }
      lappend results [list $verdict "" $name $direction $delay "" "" "" "" $note]
      continue
    }

    lassign $detail pin edge budget_time flat_time
    if {$direction eq "in"} {
      # Name the path whose arrival at the load sets the figure
      set path_span "no path to a clk endpoint"
      set best ""
      foreach end [clk_paths $edge $detail_through $side] {
        set arrival [arrival_at $end [get_full_name $detail_through]]
        if {$arrival ne "" && ($best eq "" || ($side eq "max" && $arrival > $best) || ($side eq "min" && $arrival < $best))} {
          set best $arrival
          set path_span [span $end]
        }
      }
    } else {
      set path_span $detail_span
    }
    set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
    lappend results [list $verdict $worst $name $direction $delay $budget_time $flat_time $edge $pin $path_span]
  }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set timed   {}
set untimed {}
foreach result $results {
  if {[lindex $result 1] eq ""} {
    lappend untimed $result
  } else {
    lappend timed $result
  }
}
set timed [lsort -real -index 1 $timed]

set table [open [required BUDGET_TABLE] w]
puts $table [join {verdict margin pin direction mode corner check budget partition flat edge at path} \t]
puts "\n$mode $check at $corner_name, paths launched by clk, margins in ns,"
puts "times after each level's mean register clock arrival"
puts [format "%-4s %8s  %-28s %-3s %7s %9s %9s %-4s %-18s %s" \
  "" margin pin dir budget partition flat edge at "worst flat path"]
foreach result $timed {
  lassign $result verdict margin name direction delay budget_time flat_time edge pin path_span
  puts [format "%-4s %8.3f  %-28s %-3s %7s %9.3f %9.3f %-4s %-18s %s" \
    $verdict $margin $name $direction $delay $budget_time $flat_time $edge $pin $path_span]
  puts $table [join [list $verdict [format %.4f $margin] $name $direction $mode $corner_name $check $delay \
    [format %.4f $budget_time] [format %.4f $flat_time] $edge $pin $path_span] \t]
}
foreach result $untimed {
  lassign $result verdict margin name direction delay
  set note [lindex $result end]
  puts [format "%-4s %8s  %-28s %-3s %7s  %s" $verdict - $name $direction $delay $note]
  puts $table [join [list $verdict - $name $direction $mode $corner_name $check $delay - - - - $note] \t]
}
close $table

set over 0
set unjudged 0
set listed 0
foreach result $results {
  if {[lindex $result 0] eq "FAIL"} {
    if {[lindex $result 1] eq ""} {
      incr unjudged
    } else {
      incr over
    }
  } elseif {[lindex $result 0] eq "NONE"} {
    incr listed
  }
}
set summary "$mode $check at $corner_name, [llength $timed] pins timed, $listed without a flat path"
if {[llength $timed]} {
  lassign [lindex $timed 0] verdict margin name
  append summary [format ", worst %.3f ns at %s" $margin $name]
}
if {$over || $unjudged} {
  puts "BUDGET CHECK FAIL: $over pins over budget, $unjudged not judged, $summary"
  exit 1
}
puts "BUDGET CHECK PASS: $summary"
exit 0
