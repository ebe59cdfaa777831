# ------------------------------------------------------------------
# dpm_chan.sdc
# Channel port partition constraints for the func and shift modes
# ------------------------------------------------------------------

set mode flow
if {[info exists ::env(DPM_MODE)]} {
  set mode $::env(DPM_MODE)
}

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------

if {$mode eq "shift"} {
  set clk_period 40.0
} else {
  set clk_period 13.333
}

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------
# Mode setting
# ------------------------------------------------------------------

if {$mode eq "func"} {
  # Scan enable is held low in functional mode
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Scan enable is held high while shifting
  set_case_analysis 1 [get_ports scan_en]
}

# ------------------------------------------------------------------
# Variation and loads
# ------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The timing views for the top are written with DPM_VIEW set, and without a
# driving cell, which would otherwise add its delay to every arc. The hold
# budget view's arrivals are read with DPM_VIEW=data: the driving cell on
# every input but the clock, which the top drives itself.
if {![info exists ::env(DPM_VIEW)]} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
} elseif {$::env(DPM_VIEW) eq "data"} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports -filter "direction == input && name != clk" *]
}
set_load 0.050 [all_outputs]

set_max_transition 1.5 [current_design]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set formatter_in  [get_ports {rx_valid rx_data* rx_last tx_ready}]
set formatter_out [get_ports {tx_valid tx_data* tx_last}]
set ready_out     [get_ports {rx_ready}]
set status_in     [get_ports {stat_valid stat_error}]
set part_in       [get_ports {part_valid rst_n}]
set entry_in      [get_ports {part_write part_count* part_entry*}]
set grant_in      [get_ports {lane_gnt}]
set center_in     [get_ports {lane_rvalid lane_rdata* ring_host_done* scan_en}]
set hold_in       [get_ports {hold}]
set chain_in      [get_ports {scan_in*}]
set register_out  [get_ports {part_ready lane_req_* ring_chan_done* evt_* rx_level* stall idle scan_out*}]

# Chain inputs come from die pins through the top's port buffer, which takes
# at least 0.1 ns at the fast corner. At 0 ns, hold repair put 1.3 ns of
# delay cells (slow corner) on each chain input, more than the functional
# path from the die pin has left.
if {$mode eq "shift"} {
  # The top's 10 ns plus the run from the die edge, in a 40 ns period
  set every_in  [get_ports -filter "direction == input" {rx_* tx_* stat_* part_* lane_* ring_* hold scan_en scan_in*}]
  set every_out [get_ports -filter "direction == output" {rx_* tx_* part_* lane_* ring_* evt_* rx_level* stall idle scan_out*}]
  set_input_delay  {*}$core_clock -max 13.0 $every_in
  set_input_delay  {*}$core_clock -min 0.0  $every_in
  set_output_delay {*}$core_clock -max 13.0 $every_out
  set_output_delay {*}$core_clock -min -0.2 $every_out
  set_input_delay  {*}$core_clock -min 0.1  $chain_in
  set_input_delay  {*}$core_clock -min -0.1 $formatter_in
  set_input_delay  {*}$core_clock -min -0.1 $status_in

  # The core reset crosses the top's reset tree from its die pin
  set_input_delay  {*}$core_clock -max 16.5 [get_ports rst_n]
  set_input_delay  {*}$core_clock -min 0.0  [get_ports rst_n]
} else {
  # Formatter pins: the top's budget plus the run from the die edge through
  # the port buffer, with the top's own clock arrival after this level's
  set_input_delay  {*}$core_clock -max 6.4  $formatter_in
  set_input_delay  {*}$core_clock -min -0.1 $formatter_in
  set_output_delay {*}$core_clock -max 6.3  $formatter_out
  set_output_delay {*}$core_clock -min -0.2 $formatter_out

  # rx_ready is the ready register gated by hold, so hold's 4.0 ns and this
  # share one cycle with the gate
  set_output_delay {*}$core_clock -max 5.9  $ready_out
  set_output_delay {*}$core_clock -min -0.2 $ready_out
  # Status paths end at the ring clock gate, which the partition's timing view
  # leaves out, so only this budget protects them. It also covers the late and
  # early derates on the top's clock tree ahead of the partition pin (0.13 ns).
  # Their run from the die pin is short, so the top has little room on either
  # side (R029: setup +0.215 ns, hold +0.040 ns flat), while the partition's
  # own hold slack from them is 0.41 ns at 0 ns: the minimum is -0.1 ns, as
  # for the formatter inputs.
  set_input_delay  {*}$core_clock -max 6.6  $status_in
  set_input_delay  {*}$core_clock -min -0.1 $status_in

  # Every other output leaves a register; the top takes the rest of the cycle
  set_output_delay {*}$core_clock -max 10.9 $register_out
  set_output_delay {*}$core_clock -min -0.2 $register_out

  # The grant returns from the arbiter across the die in the request's cycle
  set_input_delay  {*}$core_clock -max 8.6  $grant_in
  set_input_delay  {*}$core_clock -min 0.0  $grant_in

  set_input_delay  {*}$core_clock -max 5.5  $part_in
  set_input_delay  {*}$core_clock -min 0.0  $part_in

  # Part entry and count come from the split queue's head through its read
  # multiplexer, 1.5 mm away
  set_input_delay  {*}$core_clock -max 7.4  $entry_in
  set_input_delay  {*}$core_clock -min 0.0  $entry_in
  set_input_delay  {*}$core_clock -max 4.5  $center_in
  set_input_delay  {*}$core_clock -min 0.0  $center_in
  set_input_delay  {*}$core_clock -max 4.0  $hold_in
  set_input_delay  {*}$core_clock -min 0.0  $hold_in

  # Chain inputs: the top's 10 ns and 1.4 ns from its die pin beside the
  # partition, so that the first scan flop takes what the top leaves
  set_input_delay  {*}$core_clock -max 11.4 $chain_in
  set_input_delay  {*}$core_clock -min 0.1  $chain_in
}
