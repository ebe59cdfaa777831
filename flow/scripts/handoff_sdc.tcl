# ------------------------------------------------------------------
# handoff_sdc.tcl
# Constraints of one mode written out to stand alone
# ------------------------------------------------------------------

# The project's SDC counts port budgets from the mean clock arrival through
# a helper that only the sign-off install provides. It is read here on the
# routed layout with every corner loaded, so that each budget's reference
# pin is the register nearest the mean at all of them, and written out
# with those pins in place of the helper.
set ::clock_tree_built 1

# ------------------------------------------------------------------
# Corners and layout
# ------------------------------------------------------------------

set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_DIR)/$corner.spef
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set design [[ord::get_db_block] getName]
set body $::env(WORK)/$design.$::env(DPM_MODE).sdc
write_sdc -no_timestamp -digits 4 $body

set file [open $body]
set text [read $file]
close $file
if {[regexp -line {^\s*source\s} $text] || [string first /opt/ $text] >= 0} {
  error "handoff_sdc: the written constraints still read a file"
}

# Each corner's copy of the SRAM library repeats the SRAM derates, so a
# command on one line is written once
set kept {}
set seen {}
set continued 0
foreach line [split [string trimright $text \n] \n] {
  set single [expr {!$continued && [string index $line end] ne "\\"}]
  set continued [expr {[string index $line end] eq "\\"}]
  if {$single && [string match set_* $line]} {
    if {[dict exists $seen $line]} {
      continue
    }
    dict set seen $line 1
  }
  lappend kept $line
}

set file [open $::env(OUT) w]
puts $file "# $design, $::env(DPM_MODE) mode, from [file tail $::env(SDC)] on the routed layout"
puts $file "# Port budgets count from the reference pins below, the registers nearest"
puts $file "# the mean clock arrival at [join $corners {, }]"
puts $file [join $kept \n]
close $file
