# ------------------------------------------------------------------
# route_retry.tcl
# Pins without access in a round's detailed route
# ------------------------------------------------------------------

# On a routed database the router can stop with DRT-1231 on a pin of a net
# that the round did not touch, whose access points the old wires around
# it block (R015's repair round, a host lane flop's RESET_B). Routing again
# in the same session then routed the whole top from the start. Instead the
# pin is written to no_access_pins.txt beside the results and the round
# stops; make runs it again, and the next run routes that pin's net again
# with the round's own nets.
set ::no_access_file [file join $::env(RESULTS_DIR) no_access_pins.txt]

proc route_or_stop {route_args} {
  if {![catch {detailed_route {*}$route_args} message]} {
    return
  }
  if {[string first DRT-1231 $message] >= 0} {
    set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
    set stream [open $log]
    set found [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
    close $stream
    if {[llength $found] > 0} {
      set stream [open $::no_access_file a]
      puts $stream [lindex $found end]
      close $stream
      puts "route: [lindex $found end] has no access point; written to $::no_access_file"
    }
  }
  error $message
}

# Nets of the pins that earlier runs of the round found without access
proc no_access_nets {} {
  set nets [dict create]
  if {![file exists $::no_access_file]} {
    return $nets
  }
  set block  [ord::get_db_block]
  set stream [open $::no_access_file]
  foreach pin [split [string trim [read $stream]] "\n"] {
    set slash [string last / $pin]
    set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || [$inst findITerm [string range $pin [expr {$slash + 1}] end]] eq "NULL"} {
      error "route: pin $pin of $::no_access_file not found"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  close $stream
  puts "route: [dict size $nets] nets of pins without access routed again"
  return $nets
}
