# ------------------------------------------------------------------
# flat_clock.tcl
# Clock insertion and skew across both levels, flat
# ------------------------------------------------------------------

source [file join [file dirname [info script]] flat_load.tcl]

# The specification's insertion limit, at ss_100C_1v60, and the SRAM's
# output hold after clk0 rises (DOUT_HOLD replaces it in the fault test)
set limit 3.5
array set dout_hold {slow 4.0 fast 0.8}
set sram_hold $dout_hold($corner)
if {[info exists ::env(DOUT_HOLD)]} {
  set sram_hold $::env(DOUT_HOLD)
}

proc span {values} {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $mean $high]
}

# ------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------

# Every flop and SRAM clock pin of both levels, by clock. Insertion is the
# late arrival of the rising edge with the SDC's derates, and it includes
# the delay of the driving cell that the SDC puts on the clock port.
set registers {}
set tied      {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name   [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {$clocks eq ""} {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      lappend tied $name
    } else {
      lappend unclocked $name
    }
    continue
  }
  if {[llength $clocks] > 1} {
    error "flat_clock: $name has more than one clock"
  }
  set clock [get_name [lindex $clocks 0]]
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  dict set registers $clock $name [list $late $early]
}

# ------------------------------------------------------------------
# Insertion by clock and level
# ------------------------------------------------------------------

set results {}
set failed 0

puts "\nClock insertion at $corner_name, $mode mode (ns)"
puts [format "%-10s %-24s %6s %8s %8s %8s %8s" Clock Sinks Count Least Mean Most Early]
foreach clock [dict keys $registers] {
  set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set entry  {}
  foreach pin [get_pins -of_objects [get_nets $source] -filter "direction==input"] {
    lappend entry [get_property $pin arrival_max_rise]
  }
  set groups [dict create "all" {} "top level" {} "u_chan0" {} "u_chan1" {} "SRAM clock pins" {}]
  set earliest {}
  set latest   -1.0
  dict for {name times} [dict get $registers $clock] {
    lassign $times late early
    dict lappend groups "all" $late
    lappend earliest $early
    if {$late > $latest} {
      set latest $late
      set last   $name
    }
    if {[regexp {^(u_chan[01])/} $name -> copy]} {
      dict lappend groups $copy $late
    } elseif {[regexp {/clk[01]$} $name]} {
      dict lappend groups "SRAM clock pins" $late
    } else {
      dict lappend groups "top level" $late
    }
  }
  dict for {group lates} $groups {
    if {![llength $lates]} {
      continue
    }
    lassign [span $lates] low mean high
    set early_text ""
    if {$group eq "all"} {
      set early_text [format %.3f [tcl::mathfunc::min {*}$earliest]]
    }
    puts [format "%-10s %-24s %6d %8.3f %8.3f %8.3f %8s" $clock $group [llength $lates] $low $mean $high $early_text]
  }
  puts [format "%-10s %-24s %6d %8s %8s %8.3f" $clock "first cells after port" [llength $entry] "" "" \
    [tcl::mathfunc::max {*}$entry]]

  set verdict PASS
  if {$corner ne "slow"} {
    set verdict INFO
  } elseif {$latest > $limit} {
    set verdict FAIL
    incr failed
  }
  lappend results [format "%-5s %-36s %s" $verdict "$clock insertion" \
    [format "latest %.3f ns at %s, limit %.1f ns" $latest $last $limit]]
}
if {![dict exists $registers clk]} {
  error "flat_clock: clk reaches no register"
}

# A constant clock pin is an unused SRAM port (clk1 is tied low)
puts "\n[llength $tied] clock pins tied constant: [lrange $tied 0 7]"
if {[llength $unclocked]} {
  incr failed
  lappend results [format "%-5s %-36s %s" FAIL "unclocked registers" \
    "[llength $unclocked], first [lindex $unclocked 0]"]
}

report_clock_latency -digits 3

# ------------------------------------------------------------------
# Skew between registers with paths
# ------------------------------------------------------------------

report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3

# ------------------------------------------------------------------
# SRAM clock against its bank registers
# ------------------------------------------------------------------

# Launch registers feed the macro's port 0 inputs and capture registers
# take its read data; offsets are register minus SRAM, late arrivals
set clock_pin_of {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
}
set clk_times [dict get $registers clk]

proc offsets {instances sram_time} {
  global clock_pin_of clk_times
  set found {}
  foreach instance $instances {
    set name [get_full_name $instance]
    if {![dict exists $clock_pin_of $name]} {
      continue
    }
    set pin [dict get $clock_pin_of $name]
    if {[dict exists $clk_times $pin]} {
      lappend found [expr {[lindex [dict get $clk_times $pin] 0] - $sram_time}]
    }
  }
  return $found
}

set capture_of {}
set srams [get_cells -hierarchical -filter "ref_name==sky130_sram_2kbyte_1rw1r_32x512_8" *]
if {[llength $srams] != 8} {
  error "flat_clock: [llength $srams] SRAM macros found, not 8"
}

puts "\nSRAM clk0 against its bank registers, late arrival (ns)"
puts [format "%-34s %7s %7s %8s %8s %8s %8s %8s" Macro clk0 Launch Least Most Capture Least Most]
set worst_offset 0.0
foreach sram $srams {
  set name [get_full_name $sram]
  set clock_pin $name/clk0
  if {![dict exists $clk_times $clock_pin]} {
    error "flat_clock: $clock_pin has no clk arrival"
  }
  set sram_time [lindex [dict get $clk_times $clock_pin] 0]

  set inputs  [get_pins [list $name/csb0 $name/web0 $name/wmask0* $name/addr0* $name/din0*]]
  set launch  [offsets [get_fanin -to $inputs -flat -only_cells -startpoints_only] $sram_time]
  set capture_pins [get_fanout -from [get_pins $name/dout0*] -flat -endpoints_only]
  set capture [offsets [get_cells -of_objects $capture_pins] $sram_time]
  if {![llength $launch] || ![llength $capture]} {
    error "flat_clock: $name has no launch or no capture register on clk"
  }

  lassign [span $launch] launch_low launch_mean launch_high
  lassign [span $capture] capture_low capture_mean capture_high
  foreach offset [list $launch_low $launch_high $capture_low $capture_high] {
    if {abs($offset) > abs($worst_offset)} {
      set worst_offset $offset
    }
  }
  puts [format "%-34s %7.3f %7d %8.3f %8.3f %8d %8.3f %8.3f" $name $sram_time \
    [llength $launch] $launch_low $launch_high [llength $capture] $capture_low $capture_high]
  dict set capture_of $name $capture_pins
}
lappend results [format "%-5s %-36s %s" INFO "SRAM clock offset" \
  [format "largest %.3f ns between a bank register and its macro" $worst_offset]]

# ------------------------------------------------------------------
# SRAM read data hold at the capture registers
# ------------------------------------------------------------------

# The edge that captures a read's data also clocks the macro again, and
# dout0 holds only sram_hold after it. The Liberty has no such arc, so the
# capture register's clock, late, may follow the macro's clk0, early, by at
# most sram_hold less the register's hold time. The path from dout0 is
# left out, which only adds margin.
puts "\nSRAM read data hold, dout0 valid $sram_hold ns after clk0 (ns)"
puts [format "%-34s %8s %8s %10s %8s %8s" Macro Captures Hold Offset Limit Margin]
set hold_worst ""
foreach sram $srams {
  set name      [get_full_name $sram]
  set sram_time [lindex [dict get $clk_times $name/clk0] 1]
  set worst     ""
  set count     0
  foreach pin [dict get $capture_of $name] {
    set cell     [get_cells -of_objects $pin]
    set register [get_full_name $cell]
    if {![dict exists $clock_pin_of $register]} {
      if {[string match *diode* [get_property $cell ref_name]]} {
        continue
      }
      error "flat_clock: [get_full_name $pin] takes dout0 but is no register"
    }
    set clock_pin [dict get $clock_pin_of $register]
    incr count
    set arrival   [lindex [dict get $clk_times $clock_pin] 0]
    set ends      [find_timing_paths -path_delay min -to $pin -group_path_count 1]
    if {[llength $ends] != 1 || [[lindex $ends 0] is_unconstrained]} {
      error "flat_clock: no hold check at [get_full_name $pin]"
    }
    set hold_time [sta::time_sta_ui [[lindex $ends 0] margin]]
    set offset    [expr {$arrival - $sram_time}]
    set margin    [expr {$sram_hold - $hold_time - $offset}]
    if {$worst eq "" || $margin < [lindex $worst 0]} {
      set worst [list $margin $hold_time $offset [get_full_name $pin]]
    }
  }
  if {$worst eq ""} {
    error "flat_clock: no register takes dout0 of $name"
  }
  lassign $worst margin hold_time offset pin
  puts [format "%-34s %8d %8.3f %10.3f %8.3f %8.3f  %s" $name $count \
    $hold_time $offset [expr {$sram_hold - $hold_time}] $margin $pin]
  if {$hold_worst eq "" || $margin < [lindex $hold_worst 0]} {
    set hold_worst [list $margin $pin $name $offset $hold_time]
  }
}
lassign $hold_worst margin pin macro offset hold_time
set verdict PASS
if {$margin < 0.0} {
  set verdict FAIL
  incr failed
}
lappend results [format "%-5s %-36s %s" $verdict "SRAM read data hold" \
  [format "margin %.3f ns at %s, clock %.3f ns after %s/clk0, hold time %.3f ns, dout0 hold %.3f ns" \
    $margin $pin $offset $macro $hold_time $sram_hold]]

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

puts ""
foreach line $results {
  puts $line
}
if {$failed} {
  puts "FLAT CLOCK FAIL: $corner_name, $failed failed"
  exit 1
}
puts "FLAT CLOCK PASS: $corner_name, insertion and SRAM read data hold"
exit 0
