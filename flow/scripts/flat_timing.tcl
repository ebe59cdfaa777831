# ------------------------------------------------------------------
# flat_timing.tcl
# Setup and hold across both levels, flat
# ------------------------------------------------------------------

source [file join [file dirname [info script]] flat_load.tcl]

set results {}
set failed 0

proc judge {item slack detail} {
  global results failed
  set verdict PASS
  if {$slack < 0} {
    set verdict FAIL
    incr failed
  }
  lappend results [format "%-5s %-44s %s" $verdict $item $detail]
}

# ------------------------------------------------------------------
# Whole design
# ------------------------------------------------------------------

foreach {check delay} {setup max hold min} {
  puts "\n$check, whole design"
  report_checks -path_delay $delay -group_path_count 20 -format end -digits 3
  report_checks -path_delay $delay -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3

  # A path end is freed by the next timing command, so it is read at once
  set worst [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
  if {$worst eq ""} {
    error "flat_timing: no $check path is constrained"
  }
  set slack [get_property $worst slack]
  set span "[get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
  set total [total_negative_slack -$delay]
  judge "$mode $corner $check, whole design" $slack [format "WNS %.3f ns, TNS %.3f ns, %s" $slack $total $span]
}

# ------------------------------------------------------------------
# Register paths across the partition boundary
# ------------------------------------------------------------------

set top_registers   {}
set chan_registers  {}
set copy_registers(u_chan0) {}
set copy_registers(u_chan1) {}
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  if {[regexp {^(u_chan[01])/} $name -> copy]} {
    lappend chan_registers $register
    lappend copy_registers($copy) $register
  } else {
    lappend top_registers $register
  }
}

# Both directions between the levels must have paths; paths from one copy
# to the other run through top-level logic and are reported where they exist
set crossings [list \
  "top to partitions"  $top_registers             $chan_registers            1 \
  "partitions to top"  $chan_registers            $top_registers             1 \
  "u_chan0 to u_chan1" $copy_registers(u_chan0)   $copy_registers(u_chan1)   0 \
  "u_chan1 to u_chan0" $copy_registers(u_chan1)   $copy_registers(u_chan0)   0]

foreach {label from to needed} $crossings {
  foreach {check delay} {setup max hold min} {
    set worst [lindex [find_timing_paths -from $from -to $to -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    if {$worst eq ""} {
      if {$needed} {
        error "flat_timing: no $check path from $label"
      }
      lappend results [format "%-5s %-44s %s" NONE "$mode $corner $check, $label" "no paths"]
      continue
    }
    set slack [get_property $worst slack]
    set span "[get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
    judge "$mode $corner $check, $label" $slack [format "worst %.3f ns, %s" $slack $span]

    puts "\n$check, $label"
    report_checks -from $from -to $to -path_delay $delay -group_path_count 10 -format end -digits 3
    report_checks -from $from -to $to -path_delay $delay -group_path_count 1 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3
  }
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

puts ""
foreach line $results {
  puts $line
}
if {$failed} {
  puts "FLAT TIMING FAIL: $mode at $corner_name, $failed negative of [llength $results] items"
  exit 1
}
puts "FLAT TIMING PASS: $mode at $corner_name, [llength $results] items"
exit 0
