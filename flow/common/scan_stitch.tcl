# Scan chains stitched by location after global placement.
# The scan flops are cut by y into one band of equal count for each chain, the
# southmost band on the lowest chain. Each band is cut into an even number of
# strips, walked east and west in turn, so both ends of every chain lie near the
# west edge. SDFH has only QN, so every stage inverts.
# SCAN_CHAINS lists the chain numbers of this level (the bits of scan_in and
# scan_out), and SCAN_STRIP the target strip height in um. With SCAN_PINS_WEST
# set to 1, scan_in and scan_out are moved onto the west edge level with the
# ends of their chain, because the functional mode leaves the scan_out port
# path only 250 ps and the flops move too far in global placement to place
# the pins any earlier.

source [file join [file dirname [info script]] scan_ports.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set strip_height [expr {$::env(SCAN_STRIP) * $dbu}]

# flops by location
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]
set chain_count [llength $chains]

set chain_ends {}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set first 0
foreach chain $chains {
  set index [lsearch $chains $chain]
  set last [expr {($index + 1) * $count / $chain_count}]
  set band [lrange $flops $first [expr {$last - 1}]]
  set first $last

  # serpentine over an even number of strips
  set span [expr {[lindex $band end 2] - [lindex $band 0 2]}]
  set strips [expr {2 * max(1, round($span / $strip_height / 2.0))}]
  set size [llength $band]
  set order {}
  for {set s 0} {$s < $strips} {incr s} {
    set strip [lrange $band [expr {$s * $size / $strips}] [expr {($s + 1) * $size / $strips - 1}]]
    if {$s % 2 == 0} {
      lappend order {*}[lsort -integer -index 1 $strip]
    } else {
      lappend order {*}[lsort -integer -decreasing -index 1 $strip]
    }
  }

  # The band's westmost flop closes the chain, next to the scan_out pin, because
  # the port path has only 250 ps in the functional mode.
  set west [lindex [lsort -integer -index 1 $order] 0]
  set order [lsearch -all -inline -not -exact $order $west]
  lappend order $west

  lappend chain_ends "scan_in\[$chain\]" [lindex $order 0 2] "scan_out\[$chain\]" [lindex $order end 2]

  # scan_in, flop to flop, scan_out
  set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  set buffer [scan_port_buffer $block "scan_in_buffer_$chain" [[$block findBTerm "scan_in\[$chain\]"] getNet] \
    $previous [flop_location [lindex $order 0 0]]]
  # A delay cell, because scan_in[0] to the first flop missed hold at FF by
  # 8.2 ps through a BUFx2 in run slice-09 with setup to spare.
  if {[info exists ::env(SCAN_IN_BUFFER)]} {
    $buffer swapMaster [[ord::get_db] findMaster $::env(SCAN_IN_BUFFER)]
  }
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

  puts "Scan: chain $chain, $size flops in $strips strips"
  puts $report "chain $chain length $size"
  puts $report "  scan_in\[$chain\]"
  foreach flop $order {
    puts $report "  [[lindex $flop 0] getName]"
  }
  puts $report "  scan_out\[$chain\]"
}
close $report

if {$::env(SCAN_PINS_WEST) != 1} {
  return
}

# M4 tracks on the west edge that other pins leave free
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$tracks getGridPatternY 0] track_origin track_count track_step
set taken {}
set pin_size {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M4"} {
        lappend taken [expr {([$box yMin] + [$box yMax]) / 2}]
        set pin_size [list [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]]
      }
    }
  }
}

proc free_track {y} {
  upvar track_origin origin track_step step taken taken
  set track [expr {round(double($y - $origin) / $step)}]
  for {set offset 0} {$offset < 1000} {incr offset} {
    foreach candidate [list [expr {$track - $offset}] [expr {$track + $offset}]] {
      set position [expr {$origin + $candidate * $step}]
      set clear 1
      foreach other $taken {
        if {abs($other - $position) < 2 * $step} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend taken $position
        return $position
      }
    }
  }
  utl::error FLW 903 "no free M4 track near $y"
}

foreach {port y} $chain_ends {
  set position [free_track $y]
  place_pin -pin_name $port -layer M4 -pin_size $pin_size -force_to_die_boundary \
    -location [list 0 [expr {double($position) / $dbu}]]
}
