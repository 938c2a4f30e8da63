# Nets that an ECO step routes again because an earlier run of the step
# stopped at one of their pins without an access point (DRT-1231, see
# eco_retry.sh). The file ECO_ACCESS_PINS lists one pin a line, as the router
# names it. A pin listed once gives its own net; each further listing of the
# same pin adds the signal nets of every cell within 2 um more of its cell.
# Once ECO_ACCESS_ALL pins are listed (1 by default), every routed net is
# routed again on its guides instead: on a copy of clean-07's top the slew
# step stopped at a second merge flop's pin once the first pin's net was
# routed again, and each run up to such a stop costs up to a third of a full
# detailed route (14 minutes for the top at 8 threads).
proc eco_access_nets {} {
  set nets {}
  if {![info exists ::env(ECO_ACCESS_PINS)] || ![file exists $::env(ECO_ACCESS_PINS)]} {
    return $nets
  }
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set stream [open $::env(ECO_ACCESS_PINS)]
  set count [dict create]
  set listed 0
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
      dict incr count $line
      incr listed
    }
  }
  close $stream
  set all [expr {[info exists ::env(ECO_ACCESS_ALL)] ? $::env(ECO_ACCESS_ALL) : 1}]
  if {$listed >= $all} {
    foreach net [$block getNets] {
      if {[$net getWire] ne "NULL" && [llength [$net getGuides]] > 0} {
        lappend nets [$net getName]
      }
    }
    puts "ECO: $listed pins had no access point in earlier runs; all [llength $nets] routed nets are routed again on their guides"
    return $nets
  }
  dict for {pin times} $count {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$slash < 0 || $inst eq "NULL"} {
      utl::error FLW 950 "ECO access pin $pin: no such cell"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 951 "ECO access pin $pin: no such connected pin"
    }
    lappend nets [[$iterm getNet] getName]
    if {$times > 1} {
      set reach [expr {round(2.0 * ($times - 1) * $units)}]
      set box [$inst getBBox]
      set x1 [expr {[$box xMin] - $reach}]
      set y1 [expr {[$box yMin] - $reach}]
      set x2 [expr {[$box xMax] + $reach}]
      set y2 [expr {[$box yMax] + $reach}]
      foreach other [$block getInsts] {
        set b [$other getBBox]
        if {[$b xMax] < $x1 || [$b xMin] > $x2 || [$b yMax] < $y1 || [$b yMin] > $y2} {
          continue
        }
        foreach it [$other getITerms] {
          set net [$it getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend nets [$net getName]
          }
        }
      }
    }
    puts "ECO: $pin had no access point ($times runs); its nets are routed again"
  }
  return [lsort -unique $nets]
}
