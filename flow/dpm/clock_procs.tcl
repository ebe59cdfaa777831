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
