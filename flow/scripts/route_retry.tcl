# ------------------------------------------------------------------
# route_retry.tcl
# Detailed routing of a round, past pins without access
# ------------------------------------------------------------------

# On a routed database the router can stop with DRT-1231 on a pin of a net
# that the round did not touch, whose access points the old wires around
# it now block (R015's repair round, a host lane flop's RESET_B). The pin's
# net then loses its wires and the route starts again. The message is read
# back from the run's own log, since the error carries no pin name.
proc route_with_retry {route_args} {
  set block [ord::get_db_block]
  set log   [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  set freed {}
  for {set attempt 0} {$attempt < 6} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} {
      return
    }
    if {[string first DRT-1231 $message] < 0} {
      error $message
    }
    set stream [open $log]
    set text [read $stream]
    close $stream
    set found [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text]
    if {[llength $found] == 0} {
      error "route: DRT-1231 without a pin in $log"
    }
    set pin   [lindex $found end]
    set slash [string last / $pin]
    set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [lsearch -exact $freed $pin] >= 0} {
      error "route: no way past the pin $pin without access"
    }
    lappend freed $pin
    global_route -start_incremental
    if {[[$iterm getNet] getWire] ne "NULL"} {
      odb::dbWire_destroy [[$iterm getNet] getWire]
    }
    global_route -end_incremental
    puts "route: $pin had no access point; net [[$iterm getNet] getName] routed again"
  }
  error "route: pins without access remain after $attempt attempts"
}
