# ------------------------------------------------------------------
# dpm_top.toml
# Top-level settings of both revisions
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/platform/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sram_model.sv"]

[[macro]]
name = "dpm_chan"
lef  = "build/dpm_chan/abstract/dpm_chan.lef"
gds  = "build/dpm_chan/results/sky130hd/dpm_chan/base/6_final.gds"
lib  = { slow = "$views/dpm_chan_slow.lib", fast = "$views/dpm_chan_fast.lib", typical = "$views/dpm_chan_typ.lib" }

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dpm.sdc"]
vars = { DPM_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/dpm.sdc"]
vars = { DPM_MODE = "shift" }

# The core reset is asynchronous; its budget is the specification's
[[timing.port]]
name     = ["rst_n"]
modes    = ["func"]
input_ns = [0.0, 10.0]

[[timing.macro_pin]]
name   = ["g_bank*u_macro/addr0*", "g_bank*u_macro/din0*", "g_bank*u_macro/wmask0*", "g_bank*u_macro/addr1*"]
reason = "the SRAM view's 0.04 ns slew limit is met by no cell; the SDC's limit stands in its place"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# ------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["seq0_part_lba[47]", "seq1_part_lba[47]"]
reason = "each actuator holds half of the 48-bit host LBA space, so bit 47 of an actuator LBA is always 0"

# ------------------------------------------------------------------
# Clock-domain crossings of the APB bridge
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.bridge_req", "u_regs.bridge_ack", "u_regs.core_half_reset"]
reason = "request and acknowledge toggles of the bridge handshake, and the core half's reset state that holds the APB half closed"

[[crossing]]
scheme = "reset"
from   = ["apb_presetn"]
to     = ["u_regs.u_apb_reset_sync.stage1_q"]
reason = "the APB reset clears the core half through its own synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_apb.u_core_rst_sync.stage1_q", "u_apb.u_core_rst_sync.stage2_q"]
reason = "the core reset clears the APB half through its own synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.bridge_addr", "u_apb.bridge_wdata", "u_apb.bridge_write"]
reason = "held from the request toggle until the acknowledge returns; the core half reads them after its synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.bridge_rdata"]
reason = "held from the acknowledge toggle; the APB half loads prdata after its synchronised acknowledge"
