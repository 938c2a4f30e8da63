# Hold and slew ECO on the routed database by threshold-voltage swaps alone.
# Every cell of ASAP7 has the same layout in each flavor, so a swap from SLVT to
# LVT or from LVT to RVT slows a cell without touching a wire, and the routed
# database needs no new routing. An endpoint that still misses hold after
# extraction gets the cells that drive it alone, walking back from its pin,
# swapped one step slower, one at a time, as long as setup keeps its margin.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
set_propagated_clock [all_clocks]

# extracted by eco_extract.tcl in a session of its own
read_spef $::env(RESULTS_DIR)/5_eco.spef

set margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set db [ord::get_db]

puts "ECO: before"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# the next slower flavor of a master, or empty
proc slower {name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

# cells that drive PIN alone, nearest first, at most DEPTH of them
proc sole_drivers {pin depth} {
  set found {}
  set current [get_pins $pin]
  for {set i 0} {$i < $depth} {incr i} {
    set net [get_nets -of_objects $current]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $drivers] != 1 || [llength $loads] != 1} {
      break
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $drivers]]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
      break
    }
    lappend found $inst
    set inputs [get_pins -of_objects [get_cells -of_objects $drivers] -filter "direction == input"]
    if {[llength $inputs] != 1} {
      break
    }
    set current $inputs
  }
  return $found
}

set swaps 0
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin] {
    lappend misses [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  puts "ECO: round $round, [expr {[llength $misses] / 2}] endpoints below $margin ps of hold"
  set changed 0
  foreach {pin hold} $misses {
    if {[string first / $pin] < 0} {
      continue
    }
    foreach inst [sole_drivers $pin 3] {
      set old [[$inst getMaster] getName]
      set new [slower $old]
      if {$new eq "" || [$db findMaster $new] eq "NULL"} {
        continue
      }
      $inst swapMaster [$db findMaster $new]
      if {[get_property [get_pins $pin] slack_max] < $setup_margin} {
        $inst swapMaster [$db findMaster $old]
        continue
      }
      puts "ECO: [$inst getName] $old -> $new for $pin"
      incr swaps
      incr changed
      break
    }
  }
  if {$changed == 0} {
    break
  }
}
puts "ECO: $swaps swaps"

# Slew: a pin over the limit less ECO_SLEW_MARGIN percent at the slow corner
# gets its driver swapped one flavor faster (RVT to LVT to SLVT), as long as
# hold at the endpoints keeps ECO_HOLD_MARGIN. In run slice-11 four pins of
# the configuration block sat 4% over the 320 ps limit, each behind an
# HB4xp67 hold buffer that drives 50 um of wire.
proc faster {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

set slew_limit [expr {320.0 * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set slew_swaps 0
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set changed 0
  set over 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [get_nets -of_objects [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
      set worst 0
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set slew [get_property $load slew_max]
        if {$slew > $worst} {
          set worst $slew
        }
      }
      if {$worst <= $slew_limit} {
        continue
      }
      incr over
      set old [$master getName]
      set new [faster $old]
      if {$new eq "" || [$db findMaster $new] eq "NULL"} {
        puts [format "ECO: %s %s drives %.1f ps of slew, no faster flavor" [$inst getName] $old $worst]
        continue
      }
      $inst swapMaster [$db findMaster $new]
      set least 1e9
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set value [get_property $load slack_min]
        if {$value < $least} {
          set least $value
        }
      }
      if {$least < $margin} {
        $inst swapMaster [$db findMaster $old]
        puts [format "ECO: %s %s drives %.1f ps of slew, left for hold (%.1f ps)" [$inst getName] $old $worst $least]
        continue
      }
      puts [format "ECO: %s %s -> %s, %.1f ps of slew" [$inst getName] $old $new $worst]
      incr slew_swaps
      incr changed
    }
  }
  puts "ECO: slew round $round, $over drivers over [format %.0f $slew_limit] ps"
  if {$changed == 0} {
    break
  }
}
puts "ECO: $slew_swaps slew swaps"

puts "ECO: after"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
