# Top clock tree: entry, trunk, branches and leaves, built by query
#
# The clock enters on M6 at the west pin and runs east to a root buffer in the
# spine. A trunk of BUFx24 at a fixed pitch runs north and south from the root
# on the spine's centre line. Each branch taps the trunk net that passes its
# height: a partition pair's branch ends in one buffer that drives both clock
# pins, a spine branch in one buffer that drives the branch's drivers, which
# are either buffers or clock gates, each over a level of leaf buffers that
# drive the registers. Every branch then gets a counted chain of the
# partition's own tree buffer at its head, so that its registers arrive at
# the partitions' mean. There are no delay cells anywhere in the tree.

set ::clock_tree(buffer) BUFx24_ASAP7_75t_L
set ::clock_tree(trunk) BUFx24_ASAP7_75t_SL
set ::clock_tree(leaf) BUFx12f_ASAP7_75t_L
set ::clock_tree(branch) BUFx12f_ASAP7_75t_L
set ::clock_tree(finals) {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set ::clock_tree(branches) {BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set ::clock_tree(gates) {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
  ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
# Gates whose enable is late take the fastest gate without DC, since the DC
# gates' enable setup at SS is 74 to 94 ps against 41 to 54 ps for the others
# (run top-18: the egress bank's gate, enabled by out_ready, had 2.2 ps of slack
# at global route as ICGx6p67DC). Such a gate is slower than the gates that it
# would otherwise match (up to 98 ps against about 45 ps at SS on a merge gate's
# load, run top-19), so it drives a branch of its own, whose chain the branch
# count sets. Barring the DC gates from every gate instead left gated registers
# 22.6 ps after the ungated ones at SS and port registers up to 38.5 ps before
# the mean (top-19, after the tree).
set ::clock_tree(late_enable) {u_egress/u_bank_gate/u_cell}
set ::clock_tree(late_enable_gates) {ICGx5_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_L ICGx4_ASAP7_75t_L}
set ::clock_tree(entry_pitch) 64.0
set ::clock_tree(trunk_pitch) 130.0
set ::clock_tree(tap_half) 130.0
set ::clock_tree(leaf_size) 16
set ::clock_tree(leaves) {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
  BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set ::clock_tree(leaf_slew) 55.0
set ::clock_tree(branch_tolerance) 8.0
set ::clock_tree(partition_bias) 10.0
# a counted level's stage at SS, a BUFx24 with its short wire
set ::clock_tree(stage_low) 15.0
set ::clock_tree(stage_high) 30.0
set ::clock_tree(leaf_span) 20.0
set ::clock_tree(branch_size) 10
set ::clock_tree(branch_span) 50.0
set ::clock_tree(region_span) 60.0
set ::clock_tree(count) 0

proc ct_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc ct_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc ct_iterm_xy {iterm} {
  set box [$iterm getBBox]
  return [list [ct_um [expr {([$box xMin] + [$box xMax]) / 2}]] [ct_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc ct_inst_xy {inst} {
  set box [$inst getBBox]
  return [list [ct_um [expr {([$box xMin] + [$box xMax]) / 2}]] [ct_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A new cell centred at (x, y). One that lands in a fence joins it, because
# the legalizer would otherwise push it out of the region.
proc ct_place {inst x y} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set lx [expr {[ct_dbu $x] - [$master getWidth] / 2}]
  set ly [expr {[ct_dbu $y] - [$master getHeight] / 2}]
  set core [$block getCoreArea]
  set lx [expr {max([$core xMin], min($lx, [$core xMax] - [$master getWidth]))}]
  set ly [expr {max([$core yMin], min($ly, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $lx $ly
  $inst setPlacementStatus PLACED
  set px [ct_dbu $x]
  set py [ct_dbu $y]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$px >= [$box xMin] && $px < [$box xMax] && $py >= [$box yMin] && $py < [$box yMax]} {
        set group [$block findGroup [$region getName]]
        if {$group ne "NULL" && [$inst getGroup] eq "NULL"} {
          $group addInst $inst
        }
      }
    }
  }
}

proc ct_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A buffer from net INPUT at (x, y); returns its output net.
proc ct_buffer {master input x y prefix} {
  set block [ord::get_db_block]
  set name ${prefix}_[incr ::clock_tree(count)]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [ct_net ${name}_net]
  if {$input ne "NULL"} {
    [$inst findITerm A] connect $input
  }
  [$inst findITerm Y] connect $output
  ct_place $inst $x $y
  return $output
}

# Recursive halving along the longer side until a part holds at most SIZE
# items within SPAN um (half perimeter). Items are {object x y}.
proc ct_split {items size span} {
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
  return [concat [ct_split [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [ct_split [lrange $sorted $half end] $size $span]]
}

proc ct_centre {items} {
  set sx 0.0
  set sy 0.0
  foreach item $items {
    set sx [expr {$sx + [lindex $item 1]}]
    set sy [expr {$sy + [lindex $item 2]}]
  }
  return [list [expr {$sx / [llength $items]}] [expr {$sy / [llength $items]}]]
}

# Leaf buffers over the register clock pins ITEMS, all on net INPUT; returns
# the leaf buffers as items.
proc ct_leaves {items input} {
  set leaves {}
  foreach cluster [ct_split $items $::clock_tree(leaf_size) $::clock_tree(leaf_span)] {
    lassign [ct_centre $cluster] x y
    set net [ct_buffer $::clock_tree(leaf) $input $x $y clock_leaf]
    foreach item $cluster {
      [lindex $item 0] connect $net
    }
    lappend leaves [list [ct_driver $net] $x $y]
  }
  return $leaves
}

proc ct_mean_arrival {pins corner} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    if {[dict exists $times clk $corner]} {
      set sum [expr {$sum + [dict get $times clk $corner]}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 920 "no clock arrival at [lindex $pins 0]"
  }
  return [expr {$sum / $count * 1e12}]
}

proc ct_read_mean {file} {
  set stream [open $file]
  set value [string trim [read $stream]]
  close $stream
  return $value
}

# The branch's chain of COUNT tree buffers between its tap and its driver,
# spread evenly along the way from the tap.
proc ct_set_chain {branch count} {
  set block [ord::get_db_block]
  set driver [$block findInst [dict get $::ct_branches $branch driver]]
  foreach name [dict get $::ct_branches $branch chain] {
    set inst [$block findInst $name]
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  set input [$driver findITerm A]
  $input disconnect
  set net [$block findNet [dict get $::ct_branches $branch tap]]
  lassign [dict get $::ct_branches $branch tap_xy] tx ty
  lassign [ct_inst_xy $driver] dx dy
  set chain {}
  for {set i 1} {$i <= $count} {incr i} {
    set fraction [expr {double($i) / ($count + 1)}]
    set net [ct_buffer $::clock_tree(buffer) $net [expr {$tx + ($dx - $tx) * $fraction}] \
      [expr {$ty + ($dy - $ty) * $fraction}] clock_level]
    lappend chain [[ct_driver $net] getName]
  }
  $input connect $net
  dict set ::ct_branches $branch chain $chain
}

# Mean register arrival of a branch at CORNER, in ps; a partition branch
# counts its registers' own mean from the pin.
proc ct_branch_arrival {branch corner} {
  set arrival [ct_mean_arrival [dict get $::ct_branches $branch sinks] $corner]
  if {[dict get $::ct_branches $branch kind] eq "partition"} {
    set arrival [expr {$arrival + [dict get $::ct_partition_mean $corner]}]
  }
  return $arrival
}

proc build_top_clock_tree {views} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set clock_port [$block findBTerm clk]
  set clock_net [$clock_port getNet]
  set ::ct_partition_mean [dict create]
  foreach corner {slow typ fast} {
    dict set ::ct_partition_mean $corner [ct_read_mean $views/uac_slice_mean_arrival_$corner.txt]
  }
  puts [format "Clock: partition mean register arrival %.1f ps at SS, %.1f at TT, %.1f at FF" \
    [dict get $::ct_partition_mean slow] [dict get $::ct_partition_mean typ] [dict get $::ct_partition_mean fast]]

  # sinks
  set partitions {}
  set gates {}
  set registers {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend partitions $iterm
    } elseif {[string match ICG* [$master getName]]} {
      lappend gates $inst
    } elseif {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
      lappend registers [concat $iterm [ct_iterm_xy $iterm]]
    } else {
      utl::error FLW 921 "clock net drives [$inst getName] ([$master getName]), which is no sink the tree knows"
    }
    $iterm disconnect
  }
  set gated {}
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set pins {}
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lappend pins [concat $iterm [ct_iterm_xy $iterm]]
      $iterm disconnect
    }
    dict set gated [$gate getName] $pins
  }
  puts [format "Clock: %d partitions, %d ungated registers, %d clock gates over %d registers" \
    [llength $partitions] [llength $registers] [llength $gates] \
    [tcl::mathop::+ {*}[lmap {name pins} $gated {llength $pins}]]]

  # entry and root
  set die [$block getDieArea]
  set centre [ct_um [expr {([$die xMin] + [$die xMax]) / 2}]]
  set box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
  set entry_x [ct_um [$box xMax]]
  set entry_y [ct_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set net $clock_net
  set stages [expr {int(ceil(($centre - $entry_x) / $::clock_tree(entry_pitch)))}]
  for {set i 1} {$i <= $stages} {incr i} {
    set x [expr {$entry_x + ($centre - $entry_x) * $i / $stages}]
    set net [ct_buffer $::clock_tree(trunk) $net $x $entry_y clock_entry]
  }
  set root $net
  puts [format "Clock: %d entry buffers on y %.2f um to the root at x %.2f um" $stages $entry_y $centre]

  # trunk
  set low $entry_y
  set high $entry_y
  foreach iterm $partitions {
    set y [lindex [ct_iterm_xy $iterm] 1]
    set low [expr {min($low, $y)}]
    set high [expr {max($high, $y)}]
  }
  foreach item $registers {
    set low [expr {min($low, [lindex $item 2])}]
    set high [expr {max($high, [lindex $item 2])}]
  }
  dict for {name pins} $gated {
    foreach item $pins {
      set low [expr {min($low, [lindex $item 2])}]
      set high [expr {max($high, [lindex $item 2])}]
    }
  }
  # The trunk is folded into a binary tree on the spine's centre line, so that
  # every tap lies the same wire and the same buffers from the root and the
  # taps track each other from SS to FF. A straight trunk left the branches
  # near the root, with the longest chains, 41 ps early at FF once balanced
  # at SS, because the trunk's stages carry wire and the chains' stages don't.
  set reach [expr {max($high - $entry_y, $entry_y - $low)}]
  set ::ct_taps {}
  ct_fold $root $entry_y $reach $centre
  puts [format "Clock: trunk folded over %.1f um each way, %d taps at y %s um" $reach [llength $::ct_taps] \
    [join [lmap tap $::ct_taps {format %.1f [lindex $tap 1]}] ", "]]

  # leaves and branch drivers
  set drivers {}
  dict for {name pins} $gated {
    set gate [$block findInst $name]
    set leaves [ct_leaves $pins [[$gate findITerm GCLK] getNet]]
    lassign [ct_centre $leaves] x y
    ct_place $gate $x $y
    lappend drivers [list $gate $x $y]
  }
  set free [ct_leaves $registers NULL]
  foreach group [ct_split $free $::clock_tree(branch_size) $::clock_tree(branch_span)] {
    lassign [ct_centre $group] x y
    set net [ct_buffer $::clock_tree(branch) NULL $x $y clock_branch]
    foreach item $group {
      [[lindex $item 0] findITerm A] connect $net
    }
    lappend drivers [list [ct_driver $net] $x $y]
  }

  # branches: each driver taps the trunk net that passes its height
  set ::ct_branches [dict create]
  set by_tap [dict create]
  foreach item $drivers {
    lassign $item inst x y
    dict lappend by_tap [ct_trunk_tap $y] $item
  }
  set index 0
  dict for {tap items} $by_tap {
    set parts {}
    set shared {}
    foreach item $items {
      if {[lsearch -exact $::clock_tree(late_enable) [[lindex $item 0] getName]] >= 0} {
        lappend parts [list $item]
      } else {
        lappend shared $item
      }
    }
    if {[llength $shared]} {
      set parts [concat $parts [ct_split $shared 1000000 $::clock_tree(region_span)]]
    }
    foreach part $parts {
      lassign [ct_centre $part] x y
      set net [ct_buffer $::clock_tree(buffer) NULL $x $y clock_region]
      set driver [ct_driver $net]
      set sinks {}
      foreach item $part {
        set inst [lindex $item 0]
        set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        [$inst findITerm $pin] connect $net
        foreach leaf [ct_loads [ct_output $inst]] {
          foreach register [ct_loads [ct_output [$leaf getInst]]] {
            lappend sinks [[$register getInst] getName]/[[$register getMTerm] getName]
          }
        }
      }
      dict set ::ct_branches spine[incr index] [dict create kind spine driver [$driver getName] \
        tap [lindex $tap 0] tap_xy [list $centre [lindex $tap 1]] chain {} sinks $sinks]
    }
  }
  set pairs [dict create]
  foreach iterm $partitions {
    lassign [ct_iterm_xy $iterm] x y
    dict lappend pairs [format %.1f $y] $iterm
  }
  dict for {y iterms} $pairs {
    set tap [ct_trunk_tap $y]
    set net [ct_buffer $::clock_tree(buffer) NULL $centre $y clock_pair]
    foreach iterm $iterms {
      $iterm connect $net
    }
    set driver [ct_driver $net]
    dict set ::ct_branches pair[incr index] [dict create kind partition driver [$driver getName] \
      tap [lindex $tap 0] tap_xy [list $centre [lindex $tap 1]] chain {} \
      sinks [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  }
  dict for {branch fields} $::ct_branches {
    set driver [$block findInst [dict get $fields driver]]
    [$driver findITerm A] connect [$block findNet [dict get $fields tap]]
  }
  puts [format "Clock: %d branches, %d drivers, %d leaf buffers" [dict size $::ct_branches] \
    [llength $drivers] [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clock_leaf_*]]]

  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  size_clock_leaves
  size_clock_gates
  count_branch_levels
  report_clock_tree_figures
}

proc ct_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc ct_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# input pins that NET drives
proc ct_loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The trunk below net NET at height Y, over Y +- HALF: a tap once HALF is a
# band's half height, else two halves, each driven from the middle of its
# own band through repeaters at most a pitch apart.
proc ct_fold {net y half x} {
  if {$half <= $::clock_tree(tap_half)} {
    lappend ::ct_taps [list [$net getName] $y]
    return
  }
  foreach direction {-1 1} {
    set target [expr {$y + $direction * $half / 2}]
    set stages [expr {int(ceil($half / 2 / $::clock_tree(trunk_pitch)))}]
    set child $net
    for {set i 1} {$i <= $stages} {incr i} {
      set child [ct_buffer $::clock_tree(trunk) $child $x [expr {$y + ($target - $y) * $i / $stages}] clock_trunk]
    }
    ct_fold $child $target [expr {$half / 2}] $x
  }
}

# {net y} of the tap whose band holds height Y
proc ct_trunk_tap {y} {
  set best {}
  set best_distance 1e18
  foreach tap $::ct_taps {
    set distance [expr {abs([lindex $tap 1] - $y)}]
    if {$distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  return $best
}

# Delay from a driver's clock input to its leaf buffers' inputs at CORNER
proc ct_driver_delay {inst corner} {
  set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  set leaves [lmap leaf [ct_loads [ct_output $inst]] {string cat [[$leaf getInst] getName] /A}]
  return [expr {[ct_mean_arrival $leaves $corner] - [ct_mean_arrival [list [$inst getName]/$input] $corner]}]
}

# Mean delay from a leaf buffer's input to its registers at CORNER, and the
# worst slew there
proc ct_leaf_delay {inst corner} {
  set pins [lmap load [ct_loads [ct_output $inst]] {string cat [[$load getInst] getName] / [[$load getMTerm] getName]}]
  set delay [expr {[ct_mean_arrival $pins $corner] - [ct_mean_arrival [list [$inst getName]/A] $corner]}]
  set slew 0.0
  foreach pin $pins {
    set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}]
  }
  return [list $delay $slew]
}

# Leaf buffers over few or near registers are faster than those over a full
# cluster, which moved port registers up to 40 ps ahead of the mean in a
# trial (run top-16). Every leaf takes the drive that comes nearest the
# slowest full leaf at SS, within the clock pins' slew limit.
proc size_clock_leaves {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match clock_leaf_* [$inst getName]]} {
      lappend leaves $inst
    }
  }
  set options [dict create]
  set reference 0.0
  foreach inst $leaves {
    set fastest 1e9
    foreach name $::clock_tree(leaves) {
      $inst swapMaster [$db findMaster $name]
      lassign [ct_leaf_delay $inst slow] delay slew
      if {$slew <= $::clock_tree(leaf_slew)} {
        dict set options [$inst getName] $name $delay
        set fastest [expr {min($fastest, $delay)}]
      }
    }
    set reference [expr {max($reference, $fastest)}]
  }
  set errors {}
  foreach inst $leaves {
    set best $::clock_tree(leaf)
    set best_error 1e9
    dict for {name delay} [dict get $options [$inst getName]] {
      if {abs($delay - $reference) < abs($best_error)} {
        set best $name
        set best_error [expr {$delay - $reference}]
      }
    }
    $inst swapMaster [$db findMaster $best]
    lappend errors $best_error
  }
  puts [format "Clock: %d leaf buffers %+.1f .. %+.1f ps from %.1f ps at SS" [llength $leaves] \
    [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors] $reference]
}

# Each clock gate stands in place of the buffer that would drive its leaf
# buffers. The gates are slower than any buffer of that load, so the
# reference is the slowest gate at its fastest size, every gate takes the
# size nearest that delay at SS, and every ungated branch driver takes the
# buffer nearest it.
proc size_clock_gates {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set gates {}
  set buffers {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::clock_tree(late_enable) [$inst getName]] >= 0} {
      set best {}
      set best_delay 1e9
      foreach name $::clock_tree(late_enable_gates) {
        $inst swapMaster [$db findMaster $name]
        set delay [ct_driver_delay $inst slow]
        if {$delay < $best_delay} {
          set best $name
          set best_delay $delay
        }
      }
      $inst swapMaster [$db findMaster $best]
      puts [format "Clock: %s as %s on a branch of its own, %.1f ps at SS" [$inst getName] $best $best_delay]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } elseif {[string match clock_branch_* [$inst getName]]} {
      lappend buffers $inst
    }
  }
  set options [dict create]
  set reference 0.0
  foreach gate $gates {
    set fastest 1e9
    foreach name $::clock_tree(gates) {
      $gate swapMaster [$db findMaster $name]
      set delay [ct_driver_delay $gate slow]
      dict set options [$gate getName] $name $delay
      set fastest [expr {min($fastest, $delay)}]
    }
    set reference [expr {max($reference, $fastest)}]
  }
  foreach inst $buffers {
    foreach name $::clock_tree(branches) {
      $inst swapMaster [$db findMaster $name]
      dict set options [$inst getName] $name [ct_driver_delay $inst slow]
    }
  }
  set errors [dict create gate {} buffer {}]
  foreach inst [concat $gates $buffers] {
    set best {}
    set best_error 1e9
    dict for {name delay} [dict get $options [$inst getName]] {
      if {abs($delay - $reference) < abs($best_error)} {
        set best $name
        set best_error [expr {$delay - $reference}]
      }
    }
    $inst swapMaster [$db findMaster $best]
    # A branch too light to reach the gates' delay at any drive gets one more
    # tree buffer ahead of its driver.
    if {![string match ICG* $best] && $best_error < -$::clock_tree(branch_tolerance)} {
      set input [$inst findITerm A]
      set net [$input getNet]
      $input disconnect
      set output [ct_buffer $::clock_tree(buffer) $net {*}[ct_inst_xy $inst] clock_level]
      $input connect $output
      set best_error 1e9
      foreach name $::clock_tree(branches) {
        $inst swapMaster [$db findMaster $name]
        set error [expr {[ct_driver_delay $inst slow] + [ct_mean_arrival [list [$inst getName]/A] slow] - \
          [ct_mean_arrival [list [[ct_driver $output] getName]/A] slow] - $reference}]
        if {abs($error) < abs($best_error)} {
          set best $name
          set best_error $error
        }
      }
      $inst swapMaster [$db findMaster $best]
    }
    dict lappend errors [expr {[string match ICG* $best] ? "gate" : "buffer"}] $best_error
  }
  foreach kind {gate buffer} {
    set fast [lmap inst [expr {$kind eq "gate" ? $gates : $buffers}] {ct_driver_delay $inst fast}]
    puts [format "Clock: %s drivers %+.1f .. %+.1f ps from %.1f ps at SS, %.1f .. %.1f ps at FF" $kind \
      [tcl::mathfunc::min {*}[dict get $errors $kind]] [tcl::mathfunc::max {*}[dict get $errors $kind]] \
      $reference [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
  }
  foreach gate $gates {
    puts "Clock: [$gate getName] as [[$gate getMaster] getName]"
  }
}

# Counted levels: the latest branch at SS sets the target, and every other
# branch gets the count of tree buffers that brings its mean there, measured
# again after each round, since a stage's delay depends on its wire.
#
# The partitions' own trees slow down less from FF to SS than the spine's
# chains: balanced at SS, the partitions ran 17 ps behind the spine at FF in a
# trial (run top-16). They therefore join the given bias earlier at SS, which
# splits that offset between the corners.
proc count_branch_levels {} {
  dict for {branch fields} $::ct_branches {
    set ::ct_target_bias($branch) [expr {[dict get $fields kind] eq "partition" ? $::clock_tree(partition_bias) : 0.0}]
    set ::ct_step($branch) 20.0
  }
  # Each branch measures its own stage from its chain, held between the
  # bounds below. With one stage shared by all, a branch whose chain had
  # barely moved set it for the rest: the 120 spare flops' branches then took
  # up to 16 levels and ended 269 ps after the target (clean-04). Unbounded
  # stages of 5 ps still left branches swinging 71 ps after six rounds.
  foreach round {1 2 3 4 5 6 7 8} {
    estimate_parasitics -placement
    set arrivals [dict create]
    dict for {branch fields} $::ct_branches {
      dict set arrivals $branch [ct_branch_arrival $branch slow]
    }
    if {$round == 1} {
      set biased {}
      dict for {branch arrival} $arrivals {
        lappend biased [expr {$arrival + $::ct_target_bias($branch)}]
      }
      set ::ct_target [tcl::mathfunc::max {*}$biased]
      set ::ct_base $arrivals
      puts [format "Clock: target %.1f ps at SS, set by %s" $::ct_target \
        [lindex [lsort -stride 2 -index 1 -real -decreasing $arrivals] 0]]
    }
    set moved 0
    set steps {}
    dict for {branch arrival} $arrivals {
      set count [llength [dict get $::ct_branches $branch chain]]
      if {$round > 1 && $count > 0} {
        set measured [expr {($arrival - [dict get $::ct_base $branch]) / $count}]
        set ::ct_step($branch) [expr {min(max($measured, $::clock_tree(stage_low)), $::clock_tree(stage_high))}]
      }
      lappend steps $::ct_step($branch)
      set extra [expr {round(($::ct_target - $::ct_target_bias($branch) - $arrival) / $::ct_step($branch))}]
      if {$extra != 0 && $count + $extra >= 0} {
        ct_set_chain $branch [expr {$count + $extra}]
        incr moved
      }
    }
    puts [format "Clock: round %d, %d branches recounted, stages %.1f to %.1f ps at SS" $round $moved \
      [tcl::mathfunc::min {*}$steps] [tcl::mathfunc::max {*}$steps]]
    if {$moved == 0} {
      break
    }
  }
  estimate_parasitics -placement

  # The rest of a stage is taken up by the size of the branch's last buffer.
  set db [ord::get_db]
  set errors {}
  dict for {branch fields} $::ct_branches {
    set driver [[ord::get_db_block] findInst [dict get $fields driver]]
    set best {}
    set best_error 1e9
    foreach name $::clock_tree(finals) {
      $driver swapMaster [$db findMaster $name]
      set error [expr {[ct_branch_arrival $branch slow] - $::ct_target + $::ct_target_bias($branch)}]
      if {abs($error) < abs($best_error)} {
        set best $name
        set best_error $error
      }
    }
    $driver swapMaster [$db findMaster $best]
    lappend errors $best_error
  }
  puts [format "Clock: branches %+.1f .. %+.1f ps from the target at SS after sizing their last buffer" \
    [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
}

proc report_clock_tree_figures {} {
  set block [ord::get_db_block]
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clock_(entry|trunk|level|region|branch|leaf|pair)_} [$inst getName] -> kind]} {
      dict incr counts $kind
    }
  }
  puts "Clock: buffers by kind $counts"
  set lines {}
  foreach tap $::ct_taps {
    lassign $tap net y
    set pin "[[ct_driver [[ord::get_db_block] findNet $net]] getName]/Y"
    lappend lines [format "%.0f um %.1f/%.1f" $y [ct_mean_arrival [list $pin] slow] [ct_mean_arrival [list $pin] fast]]
  }
  puts "Clock: taps at SS/FF: [join $lines {, }]"
  foreach corner {slow fast} {
    set lines {}
    set spine {}
    dict for {branch fields} $::ct_branches {
      set arrival [ct_branch_arrival $branch $corner]
      lappend lines [format "%s %s %d levels %.1f" $branch [dict get $fields kind] \
        [llength [dict get $fields chain]] $arrival]
    }
    puts "Clock at $corner: [join $lines {; }]"
  }
}
