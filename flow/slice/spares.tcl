# Partition spare clusters: a grid over the logic area, two in each SRAM pin
# channel enclosed by two macros, and one at each of the bc_* and ret_* pin groups

source [file join [file dirname [info script]] ../common/spares.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch $::env(SPARE_PITCH)

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# macros with their row halo and room for a cluster
set clearance [expr {$::env(SPARE_MACRO_HALO) + $::spare_strip_um / 2}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set macros [lsort -real -index 0 $macros]

# A channel is the gap between two macros side by side. Only a gap narrower
# than the grid's pitch is enclosed, since the grid reaches into a wider one.
set channels {}
foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
  lassign $left - left_low left_x left_high
  lassign $right right_x right_low - right_high
  set low [expr {max($left_low, $right_low)}]
  set high [expr {min($left_high, $right_high)}]
  if {$high > $low && $right_x > $left_x && $right_x - $left_x < $pitch} {
    lappend channels [list $left_x $low $right_x $high]
  }
}

proc inside {x y boxes margin} {
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    if {$x > $x_low - $margin && $x < $x_high + $margin && $y > $y_low - $margin && $y < $y_high + $margin} {
      return 1
    }
  }
  return 0
}

set clusters {}

# grid over the logic area
set x_low [um [$core xMin]]
set y_low [um [$core yMin]]
set width [expr {[um [$core xMax]] - $x_low}]
set height [expr {[um [$core yMax]] - $y_low}]
set columns [expr {max(1, round($width / $pitch))}]
set rows [expr {max(1, round($height / $pitch))}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x_low + ($column + 0.5) * $width / $columns}]
    set y [expr {$y_low + ($row + 0.5) * $height / $rows}]
    if {![inside $x $y $macros $clearance] && ![inside $x $y $channels 0]} {
      lappend clusters [list $x $y grid]
    }
  }
}

# two in each enclosed channel, at a quarter and three quarters of its height
foreach channel $channels {
  lassign $channel left low right high
  foreach share {0.25 0.75} {
    lappend clusters [list [expr {($left + $right) / 2}] [expr {$low + $share * ($high - $low)}] channel]
  }
}

# at each pin group of the spine edge, one cluster width inside the core
foreach pattern {bc_* ret_*} {
  set pin_low {}
  set pin_high {}
  set pin_x {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set pin_x [um [$box xMin]]
      if {$pin_low eq {} || $y < $pin_low} {
        set pin_low $y
      }
      if {$pin_high eq {} || $y > $pin_high} {
        set pin_high $y
      }
    }
  }
  if {$pin_low eq {}} {
    error "spares: no placed pin matches $pattern"
  }
  set x [expr {max($pin_x, $x_low) + $::spare_strip_um}]
  lappend clusters [list $x [expr {($pin_low + $pin_high) / 2}] [string trimright $pattern _*]]
}

set report [open $::env(REPORTS_DIR)/spares.txt w]
foreach cluster $clusters {
  lassign $cluster x y kind
  set name [spare_cluster $x $y]
  puts $report [format "%-20s %-8s %8.2f %8.2f" $name $kind $x $y]
}
close $report
spare_finish
puts "spares: [llength $clusters] clusters of [expr {[llength $::spare_cells] / 2 + 1}] cells"
