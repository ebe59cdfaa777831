# ------------------------------------------------------------------
# closure_eco.tcl
# Repair round on a routed database
# ------------------------------------------------------------------

# Run through the flow's 'run' target in a variant of its own. The routed
# database and its SDC are copied there as 6_0_routed.odb and .sdc; the
# result is 6_1_fill.odb, from which the flow writes the final views and
# the GDS. Sign-off's parasitics are read where ECO_SPEF_DIR names them.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] .. dpm clock_procs.tcl]
load_design 6_0_routed.odb 6_0_routed.sdc

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
  foreach {corner file} {slow ss_100C_1v60.spef fast ff_n40C_1v95.spef} {
    set path [file join $::env(ECO_SPEF_DIR) $file]
    if {![file exists $path]} {
      error "closure_eco: no parasitics $path"
    }
    read_spef -corner $corner $path
  }
} else {
  estimate_parasitics -placement
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

remove_fillers

array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

# Clock leaves over the slew limit are cut in two. Sign-off limits clock pin
# slew to 150 ps at the typical corner; on the top's tree slow-corner slews
# are 1.46 to 1.71 times the typical ones, so 0.24 ns at the slow corner is
# the bound here.
set leaf_slew 0.24
set cut {}
set drivers [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver ne "" && $slew > $leaf_slew} {
    dict set drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]] 1
  }
}
foreach leaf [dict keys $drivers] {
  if {[regexp {__(clkinv|clkbuf|buf|inv)_[0-9]+$} [[$leaf getMaster] getName]] &&
      [llength [sink_iterms [output_net $leaf]]] >= 2} {
    lappend cut [cut_leaf $leaf closure_leaf_[llength $cut]]
  }
}
puts "closure_eco: [llength $cut] clock leaves cut"

# Sign-off's parasitics are exact, so the margins are smaller than the flow's
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing_helper -setup
repair_timing_helper -hold

# Only new, resized and moved cells move in legalisation
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[info exists before($name)] && $before($name) eq $now && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------
# Rerouting
# ------------------------------------------------------------------

# A net is routed again where one of its cells is new, resized or moved
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[info exists before($name)] && $before($name) eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
foreach inst_name [array names before] {
  if {[$block findInst $inst_name] eq "NULL"} {
    incr removed
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "closure_eco: $changed cells new or changed, $removed removed, [dict size $touched] nets to route again"

global_route -end_incremental

# A round that changed nothing leaves the routing as it was
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_closure_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
if {[dict size $touched] > 0} {
  detailed_route {*}$route_args
}

# Antenna misses left by the flow, and rerouted long nets, get diodes
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_closure_antennas.log
if {![design_is_routed]} {
  error "closure_eco: unrouted nets remain"
}

# ------------------------------------------------------------------
# Fill and result
# ------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
