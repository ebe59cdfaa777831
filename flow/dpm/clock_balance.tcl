# ------------------------------------------------------------------
# clock_balance.tcl
# Gate trees, trunk inverters and balance after the tree builder
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] clock_procs.tcl]

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

set inverter_cell sky130_fd_sc_hd__clkinv_16
set feed_cell     sky130_fd_sc_hd__clkbuf_16
set delay_cell    sky130_fd_sc_hd__clkbuf_2
set gate_pattern  *__sdlclkp_*
set tolerance     0.06
set trunk_gap     4000
set leaf_span     250.0

# Leaves lie up to 0.8 mm from their gate, so a trunk buffer takes fewer
# leaves than inside the partition
set ::gate_tree(trunk_load) 0.08e-12

set block      [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# ------------------------------------------------------------------
# Trunk objects by name
# ------------------------------------------------------------------

set pin_buffer  [$block findInst clock_pin]
set roots       {}
set branches    {}
foreach inst [$block getInsts] {
  if {[string match clock_root_* [$inst getName]]} {
    lappend roots $inst
  } elseif {[string match clock_partition_* [$inst getName]]} {
    lappend branches $inst
  }
}

set trunk_nets [list [output_net $pin_buffer]]
foreach inst [concat $roots $branches] {
  lappend trunk_nets [output_net $inst]
}

set partition_pins {}
foreach branch $branches {
  lappend partition_pins {*}[sink_iterms [output_net $branch]]
}

# The gates hang on one feed buffer for each quadrant, the flop buffer on
# the pin buffer's net; all were held in place for the tree builder
set feeds   {}
set entries {}
set heads   {}
foreach inst [$block getInsts] {
  if {[string match clock_gate_feed_* [$inst getName]]} {
    lappend feeds $inst
    lappend trunk_nets [output_net $inst]
    foreach iterm [sink_iterms [output_net $inst]] {
      lappend entries $iterm
    }
  }
}
set flop_buffer [$block findInst clock_flops]
lappend entries [input_iterm $flop_buffer]
set stage_inputs [list [input_iterm $flop_buffer]]
foreach feed $feeds {
  lappend stage_inputs [input_iterm $feed]
}
foreach iterm $entries {
  set inst [$iterm getInst]
  $inst setPlacementStatus PLACED
  lappend heads $inst
}
lassign [pin_location [input_iterm $flop_buffer]] root_x root_y

# ------------------------------------------------------------------
# Trees below the gates
# ------------------------------------------------------------------

# A leaf whose registers lie far apart is cut at the median of its longer
# side (cut_leaf) until each part spans at most leaf_span (half perimeter).
# The builder leaves such leaves where it hung registers on an upper level:
# one on the APB gate spanned 1.2 mm.
set ::split_count 0
proc split_leaf {leaf limit} {
  set xs {}
  set ys {}
  foreach iterm [sink_iterms [output_net $leaf]] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2 || [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $limit} {
    return [list $leaf]
  }
  set other [cut_leaf $leaf "[$leaf getName]_split_[incr ::split_count]"]
  return [concat [split_leaf $leaf $limit] [split_leaf $other $limit]]
}

proc gate_leaves {gate limit} {
  set leaves {}
  foreach leaf [gate_tree_leaves $gate] {
    lappend leaves {*}[split_leaf $leaf $limit]
  }
  return $leaves
}

# Each gate keeps the builder's leaf clusters and gets an inverter and a
# column of trunk buffers beside it
set span_limit [$block micronsToDbu $leaf_span]
foreach head $heads {
  set leaves [gate_leaves $head $span_limit]
  lassign [center $head] head_x head_y
  lassign [$head getLocation] left bottom
  set pre_x   [expr {$left - [[tree_master pre] getWidth]}]
  set trunk_x [expr {$pre_x - $trunk_gap - [[tree_master trunk] getWidth]}]
  gate_tree_trunks $head $leaves $pre_x $bottom $trunk_x $bottom $row_height $head_x $head_y
}

# The other clocks' gates get the same tree. They have no balance target:
# left to the builder, the APB gate's registers saw 279 ps of slew.
foreach clock [all_clocks] {
  if {[get_name $clock] eq "clk"} {
    continue
  }
  foreach source [get_property $clock sources] {
    foreach iterm [clock_sinks [[$block findBTerm [get_full_name $source]] getNet]] {
      set gate [$iterm getInst]
      if {![string match $gate_pattern [[$gate getMaster] getName]]} {
        continue
      }
      set leaves  [gate_leaves $gate $span_limit]
      lassign [center $gate] gate_x gate_y
      lassign [$gate getLocation] left bottom
      set pre_x   [expr {$left - [[tree_master pre] getWidth]}]
      set trunk_x [expr {$pre_x - $trunk_gap - [[tree_master trunk] getWidth]}]
      set trunks  [gate_tree_trunks $gate $leaves $pre_x $bottom $trunk_x $bottom $row_height $gate_x $gate_y]
      puts "clock_balance: [$gate getName] on [get_name $clock], [llength $leaves] leaves, $trunks trunk buffers"
    }
  }
}
puts "clock_balance: $::split_count leaves split"

# ------------------------------------------------------------------
# Inverters on the partition branches
# ------------------------------------------------------------------

# An inverter pair in place of two buffers takes about 0.5 ns off the
# partitions' insertion delay at the slow corner
foreach inst [concat $roots $branches] {
  clock_replace $inst $inverter_cell
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------
# Leaf slew
# ------------------------------------------------------------------

# Sign-off limits the registers' clock slew to 150 ps at the typical
# corner, which is 0.22 to 0.26 ns at the slow one on this tree. R012's
# routed top had one APB leaf at 163.9 ps: its registers carried 182 fF
# of routed wire. On placement parasitics a leaf whose registers see more
# than leaf_slew at the slow corner takes the largest leaf inverter, or,
# if it has it, is cut in two.
set leaf_slew   0.19
set leaf_master [tree_master large_leaf]
set leaf_fixes  0
for {set round 0} {$round < 4} {incr round} {
  set drivers [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $leaf_slew} {
      continue
    }
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver ne ""} {
      dict set drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]] 1
    }
  }
  if {[dict size $drivers] == 0} {
    break
  }
  foreach leaf [dict keys $drivers] {
    set master [[$leaf getMaster] getName]
    if {[regexp {__clkinv_[0-9]+$} $master] && $master ne [$leaf_master getName]} {
      $leaf swapMaster $leaf_master
    } elseif {[regexp {__(clkinv|clkbuf|buf|inv)_[0-9]+$} $master] &&
              [llength [sink_iterms [output_net $leaf]]] >= 2} {
      cut_leaf $leaf "[$leaf getName]_slew_$leaf_fixes"
    } else {
      continue
    }
    incr leaf_fixes
  }
  estimate_parasitics -placement
}
puts "clock_balance: $leaf_fixes leaves upsized or cut for slew"

# ------------------------------------------------------------------
# SRAM clocks against their bank registers
# ------------------------------------------------------------------

# Clock buffers go in front of an SRAM that is early until it meets the
# mean of the registers on the same gate
set banks {}
foreach head $heads {
  set registers {}
  set macros {}
  foreach sink [clock_sinks [output_net $head]] {
    if {[[[$sink getInst] getMaster] isBlock]} {
      lappend macros $sink
    } else {
      lappend registers $sink
    }
  }
  foreach macro $macros {
    lappend banks [list $macro $registers]
  }
}

set added 0
while 1 {
  set early {}
  foreach bank $banks {
    lassign $bank macro registers
    set deficit [expr {[mean_latency $registers] - [latency $macro]}]
    if {$deficit > $tolerance} {
      lappend early $macro
    }
  }
  if {[llength $early] == 0} {
    break
  }
  foreach macro $early {
    lassign [pin_location $macro] x y
    clock_buffer clock_macro_delay_$added $delay_cell $x $y [list $macro]
    incr added
  }
  estimate_parasitics -placement
}
puts "clock_balance: $added delay cells ahead of SRAM clock pins"

# ------------------------------------------------------------------
# Gates against the partitions
# ------------------------------------------------------------------

# The top's registers are brought to the mean clock arrival of the
# partitions' registers: the clock pin's arrival plus the mean of the
# view's minimum and maximum clock tree path
set internal {}
foreach library $::env(LIB_FILES) {
  set file [open $library]
  set text [read $file]
  close $file
  foreach type {min max} {
    set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $type]
    if {[regexp $pattern $text -> value]} {
      lappend internal $value
    }
  }
}
if {[llength $internal] != 2} {
  error "clock_balance: no single partition view with a clock tree path in LIB_FILES"
}
set target [expr {[mean_latency $partition_pins] + ([lindex $internal 0] + [lindex $internal 1]) / 2}]
puts "clock_balance: partition register mean [format %.3f $target] ns"

# Each round either delays every gate at once with a stage ahead of the
# feeds, or each gate that is still early on its own
set round 0
while 1 {
  set early {}
  set least 1e9
  foreach entry $entries {
    set sinks {}
    foreach sink [clock_sinks [output_net [$entry getInst]]] {
      if {![[[$sink getInst] getMaster] isBlock]} {
        lappend sinks $sink
      }
    }
    set deficit [expr {$target - [mean_latency $sinks]}]
    set least [expr {min($least, $deficit)}]
    if {$deficit > $tolerance} {
      lappend early $entry
    }
  }
  puts "clock_balance: round $round, [llength $early] groups early, least deficit [format %.3f $least] ns"
  if {[llength $early] == 0} {
    break
  }
  if {$least > 2 * $tolerance} {
    set stage [clock_buffer clock_feed_delay_$round $feed_cell $root_x $root_y $stage_inputs]
    lappend trunk_nets [output_net $stage]
  } else {
    foreach entry $early {
      lassign [pin_location $entry] x y
      clock_buffer clock_gate_delay_${round}_$added $delay_cell $x $y [list $entry]
      incr added
    }
  }
  estimate_parasitics -placement
  incr round
}

detailed_placement

# The trunk is held while the common repair runs (POST_CTS_TCL names a single
# script, so it runs from here). It is released afterwards, since antenna
# repair after global routing must reach its nets.
set held {}
foreach net $trunk_nets {
  lappend held [get_nets [$net getName]]
}
set_dont_touch $held
source [file join [file dirname [file normalize [info script]]] .. scripts post_cts.tcl]
unset_dont_touch $held
