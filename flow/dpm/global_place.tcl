# ------------------------------------------------------------------
# global_place.tcl
# Channels, port buffers, test mode net and port nets after global placement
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

# ------------------------------------------------------------------
# Port nets held short
# ------------------------------------------------------------------

# A chip sees the top through its LEF, whose pins state the gate and
# diffusion areas of the cells on each pin's net and the top's own metal
# there (pin_antenna.py, from pin_stubs.py). pin_stubs.py fails on a stub
# beyond PIN_STUB_LIMITS: the first cell on each port's net must lie
# beside its pin. The repair above put its own buffer at the head of the
# test_mode net (69 um from the pin in R029), which therefore moves beside
# the pin too. Each port's net is then dont_touch, so that no later repair
# puts a hold or repair buffer between a pin and its first cell. Clock
# ports are left to the tree.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set test_bterm [$block findBTerm test_mode]
set test_iterms [[$test_bterm getNet] getITerms]
set test_first none
if {[llength $test_iterms] == 1} {
  set inst   [[lindex $test_iterms 0] getInst]
  set box    [$test_bterm getBBox]
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set test_first [$inst getName]
} else {
  # pin_stubs.py fails on such a net at the end of the flow
  puts "global_place: the test_mode net reaches [llength $test_iterms] cell pins after its repair, 1 expected"
}
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports
      || [llength [$net getITerms]] == 0} {
    continue
  }
  $net setDoNotTouch 1
  incr held
}
puts "global_place: test_mode's first cell $test_first beside its pin; $held port nets dont_touch"
