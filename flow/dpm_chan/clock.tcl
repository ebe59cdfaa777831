# ------------------------------------------------------------------
# clock.tcl
# Clock gates at the clock pin, shallow tree below
# ------------------------------------------------------------------

# The tree builder moves each clock gate to the centre of its registers
# and feeds it through two buffer levels, so the gates are placed here,
# after the builder, and everything above its leaf clusters is rebuilt.

source [file join [file dirname [file normalize [info script]]] .. scripts gate_tree.tcl]

set block      [ord::get_db_block]
set db         [ord::get_db]
set core       [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set trunk_gap 12000

# ------------------------------------------------------------------
# Gates on the clock pin
# ------------------------------------------------------------------

set clock_net [$block findNet clk]
set pin_box   [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x     [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y     [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

set gates {}
set root_cells {}
set pending [list $clock_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [sink_iterms $net] {
    set inst [$iterm getInst]
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } elseif {[is_dummy $inst]} {
      lappend root_cells $inst
    } elseif {[is_tree_cell $inst]} {
      lappend root_cells $inst
      set out [[output_iterm $inst] getNet]
      if {$out ne "NULL"} {
        lappend pending $out
      }
    }
  }
}

foreach gate $gates {
  set iterm [$gate findITerm CLK]
  $iterm disconnect
  $iterm connect $clock_net
}
remove_cells $root_cells

# The port drives one buffer beside the pin, and the buffer the gates
set port_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set port_buffer [odb::dbInst_create $block $port_master clk_port_buffer]
set root_net    [odb::dbNet_create $block clk_port_net]
$root_net setSigType CLOCK
[input_iterm $port_buffer] connect $clock_net
[output_iterm $port_buffer] connect $root_net
set pin_row [expr {($pin_y - [$core yMin]) / $row_height}]
place_cell $port_buffer [expr {[$core xMax] - [$port_master getWidth]}] \
  [expr {[$core yMin] + ($pin_row - [llength $gates] / 2 - 1) * $row_height}]

foreach gate $gates {
  set iterm [$gate findITerm CLK]
  $iterm disconnect
  $iterm connect $root_net
}

# ------------------------------------------------------------------
# Tree below each gate
# ------------------------------------------------------------------

set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]

# Gates and inverters in adjacent rows at the pin, trunks in a column
# beside them
set pin_row  [expr {($pin_y - [$core yMin]) / $row_height}]
set gate_row [expr {$pin_row - [llength $gates] / 2}]
set row      [expr {$pin_row - 7}]

foreach gate $gates {
  set leaves [gate_tree_leaves $gate]

  # Gate and its inverter at the pin
  set gate_x [expr {[$core xMax] - [[$gate getMaster] getWidth]}]
  set gate_y [expr {[$core yMin] + $gate_row * $row_height}]
  incr gate_row
  place_cell $gate $gate_x $gate_y

  set pre_x   [expr {$gate_x - [[tree_master pre] getWidth]}]
  set trunk_x [expr {$gate_x - $trunk_gap - [[tree_master trunk] getWidth]}]
  set trunk_y [expr {[$core yMin] + $row * $row_height}]
  incr row [gate_tree_trunks $gate $leaves $pre_x $gate_y $trunk_x $trunk_y $row_height $pin_x $pin_y]
}

detailed_placement

# ------------------------------------------------------------------
# Repair against the port budgets
# ------------------------------------------------------------------

# POST_CTS_TCL names a single script, so the common repair runs from here
source [file join [file dirname [file normalize [info script]]] .. scripts post_cts.tcl]
