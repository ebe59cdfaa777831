# ------------------------------------------------------------------
# eco_round.tcl
# Functional ECO on the routed top
# ------------------------------------------------------------------

# Run through the flow's 'run' target in the variant eco, on a copy of the
# signed-off top as 6_0_routed.odb. ECO_SCRIPTS lists the netlist changes,
# applied in order; each creates cells with eco_cell and eco_flop. Only the
# new cells are placed, every other cell stays where it is, and only the
# nets that changed are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] route_retry.tcl]
load_design 6_0_routed.odb 6_0_routed.sdc

# The flow's stages set the platform's dont-use list themselves; without
# it, repair in R026's round sized a buf_6 up to probec_p_8, whose met5
# shape shorted a supply strap
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# The clock trunk's nets: those with the trunk's double-width rule and
# those driven by the trunk's own cells. Where the router rips up part of
# one, its wire comes out in pieces (R014's ECO trial left two trunk nets
# without parasitics), so each is routed again whole with the ECO's nets.
set trunk_nets [dict create]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set trunk_nets [$net getName] $net
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(pin|trunk_|root_|partition_|gate_feed_|feed_delay_|flops$)} [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set trunk_nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
}

# ------------------------------------------------------------------
# Netlist helpers
# ------------------------------------------------------------------

# The database escapes the brackets of bus bits in names
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Port nets keep their plain names
proc eco_net {name} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet $name]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# A register by its RTL name, whatever cell synthesis chose for it
proc eco_register {name} {
  if {![info exists ::eco_registers]} {
    set ::eco_registers [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      set full [string map {\\[ [ \\] ]} [$inst getName]]
      set cut  [string first {$_} $full]
      if {$cut > 0} {
        dict lappend ::eco_registers [string range $full 0 [expr {$cut - 1}]] $inst
      }
    }
  }
  if {![dict exists $::eco_registers $name] || [llength [dict get $::eco_registers $name]] != 1} {
    error "eco: no single register $name"
  }
  return [dict get $::eco_registers $name]
}

# The net on a pin
proc eco_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: no net on [$inst getName]/$pin"
  }
  return [$iterm getNet]
}

proc eco_new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet [db_name $name]] ne "NULL"} {
    error "eco: net $name exists already"
  }
  set net [odb::dbNet_create $block [db_name $name]]
  $net setSigType SIGNAL
  dict set ::eco_touched [$net getName] $net
  return $net
}

proc eco_connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::eco_touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::eco_touched [$net getName] $net
}

# A new cell, its pins given as a list of pin and net
proc eco_cell {master name pins} {
  set block [ord::get_db_block]
  set cell  [[ord::get_db] findMaster sky130_fd_sc_hd__$master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $cell [db_name $name]]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    eco_connect $iterm $net
  }
  lappend ::eco_cells $inst
  if {[llength $::eco_anchor] == 2} {
    $inst setLocation {*}$::eco_anchor
    $inst setPlacementStatus PLACED
    dict set ::eco_anchored [$inst getName] 1
  }
  return $inst
}

# Cells on a critical path keep the size that their script gives them
set ::eco_fixed [dict create]
proc eco_fast {inst} {
  dict set ::eco_fixed [$inst getName] 1
  return $inst
}

# Cells created while an anchor is set start there, not beside their nets
set ::eco_anchor   {}
set ::eco_anchored [dict create]
proc eco_anchor_at {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set ::eco_anchor [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

# A new cell at the head of a port's net goes beside the port's pin, and
# the net is made dont_touch, as the top's flow does (global_place.tcl),
# so that the pin's stub stays within the limits that the hand-off LEF's
# antenna areas cover (pin_stubs.py)
proc eco_beside_pin {inst port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  set core   [$block getCoreArea]
  set box    [$bterm getBBox]
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set ::eco_anchored [$inst getName] 1
  [$bterm getNet] setDoNotTouch 1
  return $inst
}

# A new scan flop on the clock leaf, reset and scan enable of a reference
# flop of the same clock. It joins the scan chain after the reference.
proc eco_flop {master name reference pins} {
  set flop [eco_cell $master $name $pins]

  # Beside the reference, so that the clock leaf gains no long wire (R014's
  # ECO trial put read data flops 12 leaf pins over the clock slew limit)
  $flop setLocation {*}[$reference getLocation]
  $flop setPlacementStatus PLACED
  dict set ::eco_anchored [$flop getName] 1
  foreach pin {CLK RESET_B SET_B SCE} {
    set iterm [$flop findITerm $pin]
    if {$iterm ne "NULL"} {
      set net [[$reference findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: [$reference getName] has no net on $pin"
      }
      eco_connect $iterm $net
    }
  }
  dict lappend ::eco_chain [$reference getName] $flop
  return $flop
}

# A base cell that an ECO script sizes up itself. It is legalised and
# routed again with the new cells, and the repair below never shrinks it.
set ::eco_resized [dict create]
proc eco_resize {inst size} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $name -> kind old]} {
    error "eco: [$inst getName] ($name) has no drive strength"
  }
  if {$old >= $size} {
    return $inst
  }
  set master [[ord::get_db] findMaster ${kind}_$size]
  if {$master eq "NULL"} {
    error "eco: no master ${kind}_$size"
  }
  $inst swapMaster $master
  dict set ::eco_resized [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set ::eco_touched [$net getName] $net
    }
  }
  puts "eco: [$inst getName] from $name to ${kind}_$size"
  return $inst
}

# The output net of a new cell
proc eco_out {inst} {
  foreach pin {X Y Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      set name [string map {\\[ [ \\] ]} [$inst getName]]
      set net [eco_new_net ${name}_$pin]
      eco_connect $iterm $net
      return $net
    }
  }
  error "eco: [$inst getName] has no output"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Input pins of the logic ahead of a net, to a depth, stopping at registers
proc fan_in {net depth} {
  set pins {}
  set driver [driver_of $net]
  if {$depth == 0 || $driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
    return $pins
  }
  foreach iterm [[$driver getInst] getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL"} {
      lappend pins $iterm {*}[fan_in $input [expr {$depth - 1}]]
    }
  }
  return $pins
}

# ------------------------------------------------------------------
# Parasitics and start
# ------------------------------------------------------------------

# A round that is given parasitics must find them: without, every net
# would be timed from placement, which reads far too optimistic
set spef_read 0
if {[env_var_exists_and_non_empty ECO_SPEF_DIR]} {
  if {![file isdirectory $::env(ECO_SPEF_DIR)]} {
    error "eco: no parasitics in $::env(ECO_SPEF_DIR)"
  }
  foreach {corner file} {slow ss_100C_1v60.spef fast ff_n40C_1v95.spef} {
    read_spef -corner $corner [file join $::env(ECO_SPEF_DIR) $file]
  }
  set spef_read 1
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

remove_fillers

array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set start_cells [llength [$block getInsts]]

global_route -start_incremental

# ------------------------------------------------------------------
# Netlist changes
# ------------------------------------------------------------------

set ::eco_cells   {}
set ::eco_touched [dict create]
set ::eco_chain   [dict create]
foreach script $::env(ECO_SCRIPTS) {
  puts "eco: [file tail $script]"
  source $script
}
global_connect

# Cells that drive nothing now, such as buffers whose loads moved to new
# nets and tie cells of bits that the ECO drives
proc unloaded {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential]} {
      continue
    }
    set loads   0
    set outputs 0
    set touched 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $::eco_touched [$net getName]]} {
        set touched 1
      }
      if {[$iterm isOutputSignal]} {
        incr outputs
        if {$net ne "NULL"} {
          incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
      }
    }
    if {$touched && $outputs > 0 && $loads == 0} {
      lappend found $inst
    }
  }
  return $found
}
set removed {}
while {[llength [set dead [unloaded]]] > 0} {
  foreach inst $dead {
    puts "eco: [$inst getName] ([[$inst getMaster] getName]) drives nothing and is removed"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set ::eco_touched [$net getName] $net
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# New flops follow their reference flop in its chain, ahead of the flop
# that the reference fed. Repair may have buffered the reference's output,
# so the successor's scan input is looked for through buffers as well, and
# the new flops take the net that fed it.
proc chain_successors {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set pin  [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {$pin eq "SCD"} {
      lappend found [list $iterm $net]
    } elseif {$depth > 0 && $pin eq "A" && [string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} {
      set buffered [[$inst findITerm X] getNet]
      if {$buffered ne "NULL"} {
        lappend found {*}[chain_successors $buffered [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

dict for {name flops} $::eco_chain {
  set reference [$block findInst $name]
  set next [chain_successors [[$reference findITerm Q] getNet] 4]
  if {[llength $next] != 1} {
    error "eco: [llength $next] chain successors of $name"
  }
  lassign [lindex $next 0] successor previous
  if {[$previous getName] ne [[[$reference findITerm Q] getNet] getName]} {
    puts "eco: the chain after $name runs through buffers to [$previous getName]"
  }
  foreach flop $flops {
    eco_connect [$flop findITerm SCD] $previous
    set previous [[$flop findITerm Q] getNet]
  }
  eco_connect $successor $previous
  puts "eco: [llength $flops] flops join the chain after $name"
}

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# Each new cell starts at the mean of the pins of standard cells on its
# signal nets, which are few (clock, reset and scan enable nets are left
# out). Partition and port pins are left out too, since the new logic
# belongs beside the unit whose registers it feeds, not halfway to the
# die's edge. The estimate is repeated so that chains of new cells settle.
proc near {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16 ||
        [lsearch -exact {CLK RESET_B SET_B SCE} [[$iterm getMTerm] getName]] >= 0} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell getPlacementStatus] ne "NONE" && ![[$cell getMaster] isBlock]} {
        lassign [$other getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $::eco_cells {
    if {[dict exists $::eco_anchored [$inst getName]]} {
      continue
    }
    set place [near $inst]
    if {$place ne ""} {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $::eco_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

# Only the cells named in free move in legalisation
proc legalise {free} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
set new_cells [dict create]
foreach inst $::eco_cells {
  dict set new_cells [$inst getName] $inst
}
set new_cells [dict merge $new_cells $::eco_resized]
legalise $new_cells

# ------------------------------------------------------------------
# Repair of the new logic
# ------------------------------------------------------------------

# Each new cell takes a drive strength for the wire and loads on its
# output, judged from the placed pins
proc output_length {inst} {
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach other [[$iterm getNet] getITerms] {
      lassign [$other getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [list [$block dbuToMicrons [expr {$width + $height}]] [expr {[llength $xs] - 1}]]
  }
  return {0 0}
}
foreach inst $::eco_cells {
  set name [[$inst getMaster] getName]
  if {[dict exists $::eco_fixed [$inst getName]] ||
      ![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $name -> kind size]} {
    continue
  }
  lassign [output_length $inst] length loads
  set want [expr {$length > 200 || $loads > 8 ? 4 : ($length > 60 || $loads > 3 ? 2 : 1)}]
  foreach larger [dict get {1 {1 2} 2 {2 4 1} 4 {4 2 1}} $want] {
    set master [[ord::get_db] findMaster ${kind}_$larger]
    if {$master ne "NULL"} {
      if {$larger != $size} {
        $inst swapMaster $master
        puts "eco: [$inst getName] to ${kind}_$larger for [format %.0f $length] um and $loads loads"
      }
      break
    }
  }
}
legalise $new_cells

# ------------------------------------------------------------------
# Setup repair on the ECO's paths
# ------------------------------------------------------------------

# The timer's names of bus bits carry no escapes, so a database name
# matches as a pattern only with its brackets as wildcards
proc sta_pattern {name} {
  return [string map {\\[ ? \\] ?} $name]
}

# Sign-off's parasitics still hold for every net that the ECO left alone,
# and only the new and changed nets are estimated from placement. An
# estimate of every net from placement read 1.6 ns optimistic on ECO A's
# path in R016.
if {$spef_read} {
  est::set_parasitics_src placement
  dict for {name net} $::eco_touched {
    foreach sta_net [get_nets [sta_pattern $name]] {
      est::estimate_parasitic_net $sta_net
    }
  }
} else {
  estimate_parasitics -placement
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ECO A's hold adds three stages to a host lane's path through the arbiter
# to its write pointer, which had 0.44 ns to spare in R014's base. Each
# logic cell after the launching register on a path through new cells under
# the margin takes the next drive strength of its kind, base cells
# included. The nets of resized cells keep their parasitics; on R016's ECO
# revision one such pass took sign-off's -0.807 ns to +0.093 ns.
proc upsize_paths {margin through} {
  upvar #0 trunk_nets trunk_nets
  set resized [dict create]
  for {set pass 0} {$pass < 3} {incr pass} {
    set count [dict size $resized]
    foreach end [find_timing_paths -path_delay max -group_path_count 100 -slack_max $margin -through $through] {
      set start [sta::sta_to_db_pin [get_property $end startpoint]]
      set launched [expr {$start eq "NULL"}]
      foreach pin [lreverse [[$end path] pins]] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {!$launched} {
          set launched [expr {$inst eq [$start getInst]}]
          continue
        }
        set name [[$inst getMaster] getName]
        if {[dict exists $resized [$inst getName]] || [[$inst getMaster] isSequential] || [$inst isDoNotTouch] ||
            [dict exists $trunk_nets [[$iterm getNet] getName]] || [regexp {__(clk|dly|conb)} $name] ||
            ![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $name -> kind size]} {
          continue
        }
        foreach larger {2 4 6 8 12 16} {
          set master [[ord::get_db] findMaster ${kind}_$larger]
          if {$larger > $size && $master ne "NULL"} {
            $inst swapMaster $master
            dict set resized [$inst getName] $inst
            puts "eco: [$inst getName] from $name to ${kind}_$larger"
            break
          }
        }
      }
    }
    report_worst_slack -max -digits 3
    if {[dict size $resized] == $count} {
      break
    }
  }
  dict for {name inst} $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set ::eco_touched [$net getName] $net
      }
    }
  }
  return $resized
}
set eco_pins [get_pins -of_objects [get_cells [lmap inst $::eco_cells {sta_pattern [$inst getName]}]] -filter "direction == output"]
set resized [dict merge $::eco_resized [upsize_paths 0.4 $eco_pins]]
legalise [dict merge $new_cells $resized]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -through $eco_pins -group_path_count 5 -format full_clock_expanded -digits 3
report_checks -path_delay min -through $eco_pins -digits 3

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

dict for {name net} [dict merge $::eco_touched $trunk_nets [no_access_nets]] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $::eco_touched] nets to route, and [dict size $trunk_nets] trunk nets"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
route_or_stop $route_args

# ------------------------------------------------------------------
# Setup repair on the routed nets
# ------------------------------------------------------------------

# The placement estimate of a routed net that gained pins reads far too
# low: 30 fF against sign-off's 191 fF on the host lane's bank repeater in
# R016. So the new wires are extracted with the PDK's slow-corner rules, and
# the paths through new cells are sized once more to a smaller margin. Only
# the resized cells move, and only their nets are routed again.
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $::env(RESULTS_DIR)/6_0_eco_slow.spef
read_spef -corner slow $::env(RESULTS_DIR)/6_0_eco_slow.spef
report_worst_slack -max -digits 3
report_checks -path_delay max -through $eco_pins -digits 3

# Cells placed or resized on the routed top: legalised, and their signal
# nets routed again, inside an incremental global route that the caller
# has started
proc reroute {insts route_args} {
  legalise $insts
  dict for {name inst} $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  route_or_stop $route_args
}

set routed_resized [upsize_paths 0.15 $eco_pins]
if {[dict size $routed_resized] > 0} {
  global_route -start_incremental
  reroute $routed_resized $route_args
  set resized [dict merge $resized $routed_resized]
}

# Diodes after detailed routing only. A repair with margin before it works
# from the routed wires of the whole top, and on R014's top it put in 430
# diodes and 30 jumpers and legalised every cell again. The trunk is not
# routed again after these rounds: its wires now come from this session's
# first detailed route, as in the flow, and a last trunk route on R014's top
# put 4 nets beside it back over the ratio.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  route_or_stop $route_args
}

# A net still over the ratio gets a buffer beside each pin that is
# reported, so that the pin keeps only a short stub. On R015's base, diodes
# took 15 nets over the ratio to 2 in three rounds and to 1 in five.
set report $::env(REPORTS_DIR)/6_0_eco_antennas.log
if {[check_antennas -report_file $report]} {
  set stream [open $report]
  set pins [lsort -unique [lmap {line pin} [regexp -all -inline -line {^\s*Pin:\s+(\S+)} [read $stream]] {set pin}]]
  close $stream
  global_route -start_incremental
  set added 0
  foreach pin $pins {
    set slash [string last / $pin]
    set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL"} {
      error "eco: antenna pin $pin not found"
    }
    set net [$iterm getNet]
    if {[dict exists $trunk_nets [$net getName]]} {
      continue
    }
    set sta_net [get_nets [sta_pattern [$net getName]]]
    set load {}
    foreach sta_pin [get_pins -of_objects $sta_net] {
      if {[sta::sta_to_db_pin $sta_pin] eq $iterm} {
        set load $sta_pin
      }
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net $sta_net -load_pins $load \
      -location [list [$block dbuToMicrons $x] [$block dbuToMicrons $y]] -buffer_name eco_antenna_buffer_$added
    incr added
    puts "eco: buffer beside antenna pin $pin"
  }
  set buffers [dict create]
  foreach inst [$block getInsts] {
    if {[string match *eco_antenna_buffer* [$inst getName]]} {
      dict set buffers [$inst getName] $inst
    }
  }
  reroute $buffers $route_args
  for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
    repair_antennas
    route_or_stop $route_args
  }
}
check_antennas -report_file $report
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}

# No extraction after the last detailed route: the database that an
# extraction leaves behind, written as the round's result, held wires that
# the next round's router refused (DRT-1010, non-orthogonal wire, on 58 nets
# in a trial of round B). Sign-off's electrical check judges the slew and
# capacitance of the result.

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lrange $before($name) 1 2] ne [$inst getLocation]} {
    incr moved
  }
}
puts "eco: [llength $::eco_cells] cells added, [llength $removed] removed, [dict size $resized] resized, $moved of $start_cells moved"

# ------------------------------------------------------------------
# Fill and result
# ------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
