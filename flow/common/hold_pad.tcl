# Delay cells ahead of input-port registers that hold repair leaves behind
# (RSZ-0064). The input buffer is the only cell on these paths, and repair_timing
# gives up on them although they have 100 ps of setup to spare, so each short
# endpoint gets one HB cell at its D pin, sized to the hold it lacks, and the
# count is repeated while any remain.

# HB cell, its FF delay on the faster edge with the early derate, and its SS
# delay on the slower edge with the late derate, at the input buffer's slew.
# The LVT cells give the most hold for the setup that they cost.
set ::hold_pad_cells {
  HB1xp67_ASAP7_75t_L 12 30
  HB2xp67_ASAP7_75t_L 19 45
  HB3xp67_ASAP7_75t_L 25 62
  HB4xp67_ASAP7_75t_L 31 82
}

# The smallest cell that covers NEED, or else the largest that SETUP allows.
# Setup keeps 15 ps in hand, because the repair after global route removed
# cells that had less (run slice-08).
proc hold_pad_cell {need setup} {
  set choice {}
  foreach {cell hold cost} $::hold_pad_cells {
    if {$setup >= $cost + 15} {
      set choice [list $cell $hold]
      if {$hold >= $need} {
        break
      }
    }
  }
  return $choice
}

proc pad_input_hold {margin parasitics {rounds 3}} {
  return [pad_hold [list -from [all_inputs -no_clocks]] $margin $parasitics input hold_pad $rounds]
}

# The same for the SRAMs' inputs, whose hold check is the macro's own 50 ps.
# The flow's wire estimate at global route put 24 ps more delay on an SRAM
# data path than the sign-off extraction after routing (run slice-10, wd_in[12]
# at FF: 10.2 ps in the flow, -13.4 ps at sign-off), so these pins take a
# margin of their own. They have over 100 ps of setup to spare.
proc pad_macro_hold {margin parasitics {rounds 3}} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "clk"} {
      lappend pins $pin
    }
  }
  if {$pins eq {}} {
    error "pad_macro_hold: no SRAM input pin found"
  }
  return [pad_hold [list -to $pins] $margin $parasitics SRAM hold_mem $rounds]
}

proc pad_hold {selection margin parasitics kind prefix rounds} {
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -$parasitics
    set paths [find_timing_paths {*}$selection -path_delay min \
      -slack_max $margin -group_path_count 10000 -endpoint_path_count 1]
    # Path ends go stale once timing is updated, so they are read out first.
    set endpoints {}
    foreach path $paths {
      lappend endpoints [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    set inserted 0
    set skipped 0
    foreach {name hold} $endpoints {
      set setup [get_property [get_pins $name] slack_max]
      set choice [hold_pad_cell [expr {$margin - $hold}] $setup]
      if {$choice eq {}} {
        incr skipped
        continue
      }
      set cell [lindex $choice 0]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
        -buffer_name ${prefix}_${round}_$inserted
      incr inserted
    }
    puts [format "Hold pad: round %d, %d %s endpoints under %.1f ps, %d delay cells, %d left for setup" \
      $round [llength $paths] $kind $margin $inserted $skipped]
    incr total $inserted
    if {$inserted == 0} {
      break
    }
  }
  estimate_parasitics -$parasitics
  return $total
}
