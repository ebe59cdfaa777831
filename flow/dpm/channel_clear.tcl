# ------------------------------------------------------------------
# channel_clear.tcl
# Logic out of the channels after global placement
# ------------------------------------------------------------------

# The channel blockages are soft, and global placement still pulls a few
# cells of the APB slave into the mouth of channel c1, next to their pins.
# Each logic cell found inside a blockage moves sideways to the nearer bank
# edge; detailed placement then legalises it there. Buffers, ties and taps
# may stay, as in flow/scripts/check_floorplan.py.

set allowed {^sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|conb)_[0-9]+$}

set block    [ord::get_db_block]
set margin   [$block micronsToDbu 1.0]
set channels {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend channels [$blockage getBBox]
  }
}

set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [regexp $allowed [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach box $channels {
    if {$x > [$box xMin] + $margin && $x < [$box xMax] - $margin &&
        $y > [$box yMin] + $margin && $y < [$box yMax] - $margin} {
      if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - [$master getWidth]}]
      } else {
        set x [$box xMax]
      }
      $inst setLocation $x $y
      incr moved
      break
    }
  }
}
puts "channel_clear: $moved logic cells moved out of the channels"
