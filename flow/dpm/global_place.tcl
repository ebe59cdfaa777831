# ------------------------------------------------------------------
# global_place.tcl
# Channel clearing and test mode buffering after global placement
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] channel_clear.tcl]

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
