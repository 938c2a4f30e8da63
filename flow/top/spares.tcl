# Top spare clusters: one in each station's fence, rows across the merge strip,
# the bands at the south and north edges and the channels between pairs, and
# along the spine between the stations

source [file join [file dirname [info script]] ../common/spares.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spacing $::env(SPARE_SPINE_SPACING)
set across $::env(SPARE_ACROSS)

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc region_box {name} {
  set region [[ord::get_db_block] findRegion $name]
  if {$region eq "NULL"} {
    error "spares: no region $name"
  }
  set box [lindex [$region getBoundaries] 0]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set x_low [um [$core xMin]]
set x_high [um [$core xMax]]
set spine_x [expr {($x_low + $x_high) / 2}]

# a cluster centre at each of ACROSS equal shares of the core's width
proc across_core {count} {
  set core [[ord::get_db_block] getCoreArea]
  set x_low [um [$core xMin]]
  set width [expr {[um [$core xMax]] - $x_low}]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    lappend centres [expr {$x_low + ($i + 0.5) * $width / $count}]
  }
  return $centres
}

set clusters {}

# stations, each inside its fence
set stations {south egress trunk}
for {set i 0} {$i < 4} {incr i} {
  lappend stations tap$i
}
for {set i 0} {$i < 8} {incr i} {
  lappend stations return$i
}
foreach station $stations {
  lassign [region_box $station] left low right high
  lappend clusters [list [expr {($left + $right) / 2}] [expr {($low + $high) / 2}] $station]
}

# partitions by height
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend partitions [list [um [$box yMin]] [um [$box yMax]]]
  }
}
set partitions [lsort -unique -real -index 0 $partitions]
set south_edge [lindex $partitions 0 0]
set north_edge [lindex $partitions end 1]

# The bands south and north of the partitions and the channels between pairs
# hold rows across the whole core, and their stations or the spine's clusters
# take the middle share. The merge strip is taller, so it takes more shares.
set bands [list [list [expr {([um [$core yMin]] + $south_edge) / 2}] $across]]
lassign [region_box merge] - merge_low - merge_high
lappend bands [list [expr {($merge_low + $merge_high) / 2}] $::env(SPARE_MERGE_ACROSS)]
lassign [region_box egress] - egress_low - egress_high
lappend bands [list [expr {($egress_low + $egress_high) / 2}] $across]
foreach lower [lrange $partitions 0 end-1] upper [lrange $partitions 1 end] {
  lappend bands [list [expr {([lindex $lower 1] + [lindex $upper 0]) / 2}] $across]
}
foreach band $bands {
  lassign $band y count
  foreach x [across_core $count] {
    if {abs($x - $spine_x) > 1.0} {
      lappend clusters [list $x $y band]
    }
  }
}

# Along the spine, between the clusters already at the spine, none further
# apart in height than SPARE_SPINE_SPACING
set heights {}
foreach cluster $clusters {
  lassign $cluster x y
  if {abs($x - $spine_x) < 20.0} {
    lappend heights $y
  }
}
set heights [lsort -real -unique $heights]
foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
  set gap [expr {$high - $low}]
  set count [expr {int(ceil($gap / $spacing)) - 1}]
  for {set i 1} {$i <= $count} {incr i} {
    lappend clusters [list $spine_x [expr {$low + $i * $gap / ($count + 1)}] spine]
  }
}

set report [open $::env(REPORTS_DIR)/spares.txt w]
foreach cluster $clusters {
  lassign $cluster x y kind
  set group NULL
  if {$kind in $stations} {
    set group [$block findGroup $kind]
  }
  set name [spare_cluster $x $y $group]
  puts $report [format "%-20s %-8s %8.2f %8.2f" $name $kind $x $y]
}
close $report
spare_finish
puts "spares: [llength $clusters] clusters of [expr {[llength $::spare_cells] / 2 + 1}] cells"
