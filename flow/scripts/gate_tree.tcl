# ------------------------------------------------------------------
# gate_tree.tcl
# Shallow inverter tree below a clock gate
# ------------------------------------------------------------------

# The tree builder's leaf clusters below a gate are kept and everything
# above them is rebuilt: the gate drives one inverter, the inverter a few
# trunk buffers, and each trunk buffer a wedge of leaves, which become
# inverters sized to their load. A caller may change the settings in the
# array ::gate_tree after sourcing this file.

# One trunk buffer for each trunk_load of leaf inputs. Small leaves are
# merged up to leaf_limit registers, which keeps the registers' clock slew at
# the typical corner under 150 ps; leaves are sized by load.
array set ::gate_tree {
  trunk_load  0.13e-12
  merge_below 8
  merge_reach 90000
  leaf_limit  40
  large_above 0.080e-12
  small_upto  0.030e-12
  pre         sky130_fd_sc_hd__clkinv_8
  trunk       sky130_fd_sc_hd__buf_12
  large_leaf  sky130_fd_sc_hd__clkinv_16
  medium_leaf sky130_fd_sc_hd__clkinv_8
  small_leaf  sky130_fd_sc_hd__clkinv_4
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc sink_iterms {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# A tree cell has one input and one output. The tree builder's dummy
# loads are buffers or inverters of any kind with no output net.
proc is_tree_cell {inst} {
  return [regexp {__(clkbuf|clkinv|buf)_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_dummy {inst} {
  if {![regexp {__(clkbuf|clkinv|buf|bufinv|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
    return 0
  }
  return [expr {[[output_iterm $inst] getNet] eq "NULL"}]
}

proc drives_tree_cells {inst} {
  foreach iterm [sink_iterms [[output_iterm $inst] getNet]] {
    set load [$iterm getInst]
    if {[is_tree_cell $load] && ![is_dummy $load]} {
      return 1
    }
  }
  return 0
}

proc remove_cells {insts} {
  set nets {}
  foreach inst $insts {
    lappend nets [[output_iterm $inst] getNet]
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_cell {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc tree_master {key} {
  return [[ord::get_db] findMaster $::gate_tree($key)]
}

# ------------------------------------------------------------------
# Leaves below a gate
# ------------------------------------------------------------------

# Returns the gate's leaf inverters, disconnected from above
proc gate_tree_leaves {gate} {
  set block     [ord::get_db_block]
  set gated_net [[output_iterm $gate] getNet]
  set name      [$gated_net getName]

  # Leaves drive registers only
  set leaves {}
  set upper {}
  set strays [dict create]
  set pending [list $gated_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [sink_iterms $net] {
      set inst [$iterm getInst]
      if {[is_dummy $inst]} {
        lappend upper $inst
      } elseif {![is_tree_cell $inst]} {
        dict lappend strays $net $iterm
      } elseif {[drives_tree_cells $inst]} {
        lappend upper $inst
        lappend pending [[output_iterm $inst] getNet]
      } else {
        lappend leaves $inst
      }
    }
  }

  # Registers driven from above the leaves get a leaf of their own
  foreach net [dict keys $strays] {
    set iterms [dict get $strays $net]
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [center [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set leaf     [odb::dbInst_create $block [tree_master small_leaf] ${name}_leaf_[llength $leaves]]
    set leaf_net [odb::dbNet_create $block ${name}_leaf_net_[llength $leaves]]
    $leaf_net setSigType CLOCK
    [output_iterm $leaf] connect $leaf_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    place_cell $leaf [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    lappend leaves $leaf
  }

  # Registers of a small leaf join the nearest leaf in reach with room
  # for them
  set kept {}
  set small {}
  foreach leaf $leaves {
    set registers 0
    foreach iterm [sink_iterms [[output_iterm $leaf] getNet]] {
      if {![is_dummy [$iterm getInst]]} {
        incr registers
      }
    }
    set size([$leaf getName]) $registers
    if {$registers >= $::gate_tree(merge_below)} {
      lappend kept $leaf
    } else {
      lappend small $leaf
    }
  }
  foreach leaf $small {
    lassign [center $leaf] x y
    set nearest ""
    set best 1e18
    foreach other $kept {
      if {$size([$other getName]) + $size([$leaf getName]) > $::gate_tree(leaf_limit)} {
        continue
      }
      lassign [center $other] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $best && $distance < $::gate_tree(merge_reach)} {
        set best $distance
        set nearest $other
      }
    }
    if {$nearest eq ""} {
      lappend kept $leaf
      continue
    }
    incr size([$nearest getName]) $size([$leaf getName])
    foreach iterm [sink_iterms [[output_iterm $leaf] getNet]] {
      if {[is_dummy [$iterm getInst]]} {
        lappend upper [$iterm getInst]
      } else {
        $iterm disconnect
        $iterm connect [[output_iterm $nearest] getNet]
      }
    }
    [input_iterm $leaf] disconnect
    lappend upper $leaf
  }
  set leaves $kept

  foreach leaf $leaves {
    [input_iterm $leaf] disconnect
    foreach iterm [sink_iterms [[output_iterm $leaf] getNet]] {
      if {[is_dummy [$iterm getInst]]} {
        lappend upper [$iterm getInst]
      }
    }
  }
  remove_cells $upper

  # Leaf buffers become inverters sized to their load; with the inverter
  # after each gate, the registers see the clock upright
  estimate_parasitics -placement
  set inverted {}
  foreach leaf $leaves {
    set leaf_name [$leaf getName]
    set location  [$leaf getLocation]
    set out       [[output_iterm $leaf] getNet]
    set net       [get_nets [$out getName]]
    set scene     [sta::cmd_scene]
    set load      [expr {[sta::Net_pin_capacitance $net $scene max] + [sta::Net_wire_capacitance $net $scene max]}]
    if {$load > $::gate_tree(large_above)} {
      set master [tree_master large_leaf]
    } elseif {$load > $::gate_tree(small_upto)} {
      set master [tree_master medium_leaf]
    } else {
      set master [tree_master small_leaf]
    }
    odb::dbInst_destroy $leaf
    set inst [odb::dbInst_create $block $master $leaf_name]
    [output_iterm $inst] connect $out
    place_cell $inst {*}$location
    lappend inverted $inst
  }
  return $inverted
}

# ------------------------------------------------------------------
# Inverter and trunk above the leaves
# ------------------------------------------------------------------

# The inverter goes at (pre_x, pre_y); the trunk buffers in a column at
# trunk_x from trunk_y upward, one row each. Leaves are cut by angle
# around (from_x, from_y) into wedges of equal count. Returns the number
# of trunk buffers.
proc gate_tree_trunks {gate leaves pre_x pre_y trunk_x trunk_y row_height from_x from_y} {
  set block     [ord::get_db_block]
  set gated_net [[output_iterm $gate] getNet]
  set name      [$gated_net getName]

  set pre_master [tree_master pre]
  set pre        [odb::dbInst_create $block $pre_master ${name}_pre]
  set pre_net    [odb::dbNet_create $block ${name}_pre_net]
  $pre_net setSigType CLOCK
  [input_iterm $pre] connect $gated_net
  [output_iterm $pre] connect $pre_net
  place_cell $pre $pre_x $pre_y

  set keyed {}
  set total 0.0
  foreach leaf $leaves {
    lassign [center $leaf] x y
    set port [lindex [get_lib_pins */[[$leaf getMaster] getName]/A] 0]
    set load [get_property $port capacitance]
    lappend keyed [list [expr {atan2($y - $from_y, $from_x - $x)}] $leaf [expr {$load * 1e-12}]]
    set total [expr {$total + $load * 1e-12}]
  }
  set keyed [lsort -real -index 0 $keyed]
  set trunk_count [expr {max(2, round($total / $::gate_tree(trunk_load)))}]
  set count [llength $keyed]

  set trunk_master [tree_master trunk]
  for {set index 0} {$index < $trunk_count} {incr index} {
    set trunk     [odb::dbInst_create $block $trunk_master ${name}_trunk_$index]
    set trunk_net [odb::dbNet_create $block ${name}_trunk_net_$index]
    $trunk_net setSigType CLOCK
    [input_iterm $trunk] connect $pre_net
    [output_iterm $trunk] connect $trunk_net
    place_cell $trunk $trunk_x [expr {$trunk_y + $index * $row_height}]

    set first [expr {$index * $count / $trunk_count}]
    set last  [expr {($index + 1) * $count / $trunk_count - 1}]
    foreach entry [lrange $keyed $first $last] {
      [input_iterm [lindex $entry 1]] connect $trunk_net
    }
  }
  return $trunk_count
}
