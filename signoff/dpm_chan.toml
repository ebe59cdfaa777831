# ------------------------------------------------------------------
# dpm_chan.toml
# Sign-off configuration of the channel port partition
# ------------------------------------------------------------------

include = "signoff/dpm_chan.limits.toml"
design  = "designs/dpm_chan.json"

[files]
synth = "build/dpm_chan/results/sky130hd/dpm_chan/base/1_2_yosys.v"
odb   = "build/dpm_chan/results/sky130hd/dpm_chan/base/6_final.odb"
gds   = "build/dpm_chan/results/sky130hd/dpm_chan/base/6_final.gds"

# ------------------------------------------------------------------
# Port budgets, derived in the specification
# ------------------------------------------------------------------

[[timing.port]]
name     = ["rx_valid", "rx_data*", "rx_last", "tx_ready"]
modes    = ["shift"]
input_ns = [-0.1, 13.0]

[[timing.port]]
name      = ["rx_*", "tx_*", "stat_*", "part_*", "lane_*", "ring_*", "evt_*", "stall", "idle", "hold", "scan_en", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 13.0]
output_ns = [-0.2, 13.0]

[[timing.port]]
name     = ["rst_n"]
modes    = ["shift"]
input_ns = [0.0, 16.5]

# Chain inputs come through the top's port buffer, at least 0.1 ns at ff
[[timing.port]]
name     = ["scan_in*"]
modes    = ["shift"]
input_ns = [0.1, 13.0]

[[timing.port]]
name     = ["rx_valid", "rx_data*", "rx_last", "tx_ready"]
modes    = ["func"]
input_ns = [-0.1, 6.4]

[[timing.port]]
name      = ["tx_valid", "tx_data*", "tx_last"]
modes     = ["func"]
output_ns = [-0.2, 6.3]

[[timing.port]]
name      = ["rx_ready"]
modes     = ["func"]
output_ns = [-0.2, 5.9]

[[timing.port]]
name     = ["stat_valid", "stat_error"]
modes    = ["func"]
input_ns = [0.0, 6.6]

[[timing.port]]
name      = ["part_ready", "lane_req_*", "ring_chan_done*", "evt_*", "rx_level*", "stall", "idle", "scan_out*"]
modes     = ["func"]
output_ns = [-0.2, 10.9]

[[timing.port]]
name     = ["lane_gnt"]
modes    = ["func"]
input_ns = [0.0, 8.6]

[[timing.port]]
name     = ["part_valid", "rst_n"]
modes    = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name     = ["part_write", "part_count*", "part_entry*"]
modes    = ["func"]
input_ns = [0.0, 7.4]

[[timing.port]]
name     = ["lane_rvalid", "lane_rdata*", "ring_host_done*", "scan_en"]
modes    = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name     = ["hold"]
modes    = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.1, 11.4]

[[timing.port]]
name    = ["*"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 50.0

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dpm_chan.sdc"]
vars = { DPM_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/dpm_chan.sdc"]
vars = { DPM_MODE = "shift" }

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# ------------------------------------------------------------------
# Partition checks on RTL
# ------------------------------------------------------------------

# The top bench with checks inside the design, which the main bench may not
# hold: the partition's outputs just after the core reset asserts, and its
# clock gates closed through the workload's idle tail
[[extra_bench]]
top       = "dpm_tb"
files     = ["rtl/dpm_apb.sv", "rtl/dpm_arb.sv", "rtl/dpm_bank.sv", "rtl/dpm_host.sv",
             "rtl/dpm_host_lane.sv", "rtl/dpm_host_order.sv", "rtl/dpm_host_out.sv",
             "rtl/dpm_mbist.sv", "rtl/dpm_regs.sv", "rtl/dpm_rst_sync.sv", "rtl/dpm_split.sv",
             "rtl/dpm_split_queue.sv", "rtl/dpm_sram.sv", "rtl/dpm_sync.sv", "rtl/dpm_track.sv",
             "rtl/dpm_xbar.sv", "rtl/dpm.sv", "tb/dpm_tb.sv", "tb/sram_model.sv",
             "tb/dpm_gate_monitor.sv"]
timescale = "1ns/1ps"
defines   = ["DPM_PARTITION_CHECKS"]
plusargs  = ["+test=core_reset", "+test=workload"]
