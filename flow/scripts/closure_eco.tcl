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
source [file join [file dirname [file normalize [info script]]] route_retry.tcl]
load_design 6_0_routed.odb 6_0_routed.sdc

# The flow's stages set the platform's dont-use list themselves; without
# it, repair in R026's round sized a buf_6 up to probec_p_8, whose met5
# shape shorted a supply strap
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# The clock trunk: the nets of the trunk's double-width rule and the nets
# driven by the trunk's own cells (clock_trunk.tcl, clock_balance.tcl).
# On R012's routed top, rounds that resized or moved cells on these nets
# left trunk nets in pieces, so the round keeps them whole: their drivers
# and loads are held (dont_touch, and locked in legalisation), and no leaf
# is cut on them.
set trunk_nets [dict create]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set trunk_nets [$net getName] $net
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(pin|trunk_|root_|partition_|gate_feed_|feed_delay_|flops$)} [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        dict set trunk_nets [$net getName] $net
      }
    }
  }
}
set trunk_cells [dict create]
dict for {name net} $trunk_nets {
  foreach iterm [$net getITerms] {
    dict set trunk_cells [[$iterm getInst] getName] [$iterm getInst]
  }
}
dict for {name net} $trunk_nets {
  $net setDoNotTouch 1
}
dict for {name inst} $trunk_cells {
  if {![[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 1
  }
}
puts "closure_eco: [dict size $trunk_nets] trunk nets and [dict size $trunk_cells] cells on them held"

# Where the router's passes rip up part of a trunk net read from the
# database, its wire came out in pieces: R013's round left two trunk nets
# in three parts each in the extracted parasitics (R012's, one). Each trunk
# net is therefore routed again whole, with its double-width rule, before
# and after the antenna steps (route_trunk).
proc route_trunk {trunk_nets route_args} {
  global_route -start_incremental
  dict for {name net} $trunk_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  route_or_stop $route_args
  puts "closure_eco: [dict size $trunk_nets] trunk nets routed again"
}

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
  if {[dict exists $trunk_cells [$leaf getName]]} {
    continue
  }
  if {[regexp {__(clkinv|clkbuf|buf|inv)_[0-9]+$} [[$leaf getMaster] getName]] &&
      [llength [sink_iterms [output_net $leaf]]] >= 2} {
    lappend cut [cut_leaf $leaf closure_leaf_[llength $cut]]
  }
}
puts "closure_eco: [llength $cut] clock leaves cut"

# Port buffers left as delay cells (278 in R012) slow every port path; flat
# timing showed 0.43 ns too many from seq0_stat_valid to a clock gate in
# u_chan0, whose timing view has no gating checks. Placement now makes them
# buf_4, so a delay cell here is mostly a hold buffer. Each becomes buf_4
# only where its hold slack at the fast corner covers the swap (about
# 0.3 ns) and the flow's hold margin (0.15 ns), so that hold repair does
# not put it back.
set hold_floor 0.5
set fast_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set swapped 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {__(clkdlybuf4s[0-9]+|dlygate4sd[0-9])_[0-9]+$} [[$inst getMaster] getName]]} {
    continue
  }
  set output [get_pins -quiet [$inst getName]/X]
  if {$output ne "" && [get_property $output slack_min] > $hold_floor} {
    $inst swapMaster $fast_buffer
    incr swapped
  }
}
puts "closure_eco: $swapped port buffers from delay cells to buf_4"

# Timing repair below times the nets of resized cells with wire-load models
# and stopped at -0.006 ns at sign-off on R014's top. While the extracted
# parasitics still hold for every net, each logic cell on a path under the
# margin takes the next drive strength of its kind.
set upsized [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 200 -slack_max $::env(SETUP_SLACK_MARGIN)] {
  foreach pin [[$end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[dict exists $upsized [$inst getName]] || [dict exists $trunk_cells [$inst getName]] ||
        [[$inst getMaster] isSequential] || [$inst isDoNotTouch] ||
        ![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $name -> kind size]} {
      continue
    }
    foreach larger {2 4 6 8 12 16} {
      set master [[ord::get_db] findMaster ${kind}_$larger]
      if {$larger > $size && $master ne "NULL"} {
        $inst swapMaster $master
        dict set upsized [$inst getName] $name
        break
      }
    }
  }
}
puts "closure_eco: [dict size $upsized] cells upsized on paths under [format %.2f $::env(SETUP_SLACK_MARGIN)] ns"

# Sign-off's parasitics are exact, so the margins are smaller than the flow's
repair_design -slew_margin 10 -cap_margin 10 -verbose

# An SRAM output's net can end over the macro's capacitance limit once
# routed, and repair_design cannot mend it, since the macro cannot be sized:
# in R030's routed top dout0[11] of bank 3 drove 117 um of wire to its wire
# buffer, 29.35 fF against 27.56 (sign-off's electrical check), and the
# round's repair_design only resized the buffer. Each SRAM output over 90% of
# the least limit in the macro's Liberty (slow corner's parasitics) gets a
# buf_4 beside its pin, which takes the net's wire and loads.
set sram_limit ""
foreach lib $::env(ADDITIONAL_LIBS) {
  if {![string match *sky130_sram_2kbyte_1rw1r_32x512_8* [file tail $lib]]} {
    continue
  }
  set handle [open $lib]
  foreach {match value} [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)} [read $handle]] {
    if {$sram_limit eq "" || $value < $sram_limit} {
      set sram_limit $value
    }
  }
  close $handle
}
if {$sram_limit eq ""} {
  error "closure_eco: no max_capacitance in the SRAM's Liberty among ADDITIONAL_LIBS"
}
set sram_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set sta_net [get_nets [string map {\\[ ? \\] ? [ ? ] ?} [$net getName]]]
    set load [$sta_net capacitance [sta::cmd_scene] max]
    if {$load < 0.9 * $sram_limit * 1e-12} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $sta_net \
      -location [list [$block dbuToMicrons $x] [$block dbuToMicrons $y]] -buffer_name sram_out_buffer
    puts [format "closure_eco: buffer beside %s/%s, %.2f fF of %.2f" [$inst getName] [[$iterm getMTerm] getName] \
      [expr {$load * 1e15}] [expr {$sram_limit * 1e3}]]
    incr sram_buffers
  }
}
puts "closure_eco: $sram_buffers SRAM outputs over 90% of their capacitance limit buffered"

# repair_design leaves output ports over the slew limit (scan_out[11] in
# R012, 1.62 ns at 2.3 mm from its driver); each gets a repeater halfway
set port_slew [expr {0.9 * 1.5}]
foreach port [all_outputs] {
  if {[get_property $port slew_max_rise] < $port_slew && [get_property $port slew_max_fall] < $port_slew} {
    continue
  }
  set bterm  [$block findBTerm [get_full_name $port]]
  if {[[$bterm getNet] isDoNotTouch]} {
    # The port's buffer sits beside its pin on a held net (global_place.tcl)
    puts "closure_eco: [get_full_name $port] over the slew limit on its held port net, left to sign-off"
    continue
  }
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  set net [get_nets -of_objects [get_pins -of_objects [get_cells [[$driver getInst] getName]] -filter "direction == output"]]
  lassign [$driver getAvgXY] found driver_x driver_y
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 4 + $driver_x / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 4 + $driver_y / 2}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $net \
    -location [list [$block dbuToMicrons $x] [$block dbuToMicrons $y]] -buffer_name port_repeater
  puts "closure_eco: repeater on [get_full_name $port]"
}

# An output port's path from a register deep in the die ends in long wires
# (0.66 ns on the last buf_12 stage, 1.1 mm, to scan_out[9] on R013's top),
# and repair_timing cannot rebuffer a routed net here (RSZ-0075). Each
# single-load net over long_net on the path of a port that misses setup
# by the flow's margin gets a repeater at its middle.
set long_net   800.0
set repeaters  0
foreach port [all_outputs] {
  set end [lindex [find_timing_paths -to $port -path_delay max] 0]
  if {$end eq "" || [$end slack] * 1e9 >= $::env(SETUP_SLACK_MARGIN)} {
    continue
  }
  set pins [[$end path] pins]
  for {set index 0} {$index + 1 < [llength $pins]} {incr index 2} {
    set load   [lindex $pins $index]
    set driver [sta::sta_to_db_pin [lindex $pins [expr {$index + 1}]]]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
      break
    }
    set net [$driver getNet]
    if {[$net isDoNotTouch] || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
      continue
    }
    set sink [sta::sta_to_db_pin $load]
    if {$sink eq "NULL"} {
      set box [[$block findBTerm [get_full_name $load]] getBBox]
      set sink_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set sink_y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lassign [$sink getAvgXY] found sink_x sink_y
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set length [$block dbuToMicrons [expr {abs($sink_x - $driver_x) + abs($sink_y - $driver_y)}]]
    if {$length <= $long_net} {
      continue
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_12 -net [get_nets -of_objects [lindex $pins [expr {$index + 1}]]] \
      -location [list [$block dbuToMicrons [expr {($sink_x + $driver_x) / 2}]] [$block dbuToMicrons [expr {($sink_y + $driver_y) / 2}]]] \
      -buffer_name output_repeater_$repeaters
    puts "closure_eco: repeater on [format %.0f $length] um toward [get_full_name $port]"
    incr repeaters
  }
}

# Only new, resized and moved cells move in legalisation
proc legalise {} {
  upvar #0 before before
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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
}
legalise
global_route -end_incremental

# Timing repair rebuffers along the global routes, and a net that
# repair_design changed has none until the global router has run again
# (RSZ-0074 on R013's top), so it repairs in a second incremental pass.
global_route -start_incremental

# Resized and new cells' nets lose their extracted parasitics and are timed
# with wire-load models, which read 0.067 ns optimistic on R014's top (+0.061
# here against sign-off's -0.006 on the same path), so setup is repaired to
# 0.15 ns in the round. Sizing within a footprint stopped there, with a
# clkbuf_4 and a nor2_1 on the path, so any size may be taken: legalise
# moves the wider cells.
set ::env(SETUP_SLACK_MARGIN) 0.15
set ::env(MATCH_CELL_FOOTPRINT) 0
repair_timing_helper -setup
repair_timing_helper -hold
source [file join [file dirname [file normalize [info script]]] partition_hold.tcl]
partition_hold::repair 0.05 0.15
legalise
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
dict for {name net} $trunk_nets {
  $net setDoNotTouch 0
  dict set touched $name $net
}
set touched [dict merge $touched [no_access_nets]]
dict for {name inst} $trunk_cells {
  $inst setDoNotTouch 0
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "closure_eco: $changed cells new or changed, $removed removed, [dict size $touched] nets to route again, the trunk's among them"

global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_closure_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
route_or_stop $route_args

# Antenna misses left by the flow, and rerouted long nets, get diodes; a
# net still over the ratio then gets a buffer beside each pin it is
# reported at, so that pin keeps only a short stub. One net into a
# partition pin needed it in R012 (met3 side area 21,529 against 18,610
# with diodes). Each reroute can put other long nets over the ratio (the
# buffers' pass left two in R012's trial), so the two steps repeat.
set report $::env(REPORTS_DIR)/6_0_closure_antennas.log
proc antenna_buffers {report trunk_nets route_args} {
  set block [ord::get_db_block]
  set sinks {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      lappend sinks $pin
    }
  }
  close $file

  global_route -start_incremental
  set added {}
  foreach pin [lsort -unique $sinks] {
    set slash [string last / $pin]
    set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL"} {
      error "closure_eco: antenna pin $pin not found"
    }
    if {[dict exists $trunk_nets [[$iterm getNet] getName]]} {
      puts "closure_eco: antenna pin $pin is on the trunk, left to diodes"
      continue
    }
    set net     [get_nets [[$iterm getNet] getName]]
    set sta_pin {}
    foreach load [get_pins -of_objects $net] {
      if {[get_full_name $load] eq $pin} {
        set sta_pin $load
      }
    }
    lassign [$iterm getAvgXY] found x y
    set name antenna_buffer_[incr ::antenna_buffer_count]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net $net -load_pins $sta_pin \
      -location [list [$block dbuToMicrons $x] [$block dbuToMicrons $y]] -buffer_name $name
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        lappend added [$driver getInst]
      }
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  route_or_stop $route_args
  puts "closure_eco: [llength $added] buffers ahead of antenna pins"
}

# Diodes may go on the trunk too: a net that the router touched can need one.
# Routing the trunk again moves its neighbours, and in R025 that left
# u_mbist/clock_enable over the side-area ratio, so the repair runs again
# after it.
set ::antenna_buffer_count 0
for {set pass 0} {$pass < 3} {incr pass} {
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    set diode_rounds 0
    while {[check_antennas] && $diode_rounds < 2} {
      repair_antennas
      route_or_stop $route_args
      incr diode_rounds
    }
    if {[check_antennas -report_file $report]} {
      antenna_buffers $report $trunk_nets $route_args
    }
  }
  if {$round == 0} {
    break
  }
  route_trunk $trunk_nets $route_args
  if {![check_antennas]} {
    break
  }
  puts "closure_eco: antenna violations after the trunk was routed again, pass [expr {$pass + 1}]"
}
check_antennas -report_file $report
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
