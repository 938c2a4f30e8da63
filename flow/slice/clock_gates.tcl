# Trial, not part of the partition's flow: clock gates of the partition, each
# over leaf buffers of its own (make slice-gate-trial, run record slice-15).
#
# The tree builder gives every gated net a root buffer and a binary tree of up
# to four levels below the gate, and then matches the whole register tree to
# that depth with three delay stages of BUFx24 at its root (slice-14: 289 ps at
# SS from the clk pin to the registers' mean). Here each gate drives one level
# of leaf buffers (two where it has more than eight). Then either
#   keep:   the gates stay on the clock net and the tree is built for clk alone
#           (clock_tree_synthesis -clk_nets clk), which times the gates from its
#           own estimate of their delay; or
#   hookup: the gates leave the clock net while the register tree is built and
#           join the tree net whose arrival plus their own delay meets the
#           registers' mean.
# slice_gate_refine then moves each gate whose registers lie beyond the
# tolerance from the ungated mean, for SLICE_GATE_ROUNDS rounds.

proc sg_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set ::slice_gates(leaf) [sg_setting SLICE_GATE_LEAF BUFx24_ASAP7_75t_L]
set ::slice_gates(mid) BUFx24_ASAP7_75t_L
set ::slice_gates(leaf_size) [sg_setting SLICE_GATE_LEAF_SIZE 24]
set ::slice_gates(leaf_span) [sg_setting SLICE_GATE_LEAF_SPAN 50.0]
set ::slice_gates(mid_size) 8
set ::slice_gates(mid_span) 60.0
# gate size by the number of loads it drives
set ::slice_gates(sizes) [string map [list _R _[sg_setting SLICE_GATE_VT SL]] \
  {2 ICGx2_ASAP7_75t_R 4 ICGx3_ASAP7_75t_R 6 ICGx4_ASAP7_75t_R 8 ICGx5_ASAP7_75t_R}]
set ::slice_gates(mode) [sg_setting SLICE_GATE_MODE keep]
set ::slice_gates(reach) [sg_setting SLICE_GATE_REACH 40.0]
set ::slice_gates(rounds) [sg_setting SLICE_GATE_ROUNDS 0]
set ::slice_gates(tolerance) 6.0

proc sg_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc sg_xy {object} {
  set box [$object getBBox]
  return [list [sg_um [expr {([$box xMin] + [$box xMax]) / 2}]] [sg_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc sg_split {items size span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $size && $dx + $dy <= $span || [llength $items] < 2} {
    return [list $items]
  }
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -real -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sg_split [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [sg_split [lrange $sorted $half end] $size $span]]
}

proc sg_centre {items} {
  set sx 0.0
  set sy 0.0
  foreach item $items {
    set sx [expr {$sx + [lindex $item 1]}]
    set sy [expr {$sy + [lindex $item 2]}]
  }
  return [list [expr {$sx / [llength $items]}] [expr {$sy / [llength $items]}]]
}

# A buffer of MASTER at (x, y) driving a new clock net; returns [list inst net].
proc sg_buffer {master prefix x y} {
  set block [ord::get_db_block]
  set index [incr ::slice_gates(count)]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$index]
  set net [odb::dbNet_create $block ${prefix}_net_$index]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  set units [$block getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {round($x * $units - $width / 2)}] [expr {round($y * $units - $height / 2)}]
  $inst setPlacementStatus PLACED
  return [list $inst $net]
}

# Buffers of MASTER over the pins ITEMS ({iterm x y}), in clusters; returns
# their input pins as items.
proc sg_level {items master prefix size span} {
  set inputs {}
  foreach cluster [sg_split $items $size $span] {
    lassign [sg_centre $cluster] x y
    lassign [sg_buffer $master $prefix $x $y] inst net
    foreach item $cluster {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $net
    }
    lappend inputs [list [$inst findITerm A] $x $y]
  }
  return $inputs
}

# Before the tree: leaves under every gate, gates sized, and in hookup mode taken off the clock net.
proc slice_gate_leaves {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ::slice_gates(count) 0
  set ::slice_gates(list) {}
  set leaves 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    set items {}
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend items [concat $iterm [sg_xy $iterm]]
      }
    }
    set loads [sg_level $items $::slice_gates(leaf) clock_gate_leaf \
      $::slice_gates(leaf_size) $::slice_gates(leaf_span)]
    incr leaves [llength $loads]
    if {[llength $loads] > $::slice_gates(mid_size)} {
      set loads [sg_level $loads $::slice_gates(mid) clock_gate_mid \
        $::slice_gates(mid_size) $::slice_gates(mid_span)]
    }
    foreach item $loads {
      [lindex $item 0] connect $output
    }
    set master [lindex $::slice_gates(sizes) end]
    foreach {count name} $::slice_gates(sizes) {
      if {[llength $loads] <= $count} {
        set master $name
        break
      }
    }
    $inst swapMaster [$db findMaster $master]
    if {$::slice_gates(mode) eq "hookup"} {
      [$inst findITerm CLK] disconnect
    }
    lappend ::slice_gates(list) [$inst getName]
  }
  puts [format "Clock: %d gates off the clock net, over %d leaf buffers" \
    [llength $::slice_gates(list)] $leaves]
}

# CORNER, or the only corner that TIMES ({corner time ...}) holds
proc sg_corner {corner times} {
  if {![dict exists $times $corner] && [dict size $times] == 1} {
    return [lindex [dict keys $times] 0]
  }
  return $corner
}

proc sg_arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  set corner [sg_corner $corner [dict get $times clk]]
  if {![dict exists $times clk $corner]} {
    utl::error FLW 930 "no clock arrival at $pin"
  }
  return [expr {[dict get $times clk $corner] * 1e12}]
}

# Clock arrival at every register clock pin at CORNER, as the sign-off mean counts them, by instance name
proc sg_register_arrivals {corner} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set name [sg_corner $corner $corners]
    if {[dict exists $corners $name]} {
      dict set arrivals [string map {\\ {}} [get_full_name [$pin instance]]] [expr {[dict get $corners $name] * 1e12}]
    }
  }
  return $arrivals
}

# The gate's registers' mean arrival, through its leaves
proc sg_gate_mean {gate arrivals} {
  set sum 0.0
  set count 0
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match clock_gate_* [$inst getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[dict exists $arrivals [string map {\\ {}} [$inst getName]]]} {
        set sum [expr {$sum + [dict get $arrivals [string map {\\ {}} [$inst getName]]]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 932 "no clock arrival below [$gate getName]"
  }
  return [expr {$sum / $count}]
}

# the registers whose clock comes through a gate, by instance name
proc sg_gated_registers {} {
  set gated [dict create]
  foreach name $::slice_gates(list) {
    set nets [list [[[[ord::get_db_block] findInst $name] findITerm GCLK] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match clock_gate_* [$inst getName]]} {
          lappend nets [[$inst findITerm Y] getNet]
        } else {
          dict set gated [string map {\\ {}} [$inst getName]] 1
        }
      }
    }
  }
  return $gated
}

# After the tree: each gate joins the tree net, within reach, whose driver's
# arrival plus the gate's own delay to its registers comes nearest the mean
# of the ungated registers at SS; two rounds, the second with each gate's
# delay as measured on the first.
proc slice_gate_hookup {corner} {
  set block [ord::get_db_block]
  set gates [lmap name $::slice_gates(list) {$block findInst $name}]
  set drivers {}
  foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf|delaybuf)_} [$inst getName]]} {
      lappend drivers $inst
    }
  }
  estimate_parasitics -placement
  set gated [sg_gated_registers]
  set sum 0.0
  set count 0
  dict for {name time} [sg_register_arrivals $corner] {
    if {![dict exists $gated $name]} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 933 "no ungated register with a clock arrival at $corner"
  }
  set target [expr {$sum / $count}]
  puts [format "Clock: ungated mean %.1f ps at %s over %d registers" $target $corner $count]

  set delay [dict create]
  foreach gate $gates {
    dict set delay [$gate getName] 70.0
  }
  foreach round {1 2} {
    set arrival [dict create]
    foreach driver $drivers {
      dict set arrival [$driver getName] [sg_arrival [$driver getName]/Y $corner]
    }
    foreach gate $gates {
      lassign [sg_xy $gate] gx gy
      set best ""
      set best_error 1e9
      foreach driver $drivers {
        lassign [sg_xy $driver] dx dy
        if {abs($dx - $gx) + abs($dy - $gy) > $::slice_gates(reach)} {
          continue
        }
        set error [expr {abs([dict get $arrival [$driver getName]] + [dict get $delay [$gate getName]] - $target)}]
        if {$error < $best_error} {
          set best $driver
          set best_error $error
        }
      }
      if {$best eq ""} {
        utl::error FLW 931 "no clock tree buffer within $::slice_gates(reach) um of [$gate getName]"
      }
      set pin [$gate findITerm CLK]
      if {[$pin getNet] ne "NULL"} {
        $pin disconnect
      }
      $pin connect [[$best findITerm Y] getNet]
    }
    estimate_parasitics -placement
    set arrivals [sg_register_arrivals $corner]
    set errors {}
    foreach gate $gates {
      set input [sg_arrival [$gate getName]/CLK $corner]
      set mean [sg_gate_mean $gate $arrivals]
      dict set delay [$gate getName] [expr {$mean - $input}]
      lappend errors [expr {$mean - $target}]
      if {$round == 2 && abs($mean - $target) > $::slice_gates(tolerance)} {
        set loads [expr {[[[$gate findITerm GCLK] getNet] getITermCount] - 1}]
        puts [format "Clock: %s (%s, %d loads) at %.1f ps, registers at %+.1f ps" [$gate getName] \
          [[$gate getMaster] getName] $loads $input [expr {$mean - $target}]]
      }
    }
    puts [format "Clock: round %d, gated registers' mean %.1f to %+.1f ps from the ungated mean" $round \
      [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
  }
}

# After the tree: the builder has matched the gates' branch to the registers
# by its own estimate of the gates' delay. Each gate whose registers' mean
# then lies more than the tolerance from the ungated mean moves to the tree
# net, within reach, whose driver's arrival plus the gate's measured delay
# comes nearest that mean; two rounds.
proc slice_gate_refine {corner} {
  set block [ord::get_db_block]
  set gates [lmap name $::slice_gates(list) {$block findInst $name}]
  set drivers {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
      lappend drivers $inst
    }
  }
  for {set round 0} {$round <= $::slice_gates(rounds)} {incr round} {
    estimate_parasitics -placement
    set gated [sg_gated_registers]
    set arrivals [sg_register_arrivals $corner]
    set sum 0.0
    set count 0
    dict for {name time} $arrivals {
      if {![dict exists $gated $name]} {
        set sum [expr {$sum + $time}]
        incr count
      }
    }
    if {$count == 0} {
      utl::error FLW 933 "no ungated register with a clock arrival at $corner"
    }
    set target [expr {$sum / $count}]
    set errors {}
    set moves {}
    foreach gate $gates {
      set input [sg_arrival [$gate getName]/CLK $corner]
      set mean [sg_gate_mean $gate $arrivals]
      lappend errors [expr {$mean - $target}]
      if {abs($mean - $target) > $::slice_gates(tolerance)} {
        lappend moves [list $gate [expr {$mean - $input}] [expr {$mean - $target}]]
      }
    }
    puts [format "Clock: round %d, ungated mean %.1f ps at %s, gated registers' mean %+.1f to %+.1f ps from it, %d gates beyond %.0f ps" \
      $round $target $corner [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors] [llength $moves] $::slice_gates(tolerance)]
    if {$round == $::slice_gates(rounds) || [llength $moves] == 0} {
      foreach move $moves {
        lassign $move gate delay error
        puts [format "Clock: %s (%s, %d loads) delay %.1f ps, registers %+.1f ps from the mean" [$gate getName] \
          [[$gate getMaster] getName] [expr {[[[$gate findITerm GCLK] getNet] getITermCount] - 1}] $delay $error]
      }
      break
    }
    set arrival [dict create]
    foreach driver $drivers {
      dict set arrival [$driver getName] [sg_arrival [$driver getName]/Y $corner]
    }
    foreach move $moves {
      lassign $move gate delay error
      lassign [sg_xy $gate] gx gy
      set best ""
      set best_error [expr {abs($error)}]
      foreach driver $drivers {
        lassign [sg_xy $driver] dx dy
        if {abs($dx - $gx) + abs($dy - $gy) > $::slice_gates(reach)} {
          continue
        }
        set miss [expr {abs([dict get $arrival [$driver getName]] + $delay - $target)}]
        if {$miss < $best_error - 2.0} {
          set best $driver
          set best_error $miss
        }
      }
      if {$best ne ""} {
        set pin [$gate findITerm CLK]
        $pin disconnect
        $pin connect [[$best findITerm Y] getNet]
        puts [format "Clock: %s %+.1f ps, to %s" [$gate getName] $error [$best getName]]
      }
    }
  }
}
