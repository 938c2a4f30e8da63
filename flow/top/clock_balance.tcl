# Clock tree balanced by delay after it is built.
# The tree builder leaves the spine's registers spread over some 130 ps at SS,
# with its gated branches furthest off, and clocks the partitions' pins tens of
# ps away from the time that their own trees need. Each pass walks the tree from
# the clock port and, at the highest buffer or clock gate whose every sink is
# early, puts buffers in series ahead of its input, so that one insertion serves
# a whole branch. A partition pin counts with the partition's own insertion
# delay from its slow view.

proc slice_insertion {view} {
  set stream [open $view]
  set text [read $stream]
  close $stream
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
    utl::error FLW 910 "no max_clock_tree_path in $view"
  }
  return $value
}

# {pin ps}: every sink's arrival at SS, partitions with their insertion
proc clock_sink_arrivals {insertion} {
  set arrivals [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set arrival [expr {[dict get $corners slow] * 1e12}]
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      set arrival [expr {$arrival + $insertion}]
    }
    dict set arrivals [get_full_name $pin] $arrival
  }
  return $arrivals
}

# the clock inputs that a node's output drives: sinks, buffers and clock gates
proc clock_children {input} {
  set inst [get_cells -of_objects [get_pins $input]]
  set output [get_pins -of_objects $inst -filter "direction == output"]
  set children {}
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set name [get_full_name $load]
    if {[string first / $name] > 0} {
      lappend children $name
    }
  }
  return $children
}

proc clock_node_input {pin} {
  set cell [get_property [get_lib_cells -of_objects [get_cells -of_objects [get_pins $pin]]] name]
  if {[string match ICG* $cell]} {
    return [string match */CLK $pin]
  }
  return [expr {[string match BUF* $cell] && [string match */A $pin]}]
}

# the latest sink below each node input, into ::clock_latest
proc clock_latest_below {pin} {
  if {[dict exists $::clock_sinks $pin]} {
    set latest [dict get $::clock_sinks $pin]
  } elseif {[clock_node_input $pin]} {
    set latest {}
    foreach child [clock_children $pin] {
      set below [clock_latest_below $child]
      if {$below ne {} && ($latest eq {} || $below > $latest)} {
        set latest $below
      }
    }
  } else {
    set latest {}
  }
  dict set ::clock_latest $pin $latest
  return $latest
}

proc clock_balance_node {pin target tolerance step cell pass} {
  set latest [dict get $::clock_latest $pin]
  if {$latest eq {}} {
    return 0
  }
  set added 0
  set deficit [expr {$target - $latest}]
  if {$deficit > $tolerance} {
    # Next to the input, so that the parent's wire and load stay as they were
    set box [[sta::sta_to_db_pin [get_pins $pin]] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    set added [expr {max(1, int($deficit / $step))}]
    for {set i 0} {$i < $added} {incr i} {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location $location \
        -buffer_name clock_balance_${pass}_[incr ::clock_balance_count]
    }
    # The branch below now counts as that much later.
    set target [expr {$target - $added * $step}]
  }
  if {![clock_node_input $pin]} {
    return $added
  }
  foreach child [clock_children $pin] {
    incr added [clock_balance_node $child $target $tolerance $step $cell $pass]
  }
  return $added
}

proc balance_clock_tree {view cell step tolerance passes} {
  set insertion [slice_insertion $view]
  puts [format "Clock balance: partition insertion %.1f ps at SS" $insertion]
  set ::clock_balance_count 0
  set roots {}
  set root_net [[[ord::get_db_block] findBTerm clk] getNet]
  foreach load [get_pins -of_objects [get_nets [$root_net getName]] -filter "direction == input"] {
    set name [get_full_name $load]
    if {[string first / $name] > 0} {
      lappend roots $name
    }
  }
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement
    set ::clock_sinks [clock_sink_arrivals $insertion]
    set ::clock_latest [dict create]
    foreach root $roots {
      clock_latest_below $root
    }
    set values [lsort -real [dict values $::clock_sinks]]
    # A few sinks far out on one leaf would otherwise set the insertion delay
    # of the whole tree, so the target is the 99th percentile.
    if {$pass == 1} {
      set target [lindex $values [expr {int(0.99 * ([llength $values] - 1))}]]
    }
    set added 0
    foreach root $roots {
      incr added [clock_balance_node $root $target $tolerance $step $cell $pass]
    }
    puts [format "Clock balance: pass %d, %d sinks from %.1f to %.1f ps, target %.1f ps, %d buffers" \
      $pass [llength $values] [lindex $values 0] [lindex $values end] $target $added]
    if {$added == 0} {
      break
    }
  }
  estimate_parasitics -placement
  return $::clock_balance_count
}

# 1 when the net traces back to the clock port through buffers only
proc clock_net_ungated {net} {
  while {[$net getBTermCount] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
}

# The tree driver to join at (PX, PY), in DBU: the least wire plus WEIGHT um
# for each ps that it arrives before LIMIT, since the balance must make up
# that time with delay buffers, whose delay scales from SS to FF unlike the
# tree's wires. The nearest driver alone put a register of a trial 840 ps
# early. Returns the candidate {net x y arrival} with its distance appended.
proc clock_best_candidate {candidates px py limit dbu weight} {
  set best {}
  set best_cost 1e18
  foreach candidate $candidates {
    lassign $candidate net x y arrival
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    set cost [expr {double($distance) / $dbu + $weight * ($limit - $arrival)}]
    if {$cost < $best_cost} {
      set best [concat $candidate $distance]
      set best_cost $cost
    }
  }
  return $best
}

# Each partition clock pin that cts_pre.tcl took off gets a buffer of its own
# on the nearest ungated net of the register tree that arrives early enough
# for the partition's insertion delay, with room for the balance buffers.
proc attach_partition_clocks {view cell room} {
  set insertion [slice_insertion $view]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  # The balance aims at the 99th percentile of the sinks, so the partitions
  # do too. With the latest sink instead (1,041 ps, one register at the end of
  # a long leaf), two partitions of a trial took nets that left them 95 ps
  # after that target. Among the nets that arrive early enough, the pin takes
  # a near one that arrives late: a partition joined 450 ps early is padded by
  # the balance with delay buffers, whose delay scales from SS to FF unlike
  # the tree's wires, while one joined 300 um away took five repeaters and
  # ended 150 ps after the target (trials on the views of slice-10).
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    lappend values [expr {[dict get $corners slow] * 1e12}]
  }
  set values [lsort -real $values]
  set latest [lindex $values [expr {int(0.99 * ([llength $values] - 1))}]]
  set limit [expr {$latest - $insertion - $room}]

  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ![clock_net_ungated $net]} {
      continue
    }
    set times [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/Y] vertices] 0] rise]
    if {![dict exists $times clk slow]} {
      continue
    }
    set arrival [expr {[dict get $times clk slow] * 1e12}]
    if {$arrival <= $limit} {
      set box [$inst getBBox]
      lappend candidates [list $net [$box xMin] [$box yMin] $arrival]
    }
  }
  puts [format "Clock: %d tree nets arrive by %.1f ps at SS" [llength $candidates] $limit]

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne "NULL"} {
      continue
    }
    set box [$pin getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best [clock_best_candidate $candidates $px $py $limit $dbu 0.5]
    if {$best eq {}} {
      utl::error FLW 911 "no tree net early enough for [$inst getName]/clk"
    }
    set best_distance [lindex $best 4]
    lassign $best net x y arrival
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clkbuf_[$inst getName]]
    set output [odb::dbNet_create $block clknet_[$inst getName]]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $pin connect $output
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    puts [format "Clock: %s/clk on %s (%.1f ps at SS), %.1f um away" [$inst getName] [$net getName] \
      $arrival [expr {double($best_distance) / $dbu}]]
  }
}

# Repeaters on long clock wires. The tree builder's leaves over the spine reach
# sinks 100 to 250 um from their driver (run top-11: 226 ps of slew at TT on
# one leaf, limit 60, and a return-station flop clocked 130 ps after its
# neighbour, 18 ps short of hold at FF). From each leaf buffer of the tree
# builder down, and on the wires to the partitions' clock buffers, each driver
# whose farthest load lies more than MAX_UM away (Manhattan) gets a repeater
# toward that load's group, MAX_UM from the driver or halfway, and the walk
# goes on below the new repeater. Above the leaves the builder buffers the tree
# itself: repeaters there delayed every sink by 55 to 80 ps at SS in trials,
# and left the branches up to 110 ps apart at FF once balanced at SS.
proc clock_pin_location {pin} {
  set box [[sta::sta_to_db_pin [get_pins $pin]] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc clock_repeat_node {input cell max_um active} {
  set inst [get_cells -of_objects [get_pins $input]]
  if {[string match clkbuf_leaf_* [get_full_name $inst]]} {
    set active 1
  }
  set output [get_full_name [get_pins -of_objects $inst -filter "direction == output"]]
  lassign [clock_pin_location $output] dx dy
  set added 0
  for {set round 0} {$round < 32} {incr round} {
    set far {}
    set farthest {}
    set farthest_distance 0
    foreach load [clock_children $input] {
      # Above the leaves only the wires to the partitions' clock buffers
      if {!$active && ![string match clkbuf_u_slice* $load] && ![string match clock_repeat_* $load]} {
        continue
      }
      lassign [clock_pin_location $load] x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance > $max_um} {
        lappend far [list $load $x $y]
        if {$distance > $farthest_distance} {
          set farthest [list $load $x $y]
          set farthest_distance $distance
        }
      }
    }
    if {$far eq {}} {
      break
    }
    # The farthest load's group: the far loads within MAX_UM of it
    lassign $farthest name fx fy
    set group {}
    set sx 0.0
    set sy 0.0
    foreach item $far {
      lassign $item load x y
      if {abs($x - $fx) + abs($y - $fy) <= $max_um} {
        lappend group $load
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
    }
    set cx [expr {$sx / [llength $group]}]
    set cy [expr {$sy / [llength $group]}]
    set span [expr {abs($cx - $dx) + abs($cy - $dy)}]
    set step [expr {min($max_um, $span / 2.0)}]
    set fraction [expr {$span > 0 ? $step / $span : 0}]
    set location [list [expr {$dx + ($cx - $dx) * $fraction}] [expr {$dy + ($cy - $dy) * $fraction}]]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $group] -location $location \
      -buffer_name clock_repeat_[incr ::clock_repeat_count]
    incr added
  }
  foreach child [clock_children $input] {
    if {[clock_node_input $child]} {
      incr added [clock_repeat_node $child $cell $max_um $active]
    }
  }
  return $added
}

proc repeat_long_clock_wires {cell max_um} {
  set ::clock_repeat_count 0
  set root_net [[[ord::get_db_block] findBTerm clk] getNet]
  set added 0
  foreach load [get_pins -of_objects [get_nets [$root_net getName]] -filter "direction == input"] {
    set name [get_full_name $load]
    if {[string first / $name] > 0 && [clock_node_input $name]} {
      incr added [clock_repeat_node $name $cell $max_um 0]
    }
  }
  puts [format "Clock: %d repeaters on clock wires over %.0f um" $added $max_um]
  return $added
}

# Registers that the tree builder left far out on a long leaf: more than MARGIN
# ps after the 99th percentile of the sinks at SS (run top-11 and a trial: an
# ingress register 220 ps and three trunk registers 60 ps after it, the first
# 100 ps short of hold at global route). Each such register on an ungated
# branch moves to the nearest driver of the ungated tree that arrives ROOM ps
# before that percentile, and the balance then brings it to the target.
proc rehome_late_sinks {margin room} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set arrivals {}
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set value [expr {[dict get $corners slow] * 1e12}]
    lappend arrivals $pin $value
    lappend values $value
  }
  set values [lsort -real $values]
  set target [lindex $values [expr {int(0.99 * ([llength $values] - 1))}]]

  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ![clock_net_ungated $net]} {
      continue
    }
    set block_load 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set block_load 1
      }
    }
    if {$block_load} {
      continue
    }
    set times [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/Y] vertices] 0] rise]
    if {![dict exists $times clk slow]} {
      continue
    }
    set arrival [expr {[dict get $times clk slow] * 1e12}]
    if {$arrival <= $target - $room} {
      set box [$inst getBBox]
      lappend candidates [list $net [$box xMin] [$box yMin] $arrival]
    }
  }

  set moved 0
  foreach {pin value} $arrivals {
    if {$value <= $target + $margin} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set old [$iterm getNet]
    if {![clock_net_ungated $old]} {
      puts [format "Clock: %s %.1f ps at SS, on a gated branch, left" [get_full_name $pin] $value]
      continue
    }
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best [clock_best_candidate $candidates $px $py [expr {$target - $room}] $dbu 0.5]
    if {$best eq {}} {
      puts [format "Clock: %s %.1f ps at SS, no early driver, left" [get_full_name $pin] $value]
      continue
    }
    set best_distance [lindex $best 4]
    lassign $best net x y arrival
    $iterm disconnect
    $iterm connect $net
    incr moved
    puts [format "Clock: %s from %.1f ps at SS onto %s (%.1f ps), %.1f um away" [get_full_name $pin] \
      $value [$net getName] $arrival [expr {double($best_distance) / $dbu}]]
  }
  puts [format "Clock: %d registers moved, target %.1f ps at SS" $moved $target]
  # The moved pins need parasitics again (EST-0104 otherwise).
  estimate_parasitics -placement
  return $moved
}
