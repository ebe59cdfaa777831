# ------------------------------------------------------------------
# handoff_check.tcl
# Hand-off views of one revision linked flat in sta
# ------------------------------------------------------------------

# sta -no_init -exit handoff_check.tcl, with FOLDER, CORNER and VIEW in the
# environment. VIEW is a mode (func, shift), or pg for the netlists with
# supply pins, which are only linked and counted.

set folder $::env(FOLDER)
set corner $::env(CORNER)
set view   $::env(VIEW)
set faults 0

proc fault {text} {
  global faults
  incr faults
  puts "FAIL  $text"
}

# Runs a command and returns its report; a warning or an error is a fault
proc quiet {label args} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fault "$label: $message"
  }
  foreach line [split $text \n] {
    if {[regexp {^(Warning|Error)} $line]} {
      fault "$label: $line"
    }
  }
  return $text
}

# ------------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------------

set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# No partition Liberty is read before linking, so that both copies link to
# the partition's netlist
if {$view eq "pg"} {
  set suffix .pg.v
} else {
  set suffix .v
}
quiet "read $folder/dpm_chan/dpm_chan$suffix" read_verilog $folder/dpm_chan/dpm_chan$suffix
quiet "read $folder/dpm$suffix" read_verilog $folder/dpm$suffix
quiet "link dpm" link_design dpm

foreach copy {u_chan0 u_chan1} {
  set instance [get_cells -quiet $copy]
  if {$instance eq "" || ![get_property $instance is_hierarchical]} {
    fault "$copy is not linked to the partition netlist"
  }
}
set leaves [get_cells -hierarchical -filter "is_hierarchical == 0" *]
set timed {}
foreach instance $leaves {
  set cell [get_property $instance ref_name]
  if {![dict exists $timed $cell]} {
    dict set timed $cell [expr {[get_lib_cells -quiet */$cell] ne ""}]
    if {![dict get $timed $cell]} {
      fault "[get_full_name $instance] ($cell) has no Liberty"
    }
  }
}
puts "INFO  $view netlists: [llength $leaves] cells, [llength [get_ports *]] ports"

if {$view eq "pg"} {
  foreach supply {VDD VSS} {
    if {[get_ports -quiet $supply] eq ""} {
      fault "$supply is no port of dpm$suffix"
    }
  }
  if {$faults} {
    puts "HANDOFF VIEWS FAIL: $view, $faults faults"
    exit 1
  }
  puts "HANDOFF VIEWS PASS: $view"
  exit 0
}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

quiet "read dpm_$corner.spef" read_spef $folder/dpm_$corner.spef
foreach copy {u_chan0 u_chan1} {
  quiet "read dpm_chan_$corner.spef on $copy" read_spef -path $copy $folder/dpm_chan/dpm_chan_$corner.spef
}

# A driver without parasitics is accepted only where its net has no load
# (unused SRAM outputs, unused input bits)
set unannotated 0
set partial 0
foreach line [split [quiet annotation report_parasitic_annotation -report_unannotated] \n] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found (\d+) unannotated drivers\.$} $name]} {
    continue
  }
  if {[regexp {^Found (\d+) partially unannotated drivers\.$} $name -> partial]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fault "unparsed line in the annotation report: $line"
    continue
  }
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] && [incr unannotated] <= 10} {
    puts "INFO  $name drives [llength $loads] loads without parasitics"
  }
}
if {$unannotated || $partial} {
  fault "$unannotated loaded drivers without parasitics, $partial partly annotated"
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# A name that matches nothing is only a warning in sta
quiet "read dpm_$view.sdc" read_sdc $folder/dpm_$view.sdc

# The SRAMs' second clock pins are tied low, so -no_clock would list them.
# A register without a clock leaves its data pin unconstrained, which
# -unconstrained_endpoints reports.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks
set report [sta::redirect_string_end]
set lines [lsearch -all -inline -not -regexp [split $report \n] {^\s*$}]
if {[llength $lines]} {
  foreach line [lrange $lines 0 19] {
    puts "INFO  $line"
  }
  fault "check_setup reports [llength $lines] lines"
}

foreach check {max min} {
  set worst [lindex [find_timing_paths -path_delay $check -sort_by_slack -group_path_count 1] 0]
  if {$worst eq ""} {
    fault "no $check path is constrained"
    continue
  }
  puts [format "INFO  %s %s worst slack %.3f ns at %s" $view $check [get_property $worst slack] \
    [get_full_name [get_property $worst endpoint]]]
}

# ------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------

# Each model's pins are its netlist's ports, bit by bit
proc bits {names} {
  set found {}
  foreach name $names {
    if {[lsearch -glob $names "$name\\\[*"] < 0} {
      lappend found $name
    }
  }
  return [lsort $found]
}

foreach {design ports} [list dpm [get_ports *] dpm_chan [get_pins u_chan0/*]] {
  set path $folder/[expr {$design eq "dpm" ? "" : "dpm_chan/"}]${design}_$corner.lib
  quiet "read [file tail $path]" read_liberty $path
  set model [get_lib_cells -quiet ${design}_$corner/$design]
  if {$model eq ""} {
    fault "[file tail $path] holds no cell $design in library ${design}_$corner"
    continue
  }
  set expected {}
  foreach port $ports {
    lappend expected [get_name $port]
  }
  set modelled {}
  foreach pin [get_lib_pins -of_objects $model] {
    if {[get_name $pin] ni {VDD VSS}} {
      lappend modelled [get_name $pin]
    }
  }
  if {[bits $modelled] ne [bits $expected]} {
    fault "[file tail $path]: pins differ from the netlist's ports"
  } else {
    puts "INFO  [file tail $path]: [llength [bits $modelled]] pins as in the netlist"
  }
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$faults} {
  puts "HANDOFF VIEWS FAIL: $view at $corner, $faults faults"
  exit 1
}
puts "HANDOFF VIEWS PASS: $view at $corner"
exit 0
