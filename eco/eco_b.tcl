# ------------------------------------------------------------------
# eco_b.tcl
# Overrun flags in CHAN_STATUS bits 17:16
# ------------------------------------------------------------------

# Sourced by eco_round.tcl after eco_a.tcl. The base synthesis left out
# the bridge's write data bits 17:16 and the core half's read data bits
# 17:16, whose values were constant; they come back here, beside the bits
# of the same registers.

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Write data bits 17:16 in the APB half
# ------------------------------------------------------------------

set write_reference [eco_register {u_apb/bridge_wdata[3]}]
set enable [[$write_reference findITerm DE] getNet]
foreach bit {16 17} {
  set pin [eco_net "apb_pwdata\[$bit\]"]
  if {[llength [$pin getITerms]] != 0} {
    error "eco_b: apb_pwdata\[$bit\] is read already"
  }
  # The input buffer beside the pin: placed beside the flop, it left
  # 156 um of wire on the pin's net in R029
  set data [eco_out [eco_beside_pin [eco_cell buf_2 eco_input_pwdata$bit [list A $pin]] "apb_pwdata\[$bit\]"]]
  set flop [eco_flop sedfxtp_1 "u_apb/bridge_wdata\[$bit\]\$_DFFE_PP_" $write_reference [list D $data DE $enable]]
  set wdata($bit) [eco_new_net "bridge_wdata\[$bit\]"]
  eco_connect [$flop findITerm Q] $wdata($bit)
}

# ------------------------------------------------------------------
# CHAN_STATUS decode
# ------------------------------------------------------------------

# The decode's address bits lie up to 0.5 mm apart, so each of its cells
# has a buffered output stage (OR, AND with an inverted input). In R016 a
# nor4 on one of these nets broke the slew limit.
set address [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11} {eco_pin [eco_register "u_apb/bridge_addr\[$bit\]"] Q}]
set low   [eco_out [eco_cell or4_1 u_regs/eco_address_low [list A [lindex $address 0] B [lindex $address 1] C [lindex $address 2] D [lindex $address 3]]]]
set mid   [eco_out [eco_cell or4_1 u_regs/eco_address_mid [list A [lindex $address 5] B [lindex $address 6] C [lindex $address 7] D [lindex $address 8]]]]
set high  [eco_out [eco_cell or3_1 u_regs/eco_address_high [list A [lindex $address 9] B [lindex $address 10] C [lindex $address 11]]]]
set other [eco_out [eco_cell or4b_1 u_regs/eco_other_address [list A $low B $mid C $high D_N [lindex $address 4]]]]

# The read data registers' enable is the access strobe
set read_reference [eco_register {u_regs/bridge_rdata[13]}]
set access [eco_pin $read_reference DE]
set write  [eco_pin [eco_register u_apb/bridge_write] Q]
set clear  [eco_out [eco_cell and3b_1 u_regs/eco_clear [list A_N $other B $access C $write]]]

# ------------------------------------------------------------------
# Flags and read data
# ------------------------------------------------------------------

set flag_reference [eco_register u_regs/core_enable]
foreach chan {0 1} bit {16 17} {
  set flag [eco_new_net "u_regs/overrun\[$chan\]"]

  # A stall in the cycle of a clearing write leaves the flag set
  set keep [eco_out [eco_cell nand2_1 u_regs/eco_keep_$chan [list A $clear B $wdata($bit)]]]
  set next [eco_out [eco_cell a21o_1 u_regs/eco_overrun_d$chan [list A1 $flag A2 $keep B1 [eco_pin [eco_inst u_chan$chan] stall]]]]
  set flop [eco_flop sdfrtp_1 "u_regs/overrun\[$chan\]\$_DFF_PN0_" $flag_reference [list D $next]]
  eco_connect [$flop findITerm Q] $flag

  set value [eco_out [eco_cell and2b_1 u_regs/eco_read_$bit [list A_N $other B $flag]]]
  set flop  [eco_flop sedfxtp_1 "u_regs/bridge_rdata\[$bit\]\$_SDFFCE_PN0P_" $read_reference [list D $value DE $access]]
  set rdata [eco_new_net "bridge_rdata\[$bit\]"]
  eco_connect [$flop findITerm Q] $rdata

  # The read data cross about 1 mm to the APB half. The flop alone, with
  # the antenna diodes that such a route takes, is too weak for the slew
  # limit, so a repeater drives the far part.
  set rdata [eco_out [eco_cell buf_4 u_regs/eco_rdata_repeater$bit [list A $rdata]]]

  # The APB half's read data register took a tie cell for this bit
  set tied 0
  set prdata [eco_register "u_apb/apb_prdata\[$bit\]"]
  foreach iterm [fan_in [[$prdata findITerm D] getNet] 4] {
    set driver [driver_of [$iterm getNet]]
    if {$driver ne "NULL" && [regexp {__conb_1$} [[[$driver getInst] getMaster] getName]]} {
      eco_connect $iterm $rdata
      incr tied
    }
  }
  if {$tied != 1} {
    error "eco_b: $tied tied inputs ahead of apb_prdata\[$bit\]"
  }
}
