# Setup ECO on the routed partition by flavour swaps, after the hold and slew
# swaps of eco_hold.tcl. A path under ECO_SETUP_SWAP_MARGIN at SS has its
# cells swapped one flavour faster, where every path through each keeps the
# hold margin and 10 ps more. Every flavour has the same layout, so no wire
# changes. In clean-04 the allocator's parameter adders into reach_held
# missed setup by 3.5 ps on the flow's extraction through RVT cells, with
# their gated capture clocked 43 ps before the launch.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_eco.spef

set margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_SWAP_MARGIN)
set db [ord::get_db]

puts "ECO: setup before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

proc faster {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

# Candidates are read before any swap, since a swap taken back in the same
# session left the timer's state broken at the top (run top-20).
set swaps 0
foreach round {1 2 3} {
  set paths [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 \
    -endpoint_path_count 1 -corner slow]
  set cells {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} {
        continue
      }
      if {[string match ICG* [$master getName]]} {
        continue
      }
      dict set cells [$inst getName] [get_full_name $pin]
    }
  }
  set chosen {}
  dict for {name pin} $cells {
    set inst [[ord::get_db_block] findInst $name]
    set new [faster [[$inst getMaster] getName]]
    if {$new eq "" || [$db findMaster $new] eq "NULL"} {
      continue
    }
    if {[get_property [get_pins $pin] slack_min] >= $margin + 10.0} {
      lappend chosen $inst $new
    }
  }
  foreach {inst new} $chosen {
    puts "ECO: [$inst getName] [[$inst getMaster] getName] -> $new"
    $inst swapMaster [$db findMaster $new]
  }
  set changed [expr {[llength $chosen] / 2}]
  incr swaps $changed
  puts [format "ECO: setup round %d, %d paths under %.1f ps at SS, %d cells one flavour faster" \
    $round [llength $paths] $setup_margin $changed]
  if {$changed == 0} {
    break
  }
}
puts "ECO: $swaps setup swaps"

puts "ECO: setup after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
