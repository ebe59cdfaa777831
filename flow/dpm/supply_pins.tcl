# ------------------------------------------------------------------
# supply_pins.tcl
# Supply pins at the met5 strap ends
# ------------------------------------------------------------------

# pdngen makes each met5 strap a pin over its whole length. The chip can
# join met5, the top layer, only at the block's west and east edges, so
# each strap keeps a pin at its two ends and nowhere else. Sign-off's IR
# check then feeds the grid where the chip will.
set block    [ord::get_db_block]
set met5     [[ord::get_db_tech] findLayer met5]
set die      [$block getDieArea]
set pin_long [ord::microns_to_dbu 10.0]

foreach net_name {VDD VSS} {
  set net    [$block findNet $net_name]
  set bterms [$net getBTerms]
  if {[llength $bterms] != 1} {
    error "supply_pins: $net_name has [llength $bterms] block terminals, expected one"
  }
  set bterm [lindex $bterms 0]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }

  set ends 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $met5} {
        continue
      }
      if {[$wire xMin] == [$die xMin]} {
        set bpin [odb::dbBPin_create $bterm]
        $bpin setPlacementStatus FIRM
        odb::dbBox_create $bpin $met5 [$wire xMin] [$wire yMin] [expr {[$wire xMin] + $pin_long}] [$wire yMax]
        incr ends
      }
      if {[$wire xMax] == [$die xMax]} {
        set bpin [odb::dbBPin_create $bterm]
        $bpin setPlacementStatus FIRM
        odb::dbBox_create $bpin $met5 [expr {[$wire xMax] - $pin_long}] [$wire yMin] [$wire xMax] [$wire yMax]
        incr ends
      }
    }
  }
  if {$ends == 0} {
    error "supply_pins: no met5 strap of $net_name reaches the die edge"
  }
  puts "supply_pins: $net_name has $ends pins at met5 strap ends"
}

# Supply check on the grid as the chip will feed it
source [file join [file dirname [file normalize [info script]]] .. scripts check_supplies.tcl]
