# Nets that an ECO step routes again because an earlier run of the step
# stopped at one of their pins without an access point (DRT-1231, see
# eco_retry.sh). The file ECO_ACCESS_PINS lists one pin a line, as the router
# names it. A pin listed once gives its own net; each further listing of the
# same pin adds the signal nets of every cell within 2 um more of its cell.
proc eco_access_nets {} {
  set nets {}
  if {![info exists ::env(ECO_ACCESS_PINS)] || ![file exists $::env(ECO_ACCESS_PINS)]} {
    return $nets
  }
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set stream [open $::env(ECO_ACCESS_PINS)]
  set count [dict create]
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
      dict incr count $line
    }
  }
  close $stream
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
