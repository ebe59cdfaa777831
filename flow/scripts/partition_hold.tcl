# ------------------------------------------------------------------
# partition_hold.tcl
# Delay cells ahead of partition inputs that hold repair leaves short
# ------------------------------------------------------------------

# Sourced by post_cts.tcl and closure_eco.tcl after their repair_timing,
# with both corners loaded and the partition timed through its budget
# views, whose hold arcs state each input's hold budget (budget_view.py
# --hold). repair_timing -hold takes only one delay cell kind, the one that
# gives it the most delay: ahead of a chain input that cell added 0.42 ns at
# the fast corner but 1.42 ns at the slow one, more than the input's setup
# slack, so the repair left such pins short of their budget (RSZ-0064; on
# the first clock tree built for R030 u_chan0/scan_in[1] stayed at
# -0.128 ns with 0.84 ns of setup slack, at a zero hold margin too, and
# -allow_setup_violations took its setup to -0.58 ns). Here each partition
# input under TARGET ns of hold slack takes, one at a time, the fastest of
# the cells below that brings it to TARGET while its setup slack keeps
# SETUP_MARGIN, or else the slowest that keeps SETUP_MARGIN, up to six
# cells. A pin whose setup slack leaves no room for the fastest cell is left
# as it is and listed.

namespace eval partition_hold {
  # Fastest first
  variable cells {
    sky130_fd_sc_hd__buf_1
    sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__dlygate4sd1_1
    sky130_fd_sc_hd__clkdlybuf4s25_1
    sky130_fd_sc_hd__dlygate4sd2_1
    sky130_fd_sc_hd__dlygate4sd3_1
  }
  variable count 0
}

# Parasitics of the nets that an inserted cell splits, from placement
proc partition_hold::estimate {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      est::estimate_parasitic_net [get_nets [string map {\\[ ? \\] ? [ ? ] ?} [$net getName]]]
    }
  }
}

# A cell of the given kind ahead of the pin, at the pin: the net's driver
# keeps the run to the partition, and the new cell drives only the pin
# (legalisation then moves it out of the partition's halo). At the driver,
# a buf_1 ahead of u_chan0/scan_in[1] drove the run from the die edge and
# took 1.01 ns at the slow corner.
proc partition_hold::insert {pin cell} {
  variable count
  set block [ord::get_db_block]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set name partition_hold_[incr count]
  # The resizer appends a number to the names given
  set added [insert_buffer -buffer_cell $cell -load_pins $pin \
    -location [list [$block dbuToMicrons $x] [$block dbuToMicrons $y]] -buffer_name $name -net_name ${name}_net]
  set inst [$block findInst [get_full_name $added]]
  if {$inst eq "NULL"} {
    error "partition_hold: $name was not inserted"
  }
  estimate $inst
  return $inst
}

proc partition_hold::undo {inst} {
  set name [$inst getName]
  remove_buffers [get_cells [string map {\[ ? \] ? [ ? ] ?} $name]]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    error "partition_hold: $name could not be removed"
  }
}

proc partition_hold::repair {target setup_margin} {
  variable cells
  est::set_parasitics_src placement
  set pins {}
  foreach cell [get_cells -quiet -filter "ref_name == dpm_chan" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $target} {
        lappend pins $pin
      }
    }
  }
  set added {}
  set short {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set before [get_property $pin slack_min]
    for {set round 0} {$round < 6} {incr round} {
      if {[get_property $pin slack_min] >= $target} {
        break
      }
      # Fastest first: keep the first that reaches the target; a cell that
      # breaks the setup margin ends the search
      set kept ""
      set room ""
      foreach cell $cells {
        set inst [insert $pin $cell]
        set hold  [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        undo $inst
        if {$setup < $setup_margin} {
          break
        }
        set room $cell
        if {$hold >= $target} {
          set kept $cell
          break
        }
      }
      if {$kept eq ""} {
        set kept $room
      }
      if {$kept eq ""} {
        break
      }
      lappend added [insert $pin $kept]
    }
    set after [get_property $pin slack_min]
    puts [format "partition_hold: %-24s hold %+.3f -> %+.3f ns, setup %+.3f ns" \
      $name $before $after [get_property $pin slack_max]]
    if {$after < $target} {
      lappend short $name
    }
  }
  puts "partition_hold: [llength $added] delay cells ahead of [llength $pins] partition inputs under $target ns;\
 [llength $short] left under it for lack of setup slack[expr {[llength $short] ? ": [join $short]" : ""}]"
  return $added
}
