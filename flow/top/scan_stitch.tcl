# Spine scan chains stitched by location after global placement.
# Both ends of every chain lie at the south edge, next to scan_in and scan_out, because the
# functional mode times those ports at 1 GHz. The flops south of the partitions are cut by x into
# one group for each chain, and the flops further north into one column for each chain, west to
# east in the order of SCAN_CHAINS. A chain starts with the west half of its south group, climbs
# the west half of its column, comes back down the east half and ends with the east half of its
# south group. SDFH has only QN, so every stage inverts.

source [file join [file dirname [info script]] ../common/scan_ports.tcl]

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# the partitions' south edge
set south_edge {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set y [[$inst getBBox] yMin]
    if {$south_edge eq {} || $y < $south_edge} {
      set south_edge $y
    }
  }
}

# flops south of the partitions and further north
# The scan stations' flops are bits of the slices' chains and shift through D in both modes. They
# stay off the spine's chains, and SI takes the D net so that scan_en changes nothing for them.
set south {}
set north {}
set stations 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {(^|/)u_scan[^/]*/} [$inst getName]]} {
    [$inst findITerm SI] connect [[$inst findITerm D] getNet]
    incr stations
    continue
  }
  set box [$inst getBBox]
  set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[lindex $flop 2] < $south_edge} {
    lappend south $flop
  } else {
    lappend north $flop
  }
}
puts "Scan: $stations scan station flops kept on their slice chains"

set south [lsort -integer -index 1 $south]
set north [lsort -integer -index 1 $north]
set chain_count [llength $chains]

# Members of group INDEX when FLOPS, sorted by x, are cut into COUNT groups of equal size.
proc share {flops index count} {
  set size [llength $flops]
  return [lrange $flops [expr {$index * $size / $count}] [expr {($index + 1) * $size / $count - 1}]]
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach chain $chains {
  set index [lsearch $chains $chain]
  set tail [share $south $index $chain_count]
  set column [share $north $index $chain_count]

  set order [share $tail 0 2]
  lappend order {*}[lsort -integer -index 2 [share $column 0 2]]
  lappend order {*}[lsort -integer -decreasing -index 2 [share $column 1 2]]
  lappend order {*}[lsort -integer -decreasing -index 1 [share $tail 1 2]]

  # scan_in, flop to flop, scan_out
  set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  scan_port_buffer $block "scan_in_buffer_$chain" [[$block findBTerm "scan_in\[$chain\]"] getNet] \
    $previous [flop_location [lindex $order 0 0]]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_[$inst getName]_QN"]
    }
    set previous [$output getNet]
  }

  # the scan output was tied low in the RTL
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie [$port getNet]
  $port disconnect
  set port_net [odb::dbNet_create $block "scan_out_${chain}_port"]
  $port connect $port_net
  scan_port_buffer $block "scan_out_buffer_$chain" $previous $port_net [flop_location [lindex $order end 0]]
  if {$tie ne "NULL" && [$tie getBTermCount] == 0} {
    set loads 0
    foreach iterm [$tie getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie
    }
  }

  puts "Scan: chain $chain, [llength $order] flops"
  puts $report "chain $chain length [llength $order]"
  puts $report "  scan_in\[$chain\]"
  foreach flop $order {
    puts $report "  [[lindex $flop 0] getName]"
  }
  puts $report "  scan_out\[$chain\]"
}
close $report
