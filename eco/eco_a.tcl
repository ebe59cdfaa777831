# ------------------------------------------------------------------
# eco_a.tcl
# Channel priority at the bank arbiter
# ------------------------------------------------------------------

# Sourced by eco_round.tcl. The arbiter's request inputs of the two host
# lanes are held off where an urgent channel requests the same bank, and
# each channel gets a count of priority grants on the arbiter's clock leaf.

set reference [eco_register {u_arb/first_lane[0]}]

# Channel signals at the partition pins, host lanes' at their registers
proc channel_pin {chan pin} {
  return [eco_pin [eco_inst u_chan$chan] $pin]
}

proc host_register {host name} {
  return [eco_pin [eco_register "u_host/g_lane\[$host\].u_lane/$name"] Q]
}

# Loads of a net inside the arbiter, through the repair buffers between.
# A scan input stays where the chain put it: moved behind the new hold, it
# would leave its chain in shift.
proc arbiter_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {__buf_[0-9]+$} [[$inst getMaster] getName]]} {
      lappend loads {*}[arbiter_loads [[$inst findITerm X] getNet]]
    } elseif {[string match u_arb/* [$inst getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The copy of a signal that reaches the arbiter. Host lane registers lie a
# millimetre from it, behind repeaters; the new logic taps the signal there,
# so that the register does not drive a second long wire.
proc at_arbiter {net} {
  set loads [arbiter_loads $net]
  if {[llength $loads] == 0} {
    error "eco_a: [$net getName] does not reach the arbiter"
  }
  return [[lindex $loads 0] getNet]
}

# The arbiter's own copy of a signal that it drives out: the net ahead of
# the repeaters that carry it to a partition pin. Tapped at the partition
# pin, channel 1's grant reached the count logic over 1.3 mm of wire
# behind a repeater, and that net broke the slew and capacitance limits
# in R020's ECO revision.
proc at_source {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "eco_a: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {![regexp {__buf_[0-9]+$} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  if {![string match u_arb/* [$inst getName]]} {
    error "eco_a: [$net getName] is not driven from the arbiter"
  }
  return $net
}

# A channel's level bit as it reaches the register block, behind the
# repeaters that carry it from the partition pin. Channel 1's bits cross
# 1.8 mm of the die; tapped at the pin, in R021 and R022 they reached the
# urgency terms over an unbuffered branch from a partition output that
# already drives 44 loads inside, and that path brought channel 1's grant
# 0.57 ns past the partition's budget.
proc level_bit {chan bit} {
  set net [channel_pin $chan "rx_level\[$bit\]"]
  while 1 {
    set repeaters {}
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {__buf_[0-9]+$} $master]} {
        lappend repeaters [$iterm getInst]
      }
    }
    if {[llength $repeaters] != 1} {
      return $net
    }
    set repeater [eco_resize [lindex $repeaters 0] 8]
    set net [[$repeater findITerm X] getNet]
  }
}

# ------------------------------------------------------------------
# Grant back to the channels
# ------------------------------------------------------------------

# The arbiter sits by channel 0, and channel 1's grant crosses 1.8 mm on
# two buf_4 repeaters. ECO A's hold terms add three stages ahead of it,
# so the grant's driver and repeaters take larger sizes. STA on R022's
# base with the same wires put the grant 0.6 ns earlier at channel 1.
for {set chan 0} {$chan < 2} {incr chan} {
  set net [channel_pin $chan lane_gnt]
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "eco_a: channel $chan's grant has no driver"
    }
    set inst [$driver getInst]
    if {![regexp {__buf_[0-9]+$} [[$inst getMaster] getName]]} {
      break
    }
    eco_resize $inst 12
    set net [[$inst findITerm A] getNet]
  }
  if {![string match u_arb/* [$inst getName]] || ![regexp {__nand2_[0-9]+$} [[$inst getMaster] getName]]} {
    error "eco_a: channel $chan's grant comes from [$inst getName], not from the arbiter's output NAND"
  }
  eco_resize $inst 8
}

# ------------------------------------------------------------------
# Urgent channels
# ------------------------------------------------------------------

# The count logic starts beside the count flops, which sit at their
# reference flop. Placed between its pins instead, it drove the flops over
# 1.6 mm of wire, and one such net broke the antenna rule in R015's trial.
eco_anchor_at [list [$reference findITerm Q]]
for {set chan 0} {$chan < 2} {incr chan} {
  set level [lmap bit {2 3 4} {level_bit $chan $bit}]
  set count [lmap bit {0 1 2} {eco_new_net "u_arb/priority_count\[[expr {3 * $chan + $bit}]\]"}]

  # Level of 12 or more, and fewer than 4 priority grants, in one AND-OR
  # stage from the level bits
  set below [eco_out [eco_cell inv_1 u_arb/eco_below_$chan [list A [lindex $count 2]]]]
  set urgent($chan) [eco_out [eco_cell a32o_1 u_arb/eco_urgent_$chan \
    [list A1 [lindex $level 1] A2 [lindex $level 0] A3 $below B1 [lindex $level 2] B2 $below]]]
  set levels($chan) $level
  set belows($chan) $below

  # Count: cleared without a grant, plus 1 on a grant while urgent
  set grant [at_source [channel_pin $chan lane_gnt]]
  set carry [eco_out [eco_cell and2_1 u_arb/eco_carry_$chan [list A $urgent($chan) B [lindex $count 0]]]]
  set next0 [eco_out [eco_cell xor2_1 u_arb/eco_next0_$chan [list A [lindex $count 0] B $urgent($chan)]]]
  set next1 [eco_out [eco_cell xor2_1 u_arb/eco_next1_$chan [list A [lindex $count 1] B $carry]]]
  set next2 [eco_out [eco_cell a31o_1 u_arb/eco_next2_$chan [list A1 $urgent($chan) A2 [lindex $count 1] A3 [lindex $count 0] B1 [lindex $count 2]]]]
  foreach bit {0 1 2} next [list $next0 $next1 $next2] {
    set data [eco_out [eco_cell and2_1 u_arb/eco_count_d[expr {3 * $chan + $bit}] [list A $grant B $next]]]
    set flop [eco_flop sdfrtp_1 "u_arb/priority_count\[[expr {3 * $chan + $bit}]\]\$_DFFE_PN0P_" $reference [list D $data]]
    eco_connect [$flop findITerm Q] [lindex $count $bit]
  }
}
set ::eco_anchor {}

# ------------------------------------------------------------------
# Host lanes held off
# ------------------------------------------------------------------

# The hold of each host lane sits beside that lane's arbiter logic, which
# spans the die's middle band, and has its own copy of each channel's
# urgent state. The host lane's path through the arbiter to its own write
# pointer had 0.44 ns to spare in the base, so the hold takes three stages
# from the late signals: the bank bit compare, or the AND of the channel's
# request with its urgent state; a NAND over the bits; and an AND with the
# host lane's request. Its cells are of the strongest size kept for this
# path (::eco_fast).
for {set host 0} {$host < 2} {incr host} {
  set lane  [expr {$host + 2}]
  set valid [host_register $host lane_req_valid]
  set loads [arbiter_loads $valid]
  eco_anchor_at $loads
  set clear {}
  for {set chan 0} {$chan < 2} {incr chan} {
    set level $levels($chan)
    set urgent_copy [eco_out [eco_cell a32o_1 u_arb/eco_urgent_${chan}_$host \
      [list A1 [lindex $level 1] A2 [lindex $level 0] A3 $belows($chan) B1 [lindex $level 2] B2 $belows($chan)]]]
    set request [eco_out [eco_fast [eco_cell and2_4 u_arb/eco_request_${chan}_$host \
      [list A $urgent_copy B [at_arbiter [channel_pin $chan lane_req_valid]]]]]]
    set same {}
    foreach bit {0 1 2} {
      set channel_bank [at_arbiter [channel_pin $chan "lane_req_bank\[$bit\]"]]
      set host_bank    [at_arbiter [host_register $host "lane_req_bank\[$bit\]"]]
      lappend same [eco_out [eco_fast [eco_cell xnor2_2 u_arb/eco_same${bit}_${chan}_$host [list A $channel_bank B $host_bank]]]]
    }
    lappend clear [eco_out [eco_fast [eco_cell nand4_4 u_arb/eco_clear_${chan}_$host \
      [list A [lindex $same 0] B [lindex $same 1] C [lindex $same 2] D $request]]]]
  }
  set held [eco_out [eco_fast [eco_cell and3_4 u_arb/eco_request_valid_$lane \
    [list A [at_arbiter $valid] B [lindex $clear 0] C [lindex $clear 1]]]]]
  set ::eco_anchor {}
  foreach iterm $loads {
    eco_connect $iterm $held
  }
  puts "eco_a: [llength $loads] arbiter loads of lane $lane's request moved behind its hold"
}
