# ------------------------------------------------------------------
# global_place.tcl
# Channels, port buffers and test mode net after global placement
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] channel_clear.tcl]

# ------------------------------------------------------------------
# Port buffers at their pins
# ------------------------------------------------------------------

# Global placement pulls each port's buffer toward its logic, so the board's
# weak driver at the pin (buf_2) drives the long wire: scan_in[1] took
# 0.66 ns to reach u_chan0 so. Each buffer moves to the core edge beside its
# pin, and the run to the logic is left to the buffer and to repair. Timing
# driven placement may have put one of its own buffers in place of the port
# buffer (seen on a chain output), so any buffer alone on a port's net moves.
# Port buffering may choose a delay cell (278 of them in R012); each
# becomes buf_4, and hold repair adds delay only where hold needs it.
set block       [ord::get_db_block]
set core        [$block getCoreArea]
set port_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {__(buf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9])_[0-9]+$} [[$inst getMaster] getName]]} {
    continue
  }
  set box    [$bterm getBBox]
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  if {[regexp {__(clkdlybuf4s[0-9]+|dlygate4sd[0-9])_[0-9]+$} [[$inst getMaster] getName]]} {
    $inst swapMaster $port_buffer
  }
  incr moved
}
puts "global_place: $moved port buffers moved beside their pins"

# ------------------------------------------------------------------
# Test mode net
# ------------------------------------------------------------------

# The flow holds test_mode low by case analysis, so repair skips its net,
# which runs from the south edge to the three reset synchronizers (3.2 ns
# of slew at the slow corner unbuffered). For one repair the constant moves
# from the port to the net's loads, which keeps the bypass muxes constant.
set test_loads [get_pins -of_objects [get_nets test_mode] -filter "direction == input"]
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 $test_loads
estimate_parasitics -placement
repair_design_helper
unset_case_analysis $test_loads
set_case_analysis 0 [get_ports test_mode]
puts "global_place: test_mode now drives [llength [get_pins -of_objects [get_nets test_mode] -filter {direction == input}]] pins"
