# ------------------------------------------------------------------
# view_setup_probe.tcl
# Setup requirement of one partition input, timed in the netlist
# ------------------------------------------------------------------

# sta -no_init -exit view_setup_probe.tcl, with CHAN_NETLIST, CHAN_SPEF
# (slow corner), PORT, ENDPOINT (a pin pattern) and SLEW (the edge that the
# top drives, ns) in the environment. It prints, for the port's worst path
# to the endpoint at ss_100C_1v60 in func mode, the setup requirement that
# a timing view would state (the period less the slack, with the input at
# the clock edge, no uncertainty and no source latency): with the
# constraints' derates for an ideal edge and for SLEW, and without them.
# The partition's Liberty writes the last case (runs/r022_release_run.rst).
# A probe for the run records: it judges nothing.

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "view_setup_probe: $name is not set"
  }
  return $::env($name)
}

set root [file normalize [file join [file dirname [info script]] .. ..]]
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_verilog [required CHAN_NETLIST]
link_design dpm_chan
read_spef [required CHAN_SPEF]

# The views' constraints: no driving cell, func mode, tree built
set ::env(DPM_VIEW) 1
set ::env(DPM_MODE) func
set ::clock_tree_built 1
read_sdc $root/constraints/dpm_chan.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty 0 [all_clocks]

set port [get_ports [required PORT]]
set endpoint [get_pins [required ENDPOINT]]
if {[llength $port] != 1 || [llength $endpoint] == 0} {
  error "view_setup_probe: PORT $::env(PORT) or ENDPOINT $::env(ENDPOINT) not found"
}
set_input_delay 0 -clock clk $port
set period [get_property [get_clocks clk] period]

proc probe {label} {
  global port endpoint period
  foreach edge {rise fall} {
    set path [lindex [find_timing_paths -${edge}_from $port -to $endpoint -path_delay max] 0]
    if {$path eq ""} {
      error "view_setup_probe: no $edge path from [get_full_name $port]"
    }
    set slack [get_property $path slack]
    puts [format "%-34s %-4s requirement %.3f ns" $label $edge [expr {$period - $slack}]]
  }
}

probe "derated, ideal edge"
set_input_transition [required SLEW] $port
probe "derated, $::env(SLEW) ns edge"
set_timing_derate -early 1.0
set_timing_derate -late 1.0
probe "no derate, $::env(SLEW) ns edge"
set_input_transition 0 $port
probe "no derate, ideal edge"
