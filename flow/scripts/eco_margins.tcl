# ------------------------------------------------------------------
# eco_margins.tcl
# Flat setup margin of the ECO's paths
# ------------------------------------------------------------------

# sta -no_init -exit eco_margins.tcl, with the variables of flat_load.tcl
# for the ECO revision and BASE_NETLIST, the base top's netlist. A cell of
# the ECO revision's top that the base does not hold, fill, tap, decap and
# diode cells aside, is one of the ECO's cells. A measurement for the run
# records: it reports and judges nothing.

source [file join [file dirname [info script]] flat_load.tcl]

# Base instance names
set base [dict create]
set netlist [open [existing BASE_NETLIST]]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(sky130_\w+|dpm_chan)\s+(\\\S+|\S+)\s*\(} $line -> cell name]} {
    dict set base [string trimleft $name \\] $cell
  }
}
close $netlist
if {[dict size $base] == 0} {
  error "eco_margins: no instance read from $::env(BASE_NETLIST)"
}

# The ECO's cells
set registers [dict create]
foreach register [all_registers -cells] {
  dict set registers [get_full_name $register] 1
}
set eco_logic {}
set eco_registers {}
foreach instance [get_cells *] {
  set name [string map {\\ {}} [get_full_name $instance]]
  set cell [get_property $instance ref_name]
  if {[dict exists $base $name] || [regexp {^sky130_\w+__(decap|fill|tapvpwrvgnd|diode)_\d+$} $cell]} {
    continue
  }
  if {[dict exists $registers [get_full_name $instance]]} {
    lappend eco_registers $instance
  } else {
    lappend eco_logic $instance
  }
}
puts "eco_margins: [llength $eco_logic] logic cells and [llength $eco_registers] registers of the ECO"
if {[llength $eco_logic] + [llength $eco_registers] == 0} {
  error "eco_margins: the ECO netlist holds no cell that the base lacks"
}

proc worst {label args} {
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 {*}$args] 0]
  if {$path eq ""} {
    puts [format "%-34s none" $label]
    return
  }
  puts [format "%-34s %+.3f ns  %s to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# ------------------------------------------------------------------
# Margins
# ------------------------------------------------------------------

puts "\nECO MARGINS ($mode, $corner, setup)"
worst "through the ECO's logic" -through [get_pins -of_objects $eco_logic -filter "direction == output"]
if {[llength $eco_registers]} {
  worst "from the ECO's registers" -from $eco_registers
  worst "to the ECO's registers" -to $eco_registers
}
foreach copy {u_chan0 u_chan1} {
  worst "into $copy's input pins" -through [get_pins $copy/* -filter "direction == input"]
}
worst "whole design"
