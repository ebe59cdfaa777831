# ------------------------------------------------------------------
# flat_load.tcl
# Both levels linked flat for one corner and mode
# ------------------------------------------------------------------

set root [file normalize [file join [file dirname [info script]] .. ..]]

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat: $name is not set"
  }
  return $::env($name)
}

proc existing {name} {
  set path [required $name]
  if {![file readable $path]} {
    error "flat: $name $path is missing"
  }
  return $path
}

# ------------------------------------------------------------------
# Corner and mode
# ------------------------------------------------------------------

set corner [required CORNER]
set mode   [required DPM_MODE]
array set corner_library {
  slow  sky130_fd_sc_hd__ss_100C_1v60
  fast  sky130_fd_sc_hd__ff_n40C_1v95
}
if {![info exists corner_library($corner)]} {
  error "flat: CORNER must be slow or fast, not $corner"
}
if {$mode ni {func shift}} {
  error "flat: DPM_MODE must be func or shift, not $mode"
}

# ------------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------------

set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/$corner_library($corner).lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# No partition Liberty is read, so that module dpm_chan from the
# partition's netlist links both copies through their own cells and tree
read_verilog [existing CHAN_NETLIST]
read_verilog [existing TOP_NETLIST]
link_design dpm

foreach copy {u_chan0 u_chan1} {
  set instance [get_cells -quiet $copy]
  if {$instance eq "" || ![get_property $instance is_hierarchical]} {
    error "flat: $copy is not linked to the partition netlist"
  }
}

# Fill, tap and decap cells have no timing and may be left as black boxes;
# any other cell without Liberty stops the run
set timed {}
foreach instance [get_cells -hierarchical *] {
  set cell [get_property $instance ref_name]
  if {![dict exists $timed $cell]} {
    dict set timed $cell [expr {[get_property $instance is_hierarchical] || [get_lib_cells -quiet */$cell] ne ""}]
  }
  if {![dict get $timed $cell] && ![regexp {^sky130_\w+__(decap|fill|tapvpwrvgnd)_\d+$} $cell]} {
    error "flat: [get_full_name $instance] ($cell) has no Liberty"
  }
}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# SPEF none leaves that level's wires ideal, for trial netlists only
if {[required TOP_SPEF] eq "none"} {
  puts "flat: no top parasitics, wires ideal"
} else {
  read_spef [existing TOP_SPEF]
}
if {[required CHAN_SPEF] eq "none"} {
  puts "flat: no partition parasitics, wires ideal"
} else {
  read_spef -path u_chan0 [existing CHAN_SPEF]
  read_spef -path u_chan1 [existing CHAN_SPEF]
}

# A driver without parasitics is accepted only where its net has no load
# (unused SRAM outputs, unused input bits)
if {$::env(TOP_SPEF) ne "none" && $::env(CHAN_SPEF) ne "none"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [string trim [sta::redirect_string_end]] \n]
  set missing 0
  set partial 0
  foreach line $annotation {
    set name [string trim $line]
    if {[regexp {^Found (\d+) partially unannotated drivers\.$} $name -> partial]} {
      continue
    }
    if {[regexp {^Found (\d+) unannotated drivers\.$} $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      error "flat: unparsed line in the annotation report: $line"
    }
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction==input"] \
                      [get_ports -quiet -of_objects $net -filter "direction==output"]]
    if {[llength $loads] && [incr missing] <= 10} {
      puts "flat: $name drives [llength $loads] loads without parasitics"
    }
  }
  if {$missing || $partial} {
    error "flat: $missing loaded drivers without parasitics, $partial partly annotated"
  }
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# With the tree flag set, the SDC propagates the clocks and counts the
# port budgets from the mean register arrival of the flat tree
set sdc $root/constraints/dpm.sdc
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  set sdc [existing SDC]
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set corner_name $corner_library($corner)
puts "flat: $mode mode at $corner_name, [llength [get_cells -hierarchical *]] instances"
