# ------------------------------------------------------------------
# signoff_views.tcl
# Measured boundary timing of the routed partition, one corner
# ------------------------------------------------------------------

# sta -no_init -exit signoff_views.tcl, with DESIGN, NETLIST, SPEF, SDC,
# LIB (the corner's standard-cell Liberty), CORNER and OUT in the
# environment. It writes OUT/DESIGN_CORNER_model.lib (write_timing_model)
# and OUT/DESIGN_CORNER.tsv, which view_liberty.py merges into the view.

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "signoff_views: $name is not set"
  }
  return $::env($name)
}

proc existing {name} {
  set path [required $name]
  if {![file readable $path]} {
    error "signoff_views: $name $path is missing"
  }
  return $path
}

set design [required DESIGN]
set corner [required CORNER]
set out    [required OUT]
file mkdir $out
set started [clock seconds]

# ------------------------------------------------------------------
# Partition and constraints
# ------------------------------------------------------------------

read_liberty [existing LIB]
read_verilog [existing NETLIST]
link_design $design
read_spef [existing SPEF]

# No driving cell, flow mode, so that scan and functional paths both count
set ::env(DPM_VIEW) 1
if {[info exists ::env(DPM_MODE)]} {
  unset ::env(DPM_MODE)
}
set ::clock_tree_built 1
read_sdc [existing SDC]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The load that the constraints put on every output is cleared and the
# parasitics read again: a port load changed after the first timing update
# keeps its old reduced network, and write_timing_model would otherwise
# add the constraints' load to every clock-to-output arc.
set outputs [all_outputs]
set_load 0 $outputs
read_spef $::env(SPEF)

set clock_port [get_ports clk]
set inputs {}
set input_names {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} {
    lappend inputs $port
    dict set input_names [get_full_name $port] 1
  }
}

# ------------------------------------------------------------------
# Base model
# ------------------------------------------------------------------

write_timing_model $out/${design}_${corner}_model.lib

# ------------------------------------------------------------------
# Measurement grid
# ------------------------------------------------------------------

set data_slews  {0.01 0.05 0.1 0.2 0.3 0.45 0.6 0.8 1.0 1.5}
set clock_slews {0.01 0.05 0.1 0.2 0.4 0.6}
if {[info exists ::env(DATA_SLEWS)]} {
  set data_slews $::env(DATA_SLEWS)
}
if {[info exists ::env(CLOCK_SLEWS)]} {
  set clock_slews $::env(CLOCK_SLEWS)
}

set table [open $out/${design}_${corner}.tsv.part w]
puts $table [join {kind pin related analysis edge data_slew clock_slew derate value detail} \t]
puts $table [join [list grid data_slew - - - [join $data_slews ,] - - - -] \t]
puts $table [join [list grid clock_slew - - - - [join $clock_slews ,] - - -] \t]

proc row {args} {
  puts $::table [join $args \t]
}

# ------------------------------------------------------------------
# Setup and hold of every input
# ------------------------------------------------------------------

# Each input launches at the clock edge with no uncertainty; setup is the
# period less the worst setup slack, hold the negated worst hold slack,
# over every internal endpoint (registers, clock gate enables, recovery
# and removal). One path group per input and edge yields every input's
# worst paths from a single search.
set_clock_uncertainty 0 [all_clocks]
set period [get_property [get_clocks clk] period]
set_input_delay 0 -clock clk $inputs
set_false_path -to $outputs
foreach port $inputs {
  foreach edge {rise fall} {
    group_path -name "[get_full_name $port]:$edge" -${edge}_from $port
  }
}

foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_port
  foreach data_slew $data_slews {
    set_input_transition $data_slew $inputs
    set found 0
    foreach path [find_timing_paths -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
      set start [[$path path] start_path]
      set pin [get_full_name [$start pin]]
      if {![dict exists $input_names $pin]} {
        continue
      }
      set edge [expr {[$start edge] eq "^" ? "rise" : "fall"}]
      if {[[$path target_clk_edge] transition] ne "^"} {
        error "signoff_views: $pin is captured on a falling clock edge, which the view cannot state"
      }
      set slack [get_property $path slack]
      if {[$path min_max] eq "max"} {
        set check setup
        set value [expr {$period - $slack}]
      } else {
        set check hold
        set value [expr {-$slack}]
      }
      row check $pin clk $check $edge $data_slew $clock_slew derated [format %.5f $value] \
        [get_full_name [get_property $path endpoint]]
      incr found
    }
    if {$found == 0} {
      error "signoff_views: no input reaches an internal endpoint"
    }
  }
}
unset_path_exceptions -to $outputs
set_input_transition 0 $clock_port
set_input_transition 0 $inputs

# ------------------------------------------------------------------
# Input to output delays
# ------------------------------------------------------------------

# Arrival from an input at time 0, so the arrival is the delay
proc combinational {derate} {
  global inputs outputs data_slews pairs
  foreach data_slew [concat 0 $data_slews] {
    set_input_transition $data_slew $inputs
    foreach port $inputs {
      set name [get_full_name $port]
      if {![dict exists $pairs $name]} {
        continue
      }
      set ends [get_ports [dict get $pairs $name]]
      foreach edge {rise fall} {
        foreach path [find_timing_paths -${edge}_from $port -to $ends -path_delay min_max \
                        -group_path_count 1000 -endpoint_path_count 2 -unique_edges_to_endpoint] {
          row combinational [get_full_name [get_property $path endpoint]] $name [$path min_max] \
            [expr {[$path end_transition] eq "^" ? "rise" : "fall"}] $data_slew - $derate \
            [format %.5f [get_property [lindex [get_property $path points] end] arrival]] $edge
        }
      }
    }
  }
  set_input_transition 0 $inputs
}

set pairs {}
foreach port $inputs {
  foreach path [find_timing_paths -from $port -to $outputs -group_path_count 1000 -endpoint_path_count 1] {
    dict lappend pairs [get_full_name $port] [get_full_name [get_property $path endpoint]]
  }
}
combinational derated

# ------------------------------------------------------------------
# Clock to output delays
# ------------------------------------------------------------------

# Inputs are cut off so that only register paths reach the outputs. The
# arrival at an output counts from the clock edge at the clk port.
proc clocked {derate} {
  global outputs clock_port clock_slews
  foreach clock_slew [concat 0 $clock_slews] {
    set_input_transition $clock_slew $clock_port
    foreach port $outputs {
      set pin [sta::get_port_pin $port]
      foreach side {max min} {
        foreach edge {rise fall} {
          set arrival [get_property $pin arrival_${side}_$edge]
          if {abs($arrival) > 1e9} {
            continue
          }
          row clocked [get_full_name $port] clk $side $edge - $clock_slew $derate [format %.5f $arrival] -
        }
      }
    }
  }
  set_input_transition 0 $clock_port
}

set_disable_timing $inputs
clocked derated

# ------------------------------------------------------------------
# Same delays without derates
# ------------------------------------------------------------------

set_timing_derate -early 1.0
set_timing_derate -late  1.0
clocked nominal
unset_disable_timing $inputs
combinational nominal

close $table
file rename -force $out/${design}_${corner}.tsv.part $out/${design}_${corner}.tsv
puts "signoff_views: $design $corner measured in [expr {[clock seconds] - $started}] s"
