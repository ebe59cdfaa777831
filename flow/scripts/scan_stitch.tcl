# ------------------------------------------------------------------
# scan_stitch.tcl
# Stitches scan chains by clock and location
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Net tracing
# ------------------------------------------------------------------

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# One signal input and one signal output: a buffer, delay cell or inverter
proc scan_single_input {inst} {
  set inputs  {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  if {[llength $inputs] == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]} {
    return [lindex $inputs 0]
  }
  return ""
}

# Clock port behind a chain of buffers and clock gates
proc scan_clock_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    set input  [scan_single_input $inst]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {$input ne "" && [string match *inv* $master]} {
      error "scan_stitch: clock net [$net getName] is inverted by [$inst getName]"
    } elseif {$input ne ""} {
      set net [$input getNet]
    } else {
      error "scan_stitch: clock net [$net getName] comes from [$inst getName] ($master)"
    }
  }
}

proc scan_buffer_output {inst} {
  if {[string match *inv* [[$inst getMaster] getName]] || [scan_single_input $inst] eq ""} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Net at the end of a scan input's buffers, if it drives nothing else
proc scan_free_input {net} {
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} {
      return $net
    }
    set output [scan_buffer_output [[lindex $loads 0] getInst]]
    if {[llength $loads] > 1 || $output eq "" || [$output getNet] eq "NULL"} {
      return ""
    }
    set net [$output getNet]
  }
}

# Pin or port that a scan output's tie-off drives, through buffers
proc scan_tie_load {bterm} {
  set load $bterm
  set net  [$bterm getNet]
  while {1} {
    set driver [scan_driver $net]
    if {$driver eq "" || [string match *conb* [[[$driver getInst] getMaster] getName]]} {
      return $load
    }
    set inst [$driver getInst]
    if {[scan_buffer_output $inst] eq ""} {
      return ""
    }
    set load [scan_single_input $inst]
    set net  [$load getNet]
  }
}

# ------------------------------------------------------------------
# Scan flops and their clocks
# ------------------------------------------------------------------

set block [ord::get_db_block]

set flops    {}
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  lappend flops $inst
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
}
if {[llength $flops] == 0} {
  error "scan_stitch: no scan flops; run scan_replace.tcl first"
}

# Global placement without pins is skipped when every pin is placed at the
# floorplan, and the flops then have no location yet.
if {$unplaced > 0} {
  error "scan_stitch: $unplaced of [llength $flops] scan flops are unplaced; source this after global placement"
}

array set source_of {}
array set domain    {}
foreach inst $flops {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    error "scan_stitch: [$inst getName] has no rising-edge clock pin"
  }
  set clock_net [$clock_pin getNet]
  if {![info exists source_of($clock_net)]} {
    set source_of($clock_net) [scan_clock_source $clock_net]
  }
  lappend domain($source_of($clock_net)) $inst
}

# ------------------------------------------------------------------
# Synchronizer pairs
# ------------------------------------------------------------------

# A first stage must feed its second stage and nothing else, so the chain
# goes from it straight to the second stage and never ends on it. Synthesis
# may name the second stage after the synchronizer's output, so it is found
# by its connection.
array set second {}
array set paired {}
foreach inst $flops {
  if {![regexp {^(.*/)?stage1_q} [$inst getName] -> prefix]} {
    continue
  }
  set next {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set sink [$iterm getInst]
    if {$sink eq $inst || [$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "D" && [string first $prefix [$sink getName]] == 0} {
      lappend next $sink
    } else {
      error "scan_stitch: first stage [$inst getName] also feeds [$sink getName]"
    }
  }
  if {[llength $next] != 1} {
    error "scan_stitch: first stage [$inst getName] feeds [llength $next] second stages"
  }
  set first_clock  $source_of([[$inst findITerm CLK] getNet])
  set second_clock $source_of([[[lindex $next 0] findITerm CLK] getNet])
  if {$first_clock ne $second_clock} {
    error "scan_stitch: [$inst getName] on $first_clock feeds a second stage on $second_clock"
  }
  set second($inst) [lindex $next 0]
  set paired([lindex $next 0]) 1
}

# ------------------------------------------------------------------
# Free chains
# ------------------------------------------------------------------

# Chains whose scan_in feeds nothing and whose scan_out is tied off are
# stitched here; the others already pass through a partition.
set free {}
array set chain_input  {}
array set chain_output {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set input [scan_free_input [$bterm getNet]]
  if {$input eq ""} {
    continue
  }
  set output [$block findBTerm "scan_out\[$index\]"]
  set load   [expr {$output eq "NULL" ? "" : [scan_tie_load $output]}]
  if {$load eq ""} {
    error "scan_stitch: scan_in\[$index\] is free but scan_out\[$index\] is not tied off"
  }
  set chain_input($index)  $input
  set chain_output($index) $load
  lappend free $index
}
set free [lsort -integer $free]

# ------------------------------------------------------------------
# Chains for each clock
# ------------------------------------------------------------------

# Every clock gets one chain, and each further chain goes to the clock
# whose chains are longest. The larger clocks take the lower indices.
set clocks {}
foreach name [array names domain] {
  lappend clocks [list $name [llength $domain($name)]]
}
set clocks [lsort -integer -decreasing -index 1 $clocks]
if {[llength $clocks] > [llength $free]} {
  error "scan_stitch: [llength $clocks] clocks for [llength $free] free chains"
}

array set chain_count {}
foreach entry $clocks {
  set chain_count([lindex $entry 0]) 1
}
for {set spare [expr {[llength $free] - [llength $clocks]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set length  0
  foreach entry $clocks {
    set name [lindex $entry 0]
    set per_chain [expr {double([lindex $entry 1]) / $chain_count($name)}]
    if {$per_chain > $length} {
      set longest $name
      set length  $per_chain
    }
  }
  incr chain_count($longest)
}

# ------------------------------------------------------------------
# Serpentine order and cuts
# ------------------------------------------------------------------

# Flops are ordered along horizontal stripes, alternately left to right
# and right to left. A stripe of sqrt(3 A / N) balances the run along a
# stripe against the step across it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set chains     {}
set next_index 0
foreach entry $clocks {
  set name [lindex $entry 0]

  set units  {}
  set x_low  {}
  set y_low  {}
  set x_high {}
  set y_high {}
  foreach inst $domain($name) {
    if {[info exists paired($inst)]} {
      continue
    }
    set members [expr {[info exists second($inst)] ? [list $inst $second($inst)] : [list $inst]}]
    lassign [$inst getLocation] x y
    lappend units [list $x $y $members]
    set x_low  [expr {$x_low  eq "" ? $x : min($x_low, $x)}]
    set y_low  [expr {$y_low  eq "" ? $y : min($y_low, $y)}]
    set x_high [expr {$x_high eq "" ? $x : max($x_high, $x)}]
    set y_high [expr {$y_high eq "" ? $y : max($y_high, $y)}]
  }

  set area   [expr {double($x_high - $x_low + $row_height) * ($y_high - $y_low + $row_height)}]
  set stripe [expr {max($row_height, int(sqrt(3.0 * $area / [llength $units])))}]
  set keyed  {}
  foreach unit $units {
    lassign $unit x y
    set band [expr {($y - $y_low) / $stripe}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] [lindex $unit 2]]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]

  set total  [llength $domain($name)]
  set count  $chain_count($name)
  set placed 0
  set cut    1
  set chain  {}
  foreach unit $keyed {
    lappend chain [lindex $unit 2]
    incr placed [llength [lindex $unit 2]]
    if {$cut < $count && $placed >= round(double($cut) * $total / $count)} {
      lappend chains [list [lindex $free $next_index] $name $chain]
      incr next_index
      incr cut
      set chain {}
    }
  }
  lappend chains [list [lindex $free $next_index] $name $chain]
  incr next_index
}

# ------------------------------------------------------------------
# Chain ends beside their ports
# ------------------------------------------------------------------

proc scan_port_center {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return ""
}

proc scan_can_end {unit} {
  expr {[llength $unit] == 1 && [llength [[[[lindex $unit 0] findITerm Q] getNet] getBTerms]] == 0}
}

# The serpentine leaves a chain's ends wherever its stripes begin and end,
# up to the far side of the die, and scan_in and scan_out keep only the
# rest of the functional cycle beyond their budgets. Each chain therefore
# starts and ends on the flops of its clock nearest its two ports; those
# flops leave the chain they fell in, whose length changes by one or two.
array set units_of {}
set taken {}
for {set position 0} {$position < [llength $chains]} {incr position} {
  set units_of($position) [lindex $chains $position 2]
}
for {set position 0} {$position < [llength $chains]} {incr position} {
  lassign [lindex $chains $position] index name
  foreach {side port} {end scan_out start scan_in} {
    set target [scan_port_center $block "$port\[$index\]"]
    if {$target eq ""} {
      continue
    }
    lassign $target target_x target_y
    set best ""
    for {set other 0} {$other < [llength $chains]} {incr other} {
      if {[lindex $chains $other 1] ne $name} {
        continue
      }
      set slot 0
      foreach unit $units_of($other) {
        if {[lindex $unit 0] ni $taken && ($side eq "start" || [scan_can_end $unit])} {
          lassign [[lindex $unit 0] getLocation] x y
          set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $other $slot $unit]
          }
        }
        incr slot
      }
    }
    if {$best eq ""} {
      error "scan_stitch: chain $index has no flop that can $side it"
    }
    lassign $best distance other slot unit
    set units_of($other) [lreplace $units_of($other) $slot $slot]
    if {$side eq "end"} {
      lappend units_of($position) $unit
    } else {
      set units_of($position) [linsert $units_of($position) 0 $unit]
    }
    lappend taken [lindex $unit 0]
  }
}
for {set position 0} {$position < [llength $chains]} {incr position} {
  lset chains $position 2 $units_of($position)
}

# ------------------------------------------------------------------
# Connect
# ------------------------------------------------------------------

# The last flop drives scan_out as well, so it is taken from those whose
# output reaches no port already.
set longest 0
foreach entry $chains {
  lassign $entry index name units

  set last [expr {[llength $units] - 1}]
  while {$last >= 0} {
    set unit [lindex $units $last]
    set q    [[[lindex $unit 0] findITerm Q] getNet]
    if {[llength $unit] == 1 && [llength [$q getBTerms]] == 0} {
      break
    }
    incr last -1
  }
  if {$last < 0} {
    error "scan_stitch: chain $index has no flop that can end it"
  }
  set units [concat [lreplace $units $last $last] [list [lindex $units $last]]]
  set order [concat {*}$units]

  set previous $chain_input($index)
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # The tie cell goes once the last of its loads has moved to the chain
  set load $chain_output($index)
  set tie  [$load getNet]
  $load disconnect
  $load connect $previous
  if {$tie ne "NULL" && [llength [$tie getITerms]] + [llength [$tie getBTerms]] <= 1} {
    set driver [scan_driver $tie]
    odb::dbNet_destroy $tie
    if {$driver ne ""} {
      set cell [$driver getInst]
      set used 0
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $cell
      }
    }
  }

  puts [format "scan_stitch: chain %2d %-9s %5d flops, first %s, last %s" \
          $index $name [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  set longest [expr {max($longest, [llength $order])}]
}

puts "scan_stitch: [llength $flops] flops on [llength $chains] chains, longest $longest"
