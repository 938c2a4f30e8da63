# Routing ECO on the routed top, after the flavour swaps of eco_hold.tcl and
# eco_launch.tcl:
# * a path under ECO_SETUP_SWAP_MARGIN of setup at SS has its cells swapped
#   one flavour faster, as long as every path through each keeps the hold
#   margin (a long scan link through the placement repair's RVT buffers
#   missed setup by 17.3 ps at sign-off in run top-20, where the flow's
#   extraction gave it more);
# and for what no swap reaches:
# * a flop-to-flop link (a scan link) that still misses hold at FF gets a
#   delay cell at its endpoint pin, the smallest that covers the miss within
#   the setup it has (hold_pad.tcl's cells); so does a link from an input
#   port to a register pin, whose RVT hold buffers no swap slows further
#   (clean-06: scan_in[32] into spare_14_26_flop_0/SI, -2.8 ps at FF, a spare
#   flop at the south edge that starts chain 32, with 231.7 ps of setup);
# * each DRC marker that sign-off found and the router did not (V1 corner
#   spacing, which the router's rules don't hold) in TOP_DRC_MARKERS, one a
#   line "RULE X1 Y1 X2 Y2 RUN" in um as sign-off's report gives it ('#'
#   starts a comment): the standard cell nearest the marker's centre that is
#   not a clock gate moves by the first of TOP_DRC_SHIFTS sites that is free.
# The nets on every changed or moved cell are routed again. With nothing to
# do the database is written unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_eco.spef
source $::env(UAC_ROOT)/flow/common/hold_pad.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reach [expr {round(0.5 * $units)}]
set margin $::env(ECO_HOLD_MARGIN)
set touched [dict create]
set db [ord::get_db]


# setup by flavour swaps
proc faster {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}
set setup_margin $::env(ECO_SETUP_SWAP_MARGIN)
set swaps 0
foreach round {1 2 3} {
  set paths [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1 -corner slow]
  set cells {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [[sta::sta_to_db_inst $cell] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        continue
      }
      dict set cells [get_full_name $cell] [get_full_name $pin]
    }
  }
  # A cell is swapped only where every path through it has the hold margin
  # and 10 ps more, read before any swap: a swap taken back in the same
  # session left the timer's state broken (a worst setup of -1495.4 ps and
  # then a crash in run top-20).
  set chosen {}
  dict for {name pin} $cells {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set new [faster [[$inst getMaster] getName]]
    if {$new eq "" || [$db findMaster $new] eq "NULL"} {
      continue
    }
    if {[get_property [get_pins $pin] slack_min] >= $margin + 10.0} {
      lappend chosen $inst $new
    }
  }
  set changed 0
  foreach {inst new} $chosen {
    $inst swapMaster [$db findMaster $new]
    incr changed
  }
  incr swaps $changed
  puts [format "ECO: setup round %d, %d paths under %.1f ps at SS, %d cells one flavour faster" \
    $round [llength $paths] $setup_margin $changed]
  if {$changed == 0} {
    break
  }
}
puts "ECO: $swaps setup swaps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

proc touch_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set ::touched [$net getName] 1
    }
  }
}

# hold at flop-to-flop links; the path ends are read out before any other
# query, since they go stale once timing is updated
set ends {}
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
  lappend ends [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [get_property $path slack]
}
set links {}
foreach {start end slack} $ends {
  if {[llength [get_ports -quiet $end]]} {
    continue
  }
  if {[llength [get_ports -quiet $start]]} {
    if {[get_property [get_ports $start] direction] eq "input"} {
      lappend links [list $end $slack [get_property [get_pins $end] slack_max]]
    }
    continue
  }
  set drivers [get_pins -of_objects [get_nets -of_objects [get_pins $end]] -filter "direction == output"]
  if {[llength $drivers] == 1 && [get_full_name [get_cells -of_objects $drivers]] eq \
      [get_full_name [get_cells -of_objects [get_pins $start]]]} {
    lappend links [list $end $slack [get_property [get_pins $end] slack_max]]
  }
}
# The swaps above need no routing and are timed with the extracted
# parasitics. The incremental route starts ahead of the edits below, or the
# nets that they make get no guide and stay unrouted (run top-20); once it
# has started, a changed net is timed from its global route estimate.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

set inserted 0
set new_cells {}
foreach link $links {
  lassign $link name hold setup
  set choice [hold_pad_cell [expr {$margin - $hold}] $setup]
  if {$choice eq {}} {
    puts [format "ECO: %s misses hold by %.1f ps, no delay cell within its setup (%.1f ps)" $name $hold $setup]
    continue
  }
  set cell [lindex $choice 0]
  set driver [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]]]
  set old_net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
  set pin [sta::sta_to_db_pin [get_pins $name]]
  set box [$pin getBBox]
  insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -location [list \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]] \
    -buffer_name eco_hold_link_$inserted -net_name eco_hold_link_net_$inserted
  dict set touched [$old_net getName] 1
  set new_net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  dict set touched [$new_net getName] 1
  lappend new_cells [[[sta::sta_to_db_pin [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]] getInst] getName]
  puts [format "ECO: %s from %s, hold %.1f ps, setup %.1f ps: %s" $name $driver $hold $setup $cell]
  incr inserted
}
puts "ECO: $inserted delay cells at flop-to-flop and port-to-register links"

set markers {}
set stream [open $::env(TOP_DRC_MARKERS)]
foreach line [split [read $stream] "\n"] {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 6 || ![string is double [lindex $line 1]] || ![string is double [lindex $line 4]]} {
    utl::error FLW 940 "unreadable marker line: $line"
  }
  lappend markers $line
}
close $stream
puts "ECO: [llength $markers] DRC markers"

proc movable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$inst getPlacementStatus] ni {PLACED LOCKED}} {
    return 0
  }
  set name [$master getName]
  return [expr {![string match ICG* $name] && ![string match TAP* $name] && ![string match *FILLER* $name] \
    && ![string match DECAP* $name]}]
}

# instances whose box lies within reach of BOX
proc near {box} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    set b [$inst getBBox]
    if {[$b xMax] >= [lindex $box 0] && [$b xMin] <= [lindex $box 2] && \
        [$b yMax] >= [lindex $box 1] && [$b yMin] <= [lindex $box 3]} {
      lappend found $inst
    }
  }
  return $found
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
if {$inserted || [llength $markers]} {
  remove_fillers
}
foreach marker $markers {
  lassign $marker rule x1 y1 x2 y2 run
  set cx [expr {round(($x1 + $x2) / 2 * $units)}]
  set cy [expr {round(($y1 + $y2) / 2 * $units)}]
  set box [list [expr {$cx - $reach}] [expr {$cy - $reach}] [expr {$cx + $reach}] [expr {$cy + $reach}]]
  set candidates {}
  foreach inst [near $box] {
    if {[movable $inst]} {
      set b [$inst getBBox]
      set distance [expr {abs(([$b xMin] + [$b xMax]) / 2 - $cx) + abs(([$b yMin] + [$b yMax]) / 2 - $cy)}]
      lappend candidates [list $distance $inst]
    }
    touch_nets $inst
  }
  if {[llength $candidates] == 0} {
    utl::error FLW 942 "no movable cell near the $rule marker at ($x1, $y1)"
  }
  set inst [lindex [lsort -integer -index 0 $candidates] 0 1]
  lassign [$inst getLocation] x y
  set moved 0
  foreach shift $::env(TOP_DRC_SHIFTS) {
    $inst setLocation [expr {$x + $shift * $site_width}] $y
    set clear 1
    set b [$inst getBBox]
    foreach other [near [list [expr {[$b xMin] + 1}] [expr {[$b yMin] + 1}] [expr {[$b xMax] - 1}] [expr {[$b yMax] - 1}]]] {
      if {$other ne $inst && ![[$other getMaster] isFiller]} {
        set clear 0
      }
    }
    set core [$block getCoreArea]
    if {$clear && [$b xMin] >= [$core xMin] && [$b xMax] <= [$core xMax]} {
      set moved $shift
      break
    }
  }
  if {$moved == 0} {
    $inst setLocation $x $y
    utl::error FLW 943 "no free place for [$inst getName] near the $rule marker at ($x1, $y1)"
  }
  puts [format "ECO: %s marker at (%.2f, %.2f) from %s: %s (%s) moved %+d sites" $rule $x1 $y1 $run \
    [$inst getName] [[$inst getMaster] getName] $moved]
  touch_nets $inst
}

if {$inserted == 0 && [llength $markers] == 0} {
  puts "ECO: nothing to route"
  global_route -end_incremental
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}
# Only the new delay cells move: every other cell is locked while they are
# legalised, since a moved neighbour would leave its wires behind.
if {$inserted} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# nets at pins that an earlier run of this step found without access point
source $::env(UAC_ROOT)/flow/common/eco_access.tcl
foreach name [eco_access_nets] {
  dict set touched $name 1
}

dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 944 "ECO net $name not found"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets routed again"
global_route -end_incremental
set arguments {}
foreach {name flag} {OR_SEED -or_seed VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
  VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    lappend arguments $flag $::env($name)
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 {*}$arguments
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
