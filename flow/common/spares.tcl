# Spare cell clusters for metal-only ECOs
#
# A cluster is 19 cells placed as one group: RVT gates with their inputs on the
# cluster's own tie-low cell and their outputs open, two hold cells, one LVT
# BUFx4 as a fast driver, and two scan flops. Every cell but the flops is
# dont_touch, so repair neither removes nor resizes it. The flops take data from
# the tie cell, scan enable from scan_en and clock from clk, so the tree builder
# puts them on ungated leaves and scan stitching puts them on the chains. A
# dont_touch flop would stop the tree builder, so the flops are left free, and
# repair may size one that drives a long scan link.
#
# Names are spare_<row>_<column>_<cell>, where row and column are the cluster's
# centre in whole micrometres from the die's origin (y, then x).

set ::spare_cells {
  inv_0    INVx2_ASAP7_75t_R
  inv_1    INVx2_ASAP7_75t_R
  buf_0    BUFx2_ASAP7_75t_R
  buf_1    BUFx2_ASAP7_75t_R
  nand2_0  NAND2xp5_ASAP7_75t_R
  nand2_1  NAND2xp5_ASAP7_75t_R
  nor2_0   NOR2xp67_ASAP7_75t_R
  nor2_1   NOR2xp67_ASAP7_75t_R
  aoi22_0  AOI22xp5_ASAP7_75t_R
  aoi22_1  AOI22xp5_ASAP7_75t_R
  oai22_0  OAI22xp5_ASAP7_75t_R
  oai22_1  OAI22xp5_ASAP7_75t_R
  xor2_0   XOR2xp5_ASAP7_75t_R
  hold2_0  HB2xp67_ASAP7_75t_R
  hold4_0  HB4xp67_ASAP7_75t_R
  fast_0   BUFx4_ASAP7_75t_L
  flop_0   SDFHx1_ASAP7_75t_R
  flop_1   SDFHx1_ASAP7_75t_R
}

# cells and tie nets to be kept once the clusters are powered
set ::spare_kept {}

# Width of the strip that a cluster is laid out in before legalization
set ::spare_strip_um 2.16

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare cluster: no master $name in the loaded libraries"
  }
  return $master
}

proc spare_port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spare cluster: no net on port $port"
  }
  return [$bterm getNet]
}

# One cluster centred at (x, y) in um. With a group, every cell joins it, so a
# station's fence keeps its spares.
proc spare_cluster {x y {group NULL}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row [expr {round($y)}]
  set column [expr {round($x)}]
  set prefix spare_${row}_${column}
  if {[$block findInst ${prefix}_tie] ne "NULL"} {
    error "spare cluster: $prefix exists already"
  }

  set clock [spare_port_net $block clk]
  set scan_enable [spare_port_net $block scan_en]

  # tie-low cell and its net
  set tie [odb::dbInst_create $block [spare_master TIELOx1_ASAP7_75t_R] ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $low
  lappend ::spare_kept $tie $low
  set cells [list $tie]

  foreach {kind master_name} $::spare_cells {
    set master [spare_master $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    if {[string match SDF* $master_name]} {
      [$inst findITerm D] connect $low
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm CLK] connect $clock
    } else {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          [$inst findITerm [$mterm getName]] connect $low
        }
      }
      lappend ::spare_kept $inst
    }
    lappend cells $inst
  }

  # rows of at most one strip, centred on (x, y); the legalizer moves them onto sites
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set strip [expr {round($::spare_strip_um * $dbu)}]
  set lines {}
  set line {}
  set width 0
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if {$width + $cell_width > $strip && $line ne {}} {
      lappend lines $line
      set line {}
      set width 0
    }
    lappend line $inst
    incr width $cell_width
  }
  lappend lines $line
  set core [$block getCoreArea]
  set x_left [expr {max([$core xMin], round($x * $dbu) - $strip / 2)}]
  set x_left [expr {min($x_left, [$core xMax] - $strip)}]
  set y_low [expr {round($y * $dbu) - [llength $lines] * $row_height / 2}]
  set y_low [expr {max([$core yMin], min($y_low, [$core yMax] - [llength $lines] * $row_height))}]
  foreach line $lines {
    set position $x_left
    foreach inst $line {
      $inst setLocation $position $y_low
      $inst setPlacementStatus PLACED
      if {$group ne "NULL"} {
        $group addInst $inst
      }
      incr position [[$inst getMaster] getWidth]
    }
    incr y_low $row_height
  }
  return $prefix
}

# Supply pins first, since global_connect skips dont_touch cells
proc spare_finish {} {
  global_connect
  foreach object $::spare_kept {
    $object setDoNotTouch 1
  }
  set ::spare_kept {}
}
