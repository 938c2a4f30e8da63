# SRAM clocks on the register tree, then timing repair against the port budgets
# that now count from the tree's mean arrival
source [file join [file dirname [info script]] memories.tcl]

set block [ord::get_db_block]

# 1 when the net traces back to a port through buffers and inverters only
proc ungated {net} {
  while {[$net getBTermCount] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

# leaf nets of the ungated tree, by their driver's place
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] && [ungated $net]} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict set leaves [$net getName] [list $net $x $y]
    }
  }
}
puts "Clock: [dict size $leaves] ungated leaf nets"

foreach pattern {*u_rot_mem* *u_prm_mem* *u_smp_mem*} {
  set pin [[find_memory $block $pattern] findITerm clk]
  set box [$pin getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  dict for {name leaf} $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  # A buffer of its own at the pin, because the SRAM's clock pin on a shared
  # leaf net took that net's slew to 79 ps (limit 60) in run slice-07.
  set memory [$pin getInst]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] \
    clkbuf_[string map {/ _} [$memory getName]]]
  set net [odb::dbNet_create $block clknet_[string map {/ _} [$memory getName]]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {[[$memory getBBox] xMin] - 4 * [$block getDbUnitsPerMicron]}] $py
  $buffer setPlacementStatus PLACED
  puts [format "Clock: %s/clk on %s through %s, %.1f um from its driver" [$memory getName] \
    [$best getName] [$buffer getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

set ::clock_tree_built 1
read_sdc $::env(SLICE_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

repair_timing_helper

source [file join [file dirname [info script]] ../common/hold_pad.tcl]
pad_input_hold 8 placement

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
