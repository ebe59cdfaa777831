# ------------------------------------------------------------------
# dpm.sdc
# Top-level constraints for the func and shift modes
# ------------------------------------------------------------------

# Mode: func, shift, or flow (func clocks, scan controls left free so that
# the flow repairs shift paths too)
set mode flow
if {[info exists ::env(DPM_MODE)]} {
  set mode $::env(DPM_MODE)
}

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

if {$mode eq "shift"} {
  set clk_period 40.0
  set apb_period 40.0
} else {
  set clk_period 13.333
  set apb_period 25.0
}

create_clock -name clk      -period $clk_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]

set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------
# Mode setting
# ------------------------------------------------------------------

if {$mode eq "func"} {
  # Scan enable is held low in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # Test mode is held low in functional mode
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "flow"} {
  # The flow leaves scan enable free but bypasses no reset synchronizer
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Scan enable is held high while shifting
  set_case_analysis 1 [get_ports scan_en]
  # Test mode bypasses the reset synchronizers while shifting
  set_case_analysis 1 [get_ports test_mode]
}

# ------------------------------------------------------------------
# Variation, drivers and loads
# ------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Stands in for the SRAM pins' own 0.04 ns limit, which no cell meets
set_max_transition 1.5 [current_design]

# ------------------------------------------------------------------
# Port budgets by interface
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival apb_pclk]

set channel_in  [get_ports {ch0_rx_valid ch0_rx_data* ch0_rx_last ch0_tx_ready ch1_rx_valid ch1_rx_data* ch1_rx_last ch1_tx_ready}]
set channel_out [get_ports {ch0_rx_ready ch0_tx_valid ch0_tx_data* ch0_tx_last ch1_rx_ready ch1_tx_valid ch1_tx_data* ch1_tx_last}]
set control_in  [get_ports {cmd_valid cmd_write cmd_tag* cmd_lba* cmd_count* cpl_ready seq0_part_ready seq0_stat_valid seq0_stat_error seq1_part_ready seq1_stat_valid seq1_stat_error}]
set control_out [get_ports {cmd_ready cpl_valid cpl_tag* cpl_status* seq0_part_valid seq0_part_write seq0_part_lba* seq0_part_count* seq1_part_valid seq1_part_write seq1_part_lba* seq1_part_count*}]
set host_in     [get_ports {host_rd_ready host_wr_valid host_wr_data*}]
set host_out    [get_ports {host_rd_valid host_rd_data* host_rd_tag* host_rd_sector* host_rd_last host_wr_ready}]
set apb_in      [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out     [get_ports {apb_prdata* apb_pready apb_pslverr}]
set reset_in    [get_ports {rst_n}]
set test_in     [get_ports {scan_en test_mode}]
set chain_in    [get_ports {scan_in[*]} -filter "name != scan_in\[15\]"]
set chain_out   [get_ports {scan_out[*]} -filter "name != scan_out\[15\]"]

if {$mode eq "shift"} {
  # Every port has 10 ns; chain 15 holds the APB registers and shifts on apb_pclk
  set core_in  {}
  set core_out {}
  foreach port [all_inputs] {
    set name [get_name $port]
    if {$name in {clk apb_pclk scan_in[15]} || [string match apb_* $name]} {
      continue
    }
    lappend core_in $port
  }
  foreach port [all_outputs] {
    set name [get_name $port]
    if {$name eq "scan_out[15]" || [string match apb_* $name]} {
      continue
    }
    lappend core_out $port
  }
  set apb_chain_in  [concat $apb_in [get_ports {scan_in[15]}]]
  set apb_chain_out [concat $apb_out [get_ports {scan_out[15]}]]

  set_input_delay  {*}$core_clock -max 10.0 $core_in
  set_input_delay  {*}$core_clock -min 0.0  $core_in
  set_output_delay {*}$core_clock -max 10.0 $core_out
  set_output_delay {*}$core_clock -min 0.0  $core_out
  set_input_delay  {*}$apb_clock  -max 10.0 $apb_chain_in
  set_input_delay  {*}$apb_clock  -min 0.0  $apb_chain_in
  set_output_delay {*}$apb_clock  -max 10.0 $apb_chain_out
  set_output_delay {*}$apb_clock  -min 0.0  $apb_chain_out
} else {
  set_input_delay  {*}$core_clock -max 5.3  $channel_in
  set_input_delay  {*}$core_clock -min 0.0  $channel_in
  set_output_delay {*}$core_clock -max 5.3  $channel_out
  set_output_delay {*}$core_clock -min 0.0  $channel_out

  set_input_delay  {*}$core_clock -max 6.0  $control_in
  set_input_delay  {*}$core_clock -min 0.0  $control_in
  set_output_delay {*}$core_clock -max 6.0  $control_out
  set_output_delay {*}$core_clock -min 0.0  $control_out

  set_input_delay  {*}$core_clock -max 6.7  $host_in
  set_input_delay  {*}$core_clock -min 0.0  $host_in
  set_output_delay {*}$core_clock -max 6.7  $host_out
  set_output_delay {*}$core_clock -min 0.0  $host_out

  set_input_delay  {*}$apb_clock  -max 10.0 $apb_in
  set_input_delay  {*}$apb_clock  -min 0.0  $apb_in
  set_output_delay {*}$apb_clock  -max 10.0 $apb_out
  set_output_delay {*}$apb_clock  -min 0.0  $apb_out

  set_input_delay  {*}$core_clock -max 10.0 $reset_in
  set_input_delay  {*}$core_clock -min 0.0  $reset_in

  # In the flow the scan controls are free and timed at the functional
  # period, which is tighter than the shift mode's 10 ns in 40 ns; sign-off
  # holds them by case analysis in func. The chain ends keep their 10 ns in
  # the flow too, so that the flow closes them at the functional period.
  if {$mode eq "flow"} {
    set test_budget 0.0
  } else {
    set test_budget 10.0
  }
  set_input_delay  {*}$core_clock -max $test_budget $test_in
  set_input_delay  {*}$core_clock -min 0.0          $test_in
  set_input_delay  {*}$core_clock -max 10.0         $chain_in
  set_input_delay  {*}$core_clock -min 0.0          $chain_in
  set_output_delay {*}$core_clock -max 10.0         $chain_out
  set_output_delay {*}$core_clock -min 0.0          $chain_out

  # Chain 15 holds the APB registers, so its ends belong to apb_pclk in
  # every mode; timed against clk, scan_in[15] met the crossing's 10 ns bound
  set_input_delay  {*}$apb_clock -max 10.0 [get_ports {scan_in[15]}]
  set_input_delay  {*}$apb_clock -min 0.0  [get_ports {scan_in[15]}]
  set_output_delay {*}$apb_clock -max 10.0 [get_ports {scan_out[15]}]
  set_output_delay {*}$apb_clock -min 0.0  [get_ports {scan_out[15]}]
}

# ------------------------------------------------------------------
# Crossings between clk and apb_pclk
# ------------------------------------------------------------------

# The bridge hands over through two-flop synchronizers with address and
# data held stable, and the resets cross through synchronizers; each path is
# bounded to 10 ns and has no hold relation
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks apb_pclk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks apb_pclk]

# Each reset port also enters the other domain's synchronizer; its own 10 ns
# port budget comes on top of the crossing's 10 ns
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]       -to [get_clocks apb_pclk]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports apb_presetn] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
