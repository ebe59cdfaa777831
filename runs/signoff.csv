name,figure,value
dpm,bench_apb_access_ns,275
dpm,bench_ch0_inbound_peak,1
dpm,bench_ch1_inbound_peak,1
dpm,bench_cycles,11005
dpm,bench_formatter_stall_cycles,0
dpm,bench_host_rate,0.9989
dpm,bench_idle_end_ns,146747
dpm,bench_idle_start_ns,126746
dpm,bench_load_end_ns,125253
dpm,bench_load_start_ns,15914.1
dpm,bench_selftest_boundary_offset,5
dpm,bench_selftest_cycles,7174
dpm,bench_track_depth,16
dpm,cell_area_um2,311102
dpm,core_area_um2,6.12551e+06
dpm,die_area_um2,6.23657e+06
dpm,excepted_endpoints,192
dpm,exceptions,10
dpm,hold_slack_ns,0.052711
dpm,max_delays_ns,30
dpm,period_ns,13.333
dpm,power_mw,97.9309
dpm,setup_slack_ns,0.153871
dpm,synth_cells,22861
dpm,timed_endpoints,27354
dpm,wire_length_um,2.8248e+06
dpm_chan,bench_apb_access_ns,275
dpm_chan,bench_ch0_inbound_peak,1
dpm_chan,bench_ch1_inbound_peak,1
dpm_chan,bench_cycles,11005
dpm_chan,bench_formatter_stall_cycles,0
dpm_chan,bench_host_rate,0.9989
dpm_chan,bench_idle_end_ns,146747
dpm_chan,bench_idle_start_ns,126746
dpm_chan,bench_load_end_ns,125253
dpm_chan,bench_load_start_ns,15914.1
dpm_chan,bench_selftest_boundary_offset,5
dpm_chan,bench_selftest_cycles,7174
dpm_chan,bench_track_depth,16
dpm_chan,cell_area_um2,97579.8
dpm_chan,core_area_um2,162151
dpm_chan,die_area_um2,169893
dpm_chan,excepted_endpoints,0
dpm_chan,exceptions,2
dpm_chan,hold_slack_ns,0.036499
dpm_chan,period_ns,13.333
dpm_chan,power_mw,6.39679
dpm_chan,setup_slack_ns,0.215732
dpm_chan,synth_cells,8546
dpm_chan,timed_endpoints,10122
dpm_chan,wire_length_um,328794
dpm_eco,bench_apb_access_ns,275
dpm_eco,bench_ch0_inbound_peak,1
dpm_eco,bench_ch1_inbound_peak,1
dpm_eco,bench_cycles,11005
dpm_eco,bench_formatter_stall_cycles,0
dpm_eco,bench_host_rate,0.9989
dpm_eco,bench_idle_end_ns,146747
dpm_eco,bench_idle_start_ns,126746
dpm_eco,bench_load_end_ns,125253
dpm_eco,bench_load_start_ns,15914.1
dpm_eco,bench_selftest_boundary_offset,4
dpm_eco,bench_selftest_cycles,7174
dpm_eco,bench_track_depth,16
dpm_eco,cell_area_um2,312677
dpm_eco,core_area_um2,6.12551e+06
dpm_eco,die_area_um2,6.23657e+06
dpm_eco,excepted_endpoints,216
dpm_eco,exceptions,10
dpm_eco,hold_slack_ns,0.052651
dpm_eco,max_delays_ns,30
dpm_eco,moved_share,0
dpm_eco,period_ns,13.333
dpm_eco,power_mw,98.0292
dpm_eco,setup_slack_ns,0.153436
dpm_eco,synth_cells,22950
dpm_eco,timed_endpoints,27426
dpm_eco,wire_length_um,2.84401e+06
dpm_eco_a,bench_apb_access_ns,275
dpm_eco_a,bench_ch0_inbound_peak,1
dpm_eco_a,bench_ch1_inbound_peak,1
dpm_eco_a,bench_cycles,11005
dpm_eco_a,bench_formatter_stall_cycles,0
dpm_eco_a,bench_host_rate,0.9989
dpm_eco_a,bench_idle_end_ns,146747
dpm_eco_a,bench_idle_start_ns,126746
dpm_eco_a,bench_load_end_ns,125253
dpm_eco_a,bench_load_start_ns,15914.1
dpm_eco_a,bench_selftest_boundary_offset,5
dpm_eco_a,bench_selftest_cycles,7174
dpm_eco_a,bench_track_depth,16
dpm_eco_a,cell_area_um2,312149
dpm_eco_a,core_area_um2,6.12551e+06
dpm_eco_a,die_area_um2,6.23657e+06
dpm_eco_a,moved_share,0.0545536
dpm_eco_a,synth_cells,22856
