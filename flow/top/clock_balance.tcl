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

# Each partition clock pin that cts_pre.tcl took off gets a buffer of its own
# on the nearest ungated net of the register tree that arrives early enough
# for the partition's insertion delay, with room for the balance buffers.
proc attach_partition_clocks {view cell room} {
  set insertion [slice_insertion $view]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set latest 0
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set latest [expr {max($latest, [dict get $corners slow] * 1e12)}]
  }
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
    set best {}
    set best_distance 1e18
    foreach candidate $candidates {
      lassign $candidate net x y arrival
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best eq {}} {
      utl::error FLW 911 "no tree net early enough for [$inst getName]/clk"
    }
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
