# Hold ECO for flop-to-flop links on the routed database
#
# A scan link from one flop to the next has no cell between them, so the
# flavor swaps of eco_hold.tcl cannot reach it. An endpoint that still misses
# hold has its launching flop swapped one flavor slower, as long as setup
# keeps its margin at every path that the flop starts. Like every flavor swap
# this touches no wire.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_eco.spef

set margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set db [ord::get_db]

proc slower {name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

# the flop that drives PIN straight from its output, or empty
proc launching_register {pin} {
  set net [get_nets -of_objects [get_pins $pin]]
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  # A net driven from a port or a partition pin has no flop to swap, and
  # asking the database for its cell's master crashed the session (clean-06).
  set cells [get_cells -quiet -of_objects $drivers]
  if {[llength $cells] != 1} {
    return ""
  }
  set inst [sta::sta_to_db_inst $cells]
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return ""
  }
  return $inst
}

proc register_setup_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

puts "ECO: launch swaps, before"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# Every candidate is judged before any swap, with the setup that its paths
# have now and room for the slower flavour's clock-to-output. A swap taken
# back in the same session left the timer broken in run top-20. The path ends
# are read out before any other query, since a slack query updates the timer
# and leaves them stale (an abort in clean-06).
set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin] {
  lappend ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
set chosen [dict create]
foreach {pin slack} $ends {
  if {[string first / $pin] < 0} {
    continue
  }
  set launch [launching_register $pin]
  if {$launch eq "" || [dict exists $chosen [$launch getName]]} {
    continue
  }
  set old [[$launch getMaster] getName]
  set new [slower $old]
  if {$new eq "" || [$db findMaster $new] eq "NULL"} {
    puts "ECO: [$launch getName] $old has no slower flavor, $pin left"
    continue
  }
  if {[register_setup_slack $launch] < $setup_margin + $::env(ECO_LAUNCH_HEADROOM)} {
    puts "ECO: [$launch getName] $old left for setup, $pin left"
    continue
  }
  dict set chosen [$launch getName] [list $new $pin $slack]
}
set swaps 0
dict for {name item} $chosen {
  lassign $item new pin slack
  set launch [[ord::get_db_block] findInst $name]
  set old [[$launch getMaster] getName]
  $launch swapMaster [$db findMaster $new]
  puts [format "ECO: %s %s -> %s, launching %s (%.1f ps)" $name $old $new $pin $slack]
  incr swaps
}
puts "ECO: $swaps launch swaps"

puts "ECO: launch swaps, after"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
