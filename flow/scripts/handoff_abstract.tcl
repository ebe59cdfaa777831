# ------------------------------------------------------------------
# handoff_abstract.tcl
# Abstract LEF and netlists of a routed level
# ------------------------------------------------------------------

read_db $::env(ODB)

set block  [ord::get_db_block]
set design [$block getName]
set to_um  [expr {1.0 / [$block getDbUnitsPerMicron]}]

# The SPEF handed over is sign-off's extraction of a flat layout, so the
# netlists must be flat too
if {[[ord::get_db] hasHierarchy]} {
  error "handoff_abstract: $design holds a module hierarchy, which its extraction does not"
}

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $::env(OUT)/$design.lef

# Ports, supply pin boxes and the outline, to hold the abstract to
set pins [open $::env(WORK)/$design.pins w]
set die [$block getDieArea]
puts $pins [format "DIE %.3f %.3f %.3f %.3f" \
  [expr {[$die xMin] * $to_um}] [expr {[$die yMin] * $to_um}] [expr {[$die xMax] * $to_um}] [expr {[$die yMax] * $to_um}]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  puts $pins "PORT $name [$bterm getSigType] [$bterm getIoType]"
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $pins [format "SUPPLY %s %s %.3f %.3f %.3f %.3f" $name [[$box getTechLayer] getName] \
        [expr {[$box xMin] * $to_um}] [expr {[$box yMin] * $to_um}] [expr {[$box xMax] * $to_um}] [expr {[$box yMax] * $to_um}]]
    }
  }
}
close $pins

# Cell pins on each signal port's net, for the antenna areas of the
# abstract; supply ports are listed without them
set loads [open $::env(WORK)/$design.loads w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set cell_pins {}
  if {[$bterm getSigType] ni {POWER GROUND}} {
    foreach iterm [$net getITerms] {
      lappend cell_pins [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    }
  }
  puts $loads "[$bterm getName] $cell_pins"
}
close $loads

# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------

# Cells without a signal pin (fill, tap, decap) stay out of both netlists,
# as in sign-off's export; antenna diodes stay in, since the SPEF has them
set used {}
foreach inst [$block getInsts] {
  dict set used [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
dict for {name master} $used {
  set signals 0
  foreach mterm [$master getMTerms] {
    incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical $name
  }
}
puts "handoff_abstract: left out of the netlists: [lsort $physical]"

write_verilog -remove_cells $physical $::env(OUT)/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $::env(OUT)/$design.pg.v
