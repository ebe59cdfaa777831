# ------------------------------------------------------------------
# pin_cells.tcl
# Port buffers beside their pins (POST_GLOBAL_PLACE_TCL)
# ------------------------------------------------------------------

# The top's antenna check and repair read the partition's abstract, whose
# pins state the gate and diffusion areas of the partition's cells on each
# pin's net (pin_antenna.py) but none of the partition's own metal on that
# net. In the GDS that metal belongs to the top's net. Each signal port's
# buffer (buffer_ports, just before global placement) is therefore put
# beside its pin here, and the port's net is made dont_touch, so that no
# later repair puts a hold or repair buffer between pin and buffer and the
# net stays a short stub. check_pin_cells.tcl holds the result to its
# limits; pin_antenna.py states the stub's metal in each input's gate area.
# The clock port is left to the tree.

set block [ord::get_db_block]
set core  [$block getCoreArea]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {$name in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    error "pin_cells: port $name has [llength $iterms] cell pins on its net, 1 expected"
  }
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]

  # The pin's centre, and the cell at the nearest point of the core
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - $height / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $net setDoNotTouch 1
  incr moved
}
puts "pin_cells: $moved port buffers beside their pins, their nets dont_touch"
