# ------------------------------------------------------------------
# view_compare.tcl
# Partition pin slack, Liberty view against flat
# ------------------------------------------------------------------

# sta -no_init -exit view_compare.tcl, with SIDE set to view, flat or
# compare. A view session reads TOP_NETLIST and TOP_SPEF with the
# partition Liberty VIEW, a flat session sources flat_load.tcl; each writes
# TABLE for CORNER and DPM_MODE. Compare joins the tables of SESSIONS in
# COMPARE_WORK. It measures for the run records and judges no slack.

set root [file normalize [file join [file dirname [info script]] .. ..]]

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "view_compare: $name is not set"
  }
  return $::env($name)
}

proc existing {name} {
  set path [required $name]
  if {![file readable $path]} {
    error "view_compare: $name $path is missing"
  }
  return $path
}

set side [required SIDE]
if {$side ni {view flat compare}} {
  error "view_compare: SIDE must be view, flat or compare, not $side"
}

# ------------------------------------------------------------------
# Comparison of both tables
# ------------------------------------------------------------------

proc read_table {path} {
  set rows {}
  set file [open $path]
  gets $file header
  if {$header ne [join {copy pin direction row check slack startpoint endpoint reason} \t]} {
    error "view_compare: $path has no table header"
  }
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 9} {
      error "view_compare: unparsed line in $path: $line"
    }
    lassign $fields copy pin direction row
    dict set rows [list $copy $pin $row] $fields
  }
  close $file
  return $rows
}

proc ps {value} {
  format %+.0f [expr {$value * 1000}]
}

if {$side eq "compare"} {
  set work [required COMPARE_WORK]
  set status 0
  set summary {}
  foreach session [required SESSIONS] {
    if {![regexp {^(func|shift)_(slow|fast)$} $session -> mode corner]} {
      error "view_compare: session $session is not MODE_CORNER"
    }
    set tables {}
    foreach table_side {view flat} {
      set path $work/${table_side}_$session.tsv
      if {![file readable $path]} {
        puts "MISSING $table_side table of $session ($path)"
        set status 1
        continue
      }
      dict set tables $table_side [read_table $path]
    }
    if {[dict size $tables] != 2} {
      lappend summary [format "%-11s no comparison, a table is missing" $session]
      continue
    }
    set view [dict get $tables view]
    set flat [dict get $tables flat]

    # Joined table; a pin that only the view has must be left open at the top
    set joined [open $work/compare_$session.tsv.part w]
    puts $joined [join {copy pin direction row check view_slack flat_slack difference view_startpoint view_endpoint flat_startpoint flat_endpoint note} \t]
    set timed {}
    set one_sided {}
    set untimed {}
    set view_only {}
    set unexplained 0
    foreach key [lsort -unique [concat [dict keys $view] [dict keys $flat]]] {
      lassign $key copy pin row
      foreach table_side {view flat} {
        set table [set $table_side]
        if {[dict exists $table $key]} {
          lassign [dict get $table $key] - - direction - check ${table_side}_slack ${table_side}_start ${table_side}_end ${table_side}_reason
        } else {
          set ${table_side}_slack -
          set ${table_side}_start -
          set ${table_side}_end -
          set ${table_side}_reason "no such [expr {$row eq "through" ? "path" : "pin"}]"
        }
      }
      foreach table_side {view flat} {
        if {[string match unexplained* [set ${table_side}_reason]]} {
          incr unexplained
          puts "UNEXPLAINED $session $table_side $copy/$pin $row: [set ${table_side}_reason]"
        }
      }
      if {$row ne "through" && ![dict exists $flat $key]} {
        if {$view_reason eq "unconnected at the top"} {
          lappend view_only $copy/$pin
        } else {
          incr unexplained
          puts "UNEXPLAINED $session view pin $copy/$pin is no port of the partition netlist and is connected"
        }
      }
      if {$row ne "through" && ![dict exists $view $key]} {
        incr unexplained
        puts "UNEXPLAINED $session partition port $copy/$pin has no pin in the view"
      }

      set difference -
      set note ""
      if {$view_slack ne "-" && $flat_slack ne "-"} {
        set difference [format %.3f [expr {$view_slack - $flat_slack}]]
        lappend timed [list $difference $copy/$pin $row $view_slack $flat_slack $flat_start $flat_end]
      } elseif {$view_slack ne "-" || $flat_slack ne "-"} {
        set note "view: [expr {$view_slack eq "-" ? $view_reason : "timed"}]; flat: [expr {$flat_slack eq "-" ? $flat_reason : "timed"}]"
        lappend one_sided "$copy/$pin $row, $note"
      } elseif {[dict exists $flat $key]} {
        set note "view: $view_reason; flat: $flat_reason"
        dict lappend untimed $note $copy/$pin
      }
      puts $joined [join [list $copy $pin $direction $row $check $view_slack $flat_slack $difference \
                            $view_start $view_end $flat_start $flat_end $note] \t]
    }
    close $joined
    file rename -force $work/compare_$session.tsv.part $work/compare_$session.tsv
    if {$unexplained} {
      set status 1
    }

    # Worst differences of either sign
    set check [expr {$corner eq "slow" ? "setup" : "hold"}]
    set ranked [lsort -real -decreasing -index 0 $timed]
    set optimistic  {}
    set pessimistic {}
    foreach item $ranked {
      if {[lindex $item 0] > 0} {
        lappend optimistic $item
      } elseif {[lindex $item 0] < 0} {
        set pessimistic [linsert $pessimistic 0 $item]
      }
    }
    foreach {label items} [list "most optimistic (view slack above flat)" $optimistic \
                                "most pessimistic (view slack below flat)" $pessimistic] {
      puts "\n$mode $corner $check, $label"
      puts [format "%8s  %-26s %-8s %8s %8s  %s" "diff ps" pin row view flat "flat path"]
      foreach item [lrange $items 0 14] {
        lassign $item difference name row view_slack flat_slack flat_start flat_end
        puts [format "%8s  %-26s %-8s %8.3f %8.3f  %s to %s" [ps $difference] $name $row $view_slack $flat_slack $flat_start $flat_end]
      }
      if {![llength $items]} {
        puts "  none"
      }
    }

    puts "\n$mode $corner $check, pins without a path on one side"
    foreach line $one_sided {
      puts "  $line"
    }
    if {![llength $one_sided]} {
      puts "  none"
    }
    puts "\n$mode $corner $check, pins without a path on either side"
    dict for {note names} $untimed {
      puts "  [llength $names] pins, $note: [join $names { }]"
    }
    if {![dict size $untimed]} {
      puts "  none"
    }
    if {[llength $view_only]} {
      puts "  view pins that are no partition port, unconnected at the top: [join $view_only { }]"
    }

    set beyond 0
    set feedthroughs 0
    foreach item $timed {
      if {[lindex $item 0] > 0.020} {
        incr beyond
      }
      if {[lindex $item 2] eq "through"} {
        incr feedthroughs
      }
    }
    set largest "none"
    if {[llength $ranked] && [lindex $ranked 0 0] > 0} {
      lassign [lindex $ranked 0] difference name row
      set largest "[ps $difference] ps at $name ($row)"
    }
    set untimed_count 0
    dict for {note names} $untimed {
      incr untimed_count [llength $names]
    }
    lappend summary [format "%-11s %-5s %3d pins and %d feedthroughs timed on both sides, largest optimism %s, %d optimistic by more than 20 ps, %d one-sided, %d untimed, %d unexplained" \
                       $session $check [expr {[llength $timed] - $feedthroughs}] $feedthroughs $largest $beyond \
                       [llength $one_sided] $untimed_count $unexplained]
  }

  puts "\nVIEW COMPARE SUMMARY ($work)"
  foreach line $summary {
    puts $line
  }
  set summary_file [open $work/summary.txt w]
  puts $summary_file [join $summary \n]
  close $summary_file
  exit $status
}

# ------------------------------------------------------------------
# Session
# ------------------------------------------------------------------

set corner [required CORNER]
set mode   [required DPM_MODE]
set table  [required TABLE]
array set corner_library {
  slow  sky130_fd_sc_hd__ss_100C_1v60
  fast  sky130_fd_sc_hd__ff_n40C_1v95
}
array set corner_check {
  slow  setup
  fast  hold
}
if {![info exists corner_library($corner)]} {
  error "view_compare: CORNER must be slow or fast, not $corner"
}
set check $corner_check($corner)
set delay [expr {$check eq "setup" ? "max" : "min"}]
set started [clock seconds]

# ------------------------------------------------------------------
# View: top netlist with the partition Liberty
# ------------------------------------------------------------------

if {$side eq "view"} {
  if {$mode ni {func shift}} {
    error "view_compare: DPM_MODE must be func or shift, not $mode"
  }
  set kit $::env(PDK_ROOT)/sky130A/libs.ref
  read_liberty $kit/sky130_fd_sc_hd/lib/$corner_library($corner).lib
  read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
  read_liberty [existing VIEW]
  read_verilog [existing TOP_NETLIST]
  link_design dpm

  foreach copy {u_chan0 u_chan1} {
    set instance [get_cells -quiet $copy]
    if {$instance eq "" || [get_property $instance is_hierarchical] || [get_property $instance ref_name] ne "dpm_chan"} {
      error "view_compare: $copy is not an instance of the dpm_chan view"
    }
  }

  # Sign-off order: parasitics, constraints, parasitics again, so that each
  # net's reduced model is built with the SDC's loads and drivers
  set spef [existing TOP_SPEF]
  read_spef $spef
  set ::env(DPM_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $root/constraints/dpm.sdc
  set_propagated_clock [all_clocks]
  read_spef $spef

  # Drivers without parasitics are accepted where their net has no load
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [string trim [sta::redirect_string_end]] \n]
  set missing 0
  foreach line $annotation {
    set name [string trim $line]
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $name -> count partial]} {
      if {$partial ne "" && $count} {
        error "view_compare: $count drivers partly annotated"
      }
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      error "view_compare: unparsed line in the annotation report: $line"
    }
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction==input"] \
                      [get_ports -quiet -of_objects $net -filter "direction==output"]]
    if {[llength $loads]} {
      incr missing
      puts "view_compare: $name drives [llength $loads] loads without parasitics"
    }
  }
  if {$missing} {
    error "view_compare: $missing loaded drivers without parasitics"
  }
  puts "view_compare: view [file normalize $::env(VIEW)]"
}

# ------------------------------------------------------------------
# Flat: both levels linked
# ------------------------------------------------------------------

if {$side eq "flat"} {
  source $root/flow/scripts/flat_load.tcl
}

# ------------------------------------------------------------------
# Analysis settings of the sign-off
# ------------------------------------------------------------------

set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
suppress_msg 1010

set clk [get_clocks clk]
foreach {name chosen} [array get ::clock_arrival::chosen] {
  puts "view_compare: budgets of [lindex [split $name ,] 0] counted from [lindex [split $name ,] 1]"
}

# Ports held by the mode's case analysis, for the pins blocked by it
set held {}
foreach port [all_inputs] {
  set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  if {$value in {0 1}} {
    lappend held [get_full_name $port]=$value
  }
}
puts "view_compare: $mode mode holds [expr {[llength $held] ? [join $held {, }] : "no port"}]"

# ------------------------------------------------------------------
# Pins of both copies
# ------------------------------------------------------------------

# Leaf pins of the net on a pin, split into those inside the copy and
# those outside, with top ports counted outside
proc net_pins {copy pin} {
  set found [dict create inside {} outside {} drivers {}]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    return $found
  }
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[get_property $other is_hierarchical] || $other eq $pin} {
      continue
    }
    set name [get_full_name $other]
    set direction [get_property $other direction]
    if {[$other is_top_level_port]} {
      if {$direction eq "output"} {
        dict lappend found outside $name
      } else {
        dict lappend found drivers $other
      }
      continue
    }
    if {$direction eq "output"} {
      dict lappend found drivers $other
    } elseif {[string match $copy/* $name]} {
      dict lappend found inside $name
    } else {
      dict lappend found outside $name
    }
  }
  $iterator finish
  return $found
}

# Worst clk-to-clk path through a pin: for an input, the one captured in
# the copy and the worst that leaves it again; for an output, the one
# launched in the copy. Several paths per endpoint are kept, so that a
# feedthrough ending at the same register does not hide the path wanted.
proc worst_paths {copy pin direction} {
  global clk delay
  set found {}
  set ends [find_timing_paths -through $pin -to $clk -path_delay $delay -sort_by_slack \
              -group_path_count 200 -endpoint_path_count 5]
  foreach end $ends {
    set launch [get_property $end startpoint_clock]
    if {$launch in {"" NULL} || [get_name $launch] ne "clk"} {
      continue
    }
    set start [get_full_name [get_property $end startpoint]]
    set stop  [get_full_name [get_property $end endpoint]]
    if {$direction eq "input"} {
      set row [expr {[string match $copy/* $stop] ? "capture" : "through"}]
    } else {
      set row [expr {[string match $copy/* $start] ? "launch" : "through"}]
    }
    if {$direction eq "output" && $row eq "through"} {
      continue
    }
    if {![dict exists $found $row]} {
      dict set found $row [list [format %.3f [get_property $end slack]] $start $stop]
    }
  }
  if {[llength $ends] >= 200 && ![dict exists $found [expr {$direction eq "input" ? "capture" : "launch"}]]} {
    dict set found truncated 1
  }
  return $found
}

set rows {}
set pending {}
foreach copy {u_chan0 u_chan1} {
  foreach pin [get_pins $copy/*] {
    set name [string range [get_full_name $pin] [string length $copy/] end]
    if {$name eq "clk"} {
      continue
    }
    set direction [get_property $pin direction]
    set main [expr {$direction eq "input" ? "capture" : "launch"}]
    set paths [worst_paths $copy $pin $direction]
    if {[dict exists $paths truncated]} {
      dict set rows [list $copy $name $main] [list $direction - - - "unexplained: more than 200 paths pass and leave the copy"]
      continue
    }
    dict for {row path} $paths {
      dict set rows [list $copy $name $row] [list $direction {*}$path ""]
    }
    if {[dict exists $paths $main]} {
      continue
    }

    # No path: constant, unread or left for the case analysis test below
    set pins [net_pins $copy $pin]
    set constant ""
    foreach driver [dict get $pins drivers] {
      set value [sta::pin_sim_logic_value $driver]
      if {$value in {0 1}} {
        set constant $value
      }
    }
    if {$side eq "view" && $direction eq "input"} {
      set value [sta::pin_sim_logic_value $pin]
      if {$value in {0 1}} {
        set constant $value
      }
    }
    set reason ""
    if {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
      set reason "unconnected at the top"
    } elseif {$constant ne ""} {
      set reason "constant $constant"
    } elseif {$direction eq "input" && $side eq "flat" && ![llength [dict get $pins inside]]} {
      set reason "unread in the partition"
    } elseif {$direction eq "input" && $side eq "view" && ![llength [get_timing_edges -from [get_pins $copy/clk] -to $pin]]} {
      set reason "no check arc in the view"
    } elseif {$direction eq "output" && ![llength [dict get $pins outside]]} {
      set reason "unread at the top"
    } elseif {$direction eq "output" && $side eq "view" && ![llength [get_timing_edges -from [get_pins $copy/clk] -to $pin]]} {
      set reason "no clock arc in the view"
    }
    dict set rows [list $copy $name $main] [list $direction - - - $reason]
    if {$reason eq ""} {
      lappend pending [list $copy $name $pin $direction $main]
    }
  }
}

# ------------------------------------------------------------------
# Pins blocked by the mode or timed on other clocks
# ------------------------------------------------------------------

# A pin that is read and not constant, but has no clk path, is looked at
# without the clock restriction first and then with the mode's case
# analysis removed; what stays without a path is unexplained.
foreach item $pending {
  lassign $item copy name pin direction main
  set other [lindex [find_timing_paths -through $pin -path_delay $delay -sort_by_slack -group_path_count 1 -unconstrained] 0]
  if {$other ne ""} {
    set launch [get_property $other startpoint_clock]
    set capture [get_property $other endpoint_clock]
    if {$launch in {"" NULL} || $capture in {"" NULL}} {
      set reason "unexplained: reaches no timing check"
    } elseif {[get_name $launch] eq "clk" && [get_name $capture] eq "clk"} {
      set reason "feedthrough only"
    } else {
      set reason "on [get_name $launch] to [get_name $capture] only"
    }
    dict set rows [list $copy $name $main] [list $direction - - - $reason]
    lset pending [lsearch -exact $pending $item] {}
  }
}
set pending [lsearch -all -inline -not -exact $pending {}]
if {[llength $pending] && [llength $held]} {
  foreach setting $held {
    unset_case_analysis [get_ports [lindex [split $setting =] 0]]
  }
  foreach item $pending {
    lassign $item copy name pin direction main
    set reason "unexplained: read, not constant, and no path without the mode's case analysis either"
    if {[dict exists [worst_paths $copy $pin $direction] $main]} {
      set reason "blocked by case analysis ([join $held {, }])"
    }
    dict set rows [list $copy $name $main] [list $direction - - - $reason]
  }
} else {
  foreach item $pending {
    lassign $item copy name pin direction main
    dict set rows [list $copy $name $main] [list $direction - - - "unexplained: read, not constant, no path"]
  }
}

# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------

set file [open $table.part w]
puts $file [join {copy pin direction row check slack startpoint endpoint reason} \t]
set counts [dict create]
dict for {key fields} $rows {
  lassign $key copy name row
  lassign $fields direction slack start stop reason
  puts $file [join [list $copy $name $direction $row $check $slack $start $stop $reason] \t]
  dict incr counts [expr {$slack eq "-" ? "without path ($reason)" : "timed $row"}]
}
close $file
file rename -force $table.part $table

puts "view_compare: $side $mode $corner_library($corner) $check, [dict size $rows] rows in [expr {[clock seconds] - $started}] s"
dict for {label count} $counts {
  puts [format "  %4d %s" $count $label]
}
exit 0
