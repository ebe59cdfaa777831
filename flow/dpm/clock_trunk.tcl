# ------------------------------------------------------------------
# clock_trunk.tcl
# Clock trunk, root branches and gates ahead of the tree builder
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] clock_procs.tcl]

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

set clock_name   clk
set trunk_cell   sky130_fd_sc_hd__clkbuf_16
set feed_cell    sky130_fd_sc_hd__clkbuf_16
set leaf_cell    sky130_fd_sc_hd__clkbuf_16
set gate_reach   0.5
set gate_pattern *__sdlclkp_*
set gate_pitch   12.0
set pin_offset   10.0

# One stage from the pin to the root: at the slow corner a second stage on
# the 1 mm rise cost 0.2 ns more than the slower edge of a single one
set trunk_span 2500.0

# ------------------------------------------------------------------
# Clock objects
# ------------------------------------------------------------------

set block     [ord::get_db_block]
set port      [lindex [get_property [get_clocks $clock_name] sources] 0]
set port_term [$block findBTerm [get_full_name $port]]
set port_net  [$port_term getNet]
set pin_box   [$port_term getBBox]
set pin_x     [$block dbuToMicrons [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y     [$block dbuToMicrons [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

# Loads of the port: partitions (block masters), clock gates, and the few
# ungated synchronizer and configuration flops
set partition_pins {}
set gate_pins      {}
set flop_pins      {}
foreach iterm [$port_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend partition_pins $iterm
  } elseif {[string match $gate_pattern [$master getName]]} {
    lappend gate_pins $iterm
  } elseif {[$iterm isInputSignal]} {
    lappend flop_pins $iterm
  }
}

# The root lies midway between the partitions' clock pins, at the centre
# of the central band
set root_x 0.0
set root_y 0.0
foreach iterm $partition_pins {
  lassign [pin_location $iterm] x y
  set root_x [expr {$root_x + $x / [llength $partition_pins]}]
  set root_y [expr {$root_y + $y / [llength $partition_pins]}]
}

# ------------------------------------------------------------------
# Pin stage and trunk
# ------------------------------------------------------------------

# The trunk runs up from the pin through the channel to the band, then
# along the band to the root
set core       [$block getCoreArea]
set start_y    [expr {max($pin_y, [$block dbuToMicrons [$core yMin]])}]
set rise       [expr {abs($root_y - $start_y)}]
set run        [expr {abs($root_x - $pin_x)}]
set length     [expr {$rise + $run}]
set stages     [expr {int(ceil($length / $trunk_span))}]
set trunk_nets {}

set driver [clock_buffer clock_pin $trunk_cell $pin_x $start_y [sink_iterms $port_net]]
lappend trunk_nets [output_net $driver]

for {set stage 1} {$stage < $stages} {incr stage} {
  set distance [expr {$length * $stage / $stages}]
  if {$distance <= $rise} {
    set x $pin_x
    set y [expr {$start_y + $distance * ($root_y > $start_y ? 1 : -1)}]
  } else {
    set x [expr {$pin_x + ($distance - $rise) * ($root_x > $pin_x ? 1 : -1)}]
    set y $root_y
  }
  set driver [clock_buffer clock_trunk_$stage $trunk_cell $x $y [sink_iterms [output_net $driver]]]
  lappend trunk_nets [output_net $driver]
}

# ------------------------------------------------------------------
# Root and partition branches
# ------------------------------------------------------------------

# One root stage per partition at the band centre, each driving its own
# branch to a stage beside the partition's clock pin. Both become
# inverters after the tree is built (clock_balance.tcl), since the flow's
# inverter repair ahead of the tree builder would move them to their loads.
set index 0
foreach iterm $partition_pins {
  lassign [pin_location $iterm] x y
  set x [expr {$x + ($root_x > $x ? $pin_offset : -$pin_offset)}]
  set branch [clock_buffer clock_partition_$index $trunk_cell $x $y [list $iterm]]
  set root   [clock_buffer clock_root_$index $trunk_cell $root_x $root_y [list [input_iterm $branch]]]
  lappend trunk_nets [output_net $root] [output_net $branch]
  incr index
}

# ------------------------------------------------------------------
# Gates between root and registers
# ------------------------------------------------------------------

# Each gate moves from its registers' centre halfway toward the root, so
# that the branch behind it carries no clock for half the way while it is
# off, and its enable logic reaches it in a cycle. Gates are fed by one
# buffer at the root for each quadrant. The tree builder would move gates
# back to their registers, so they stay fixed until it is done. The
# ungated synchronizer and configuration flops get a leaf buffer at the
# root.
set quadrants [dict create]
foreach iterm $gate_pins {
  set inst  [$iterm getInst]
  set sinks [sink_iterms [output_net $inst]]
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign [pin_location $sink] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$root_x + $gate_reach * ($sum_x / [llength $sinks] - $root_x)}]
  set y [expr {$root_y + $gate_reach * ($sum_y / [llength $sinks] - $root_y)}]
  $inst setLocation [$block micronsToDbu $x] [$block micronsToDbu $y]
  $inst setPlacementStatus FIRM
  dict lappend quadrants [expr {$x < $root_x ? "w" : "e"}][expr {$y < $root_y ? "s" : "n"}] $iterm
}

dict for {quadrant iterms} $quadrants {
  set x [expr {$root_x + ([string index $quadrant 0] eq "e" ? $gate_pitch : -$gate_pitch)}]
  set y [expr {$root_y + ([string index $quadrant 1] eq "n" ? $gate_pitch : -$gate_pitch)}]
  set feed [clock_buffer clock_gate_feed_$quadrant $feed_cell $x $y $iterms]
  lappend trunk_nets [output_net $feed]
}

set flop_buffer [clock_buffer clock_flops $leaf_cell $root_x [expr {$root_y - 2 * $gate_pitch}] $flop_pins]
$flop_buffer setPlacementStatus FIRM

# Their enables now run to the new places
estimate_parasitics -placement
repair_design

# ------------------------------------------------------------------
# Routing rule of the trunk
# ------------------------------------------------------------------

# Double width and spacing on every routing layer
create_ndr -name clock_trunk -width {met1:met5 *2} -spacing {met1:met5 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# ------------------------------------------------------------------
# Nets for the tree builder
# ------------------------------------------------------------------

# Only the nets below the gates and the flop buffer get a tree, and the
# other clocks' nets; without the list the builder buffers the trunk again
set leaf_nets {}
foreach iterm $gate_pins {
  lappend leaf_nets [[output_net [$iterm getInst]] getName]
}
lappend leaf_nets [[output_net $flop_buffer] getName]

foreach clock [all_clocks] {
  if {[get_name $clock] eq $clock_name} {
    continue
  }
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    lappend leaf_nets [$net getName]
    foreach iterm [$net getITerms] {
      if {[string match $gate_pattern [[[$iterm getInst] getMaster] getName]]} {
        lappend leaf_nets [[output_net [$iterm getInst]] getName]
      }
    }
  }
}

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
                       -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
                       -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
                       -clk_nets [join $leaf_nets]]
puts "clock_trunk: [llength $partition_pins] partitions, [llength $gate_pins] gates, [llength $flop_pins] ungated flops, $stages trunk stages"
