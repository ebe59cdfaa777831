# ------------------------------------------------------------------
# clock_procs.tcl
# Netlist helpers for the top-level clock scripts
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. scripts gate_tree.tcl]

# Puts a cell of master between a net and some of its loads
proc clock_buffer {name master x y loads} {
  set block [ord::get_db_block]
  set from  [[lindex $loads 0] getNet]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [$block micronsToDbu $x] [$block micronsToDbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [input_iterm $inst] connect $from
  [output_iterm $inst] connect $net
  return $inst
}

# Same name, place and nets, another master
proc clock_replace {inst master} {
  set block [ord::get_db_block]
  set name  [$inst getName]
  set from  [[input_iterm $inst] getNet]
  set to    [[output_iterm $inst] getNet]
  set place [$inst getLocation]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  [input_iterm $inst] connect $from
  [output_iterm $inst] connect $to
  return $inst
}

proc output_net {inst} {
  return [[output_iterm $inst] getNet]
}

# Clock sinks below a net, through clock buffers and inverters; the tree
# builder's dummy loads drive nothing
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [sink_iterms $net] {
    set inst [$iterm getInst]
    if {[regexp {__(clkbuf|clkinv|buf|bufinv|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
      set output [output_net $inst]
      if {$output ne "NULL"} {
        lappend sinks {*}[clock_sinks $output]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc latency {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

proc mean_latency {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [latency $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  set block [ord::get_db_block]
  return [list [$block dbuToMicrons $x] [$block dbuToMicrons $y]]
}

# Cuts a leaf's registers at the median of their longer side. The far half
# goes to a new cell of the same master, on the same input net if the leaf
# has one, and each cell moves to the centre of its registers.
proc cut_leaf {leaf name} {
  set block  [ord::get_db_block]
  set points {}
  foreach iterm [sink_iterms [output_net $leaf]] {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half   [expr {[llength $sorted] / 2}]
  set other  [odb::dbInst_create $block [$leaf getMaster] $name]
  set net    [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [output_iterm $other] connect $net
  set from [[input_iterm $leaf] getNet]
  if {$from ne "NULL"} {
    [input_iterm $other] connect $from
  }
  foreach {inst part} [list $leaf [lrange $sorted 0 [expr {$half - 1}]] $other [lrange $sorted $half end]] {
    set sum_x 0
    set sum_y 0
    foreach point $part {
      lassign $point x y iterm
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      if {$inst eq $other} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    place_cell $inst [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
  }
  return $other
}
