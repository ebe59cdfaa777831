# ------------------------------------------------------------------
# idle_power.tcl
# Power of one activity window at the typical corner
# ------------------------------------------------------------------

# Design
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design dpm
read_sdc $::env(POWER_SDC)

# Parasitics, the partition's once for each placed copy
set spef $::env(POWER_SPEF)
if {[llength $spef] == 2} {
  read_spef [lindex $spef 0]
  foreach instance $::env(POWER_PARTITIONS) {
    read_spef -path $instance [lindex $spef 1]
  }
}

# Activity and power
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power

# Standard cells only: the SRAM macros' power is taken out
set scene [sta::cmd_scene]
set macros [get_cells -hierarchical -filter "ref_name == $::env(POWER_SRAM)"]
set sram 0.0
foreach macro $macros {
  set sram [expr {$sram + [lindex [sta::instance_power $macro $scene] 3]}]
}
puts "POWER srams [llength $macros]"
puts "POWER total_w [lindex [sta::design_power $scene] 3]"
puts "POWER sram_w $sram"
