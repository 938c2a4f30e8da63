# Clock balance ECO on the routed top, ahead of the timing ECOs
#
# The tree is balanced on placement parasitics, and a routed clock wire with
# no neighbour beside it comes out much faster than that estimate. In run
# top-20 the south arm of the last trunk fold carried 9.3 fF, its twin 18.8 fF
# (two thirds of it coupling to a long signal net beside it) and the estimate
# 21.8 fF each, so every branch of the south tap arrived 20 to 30 ps early at
# SS. The global route's parasitics did not show it. A branch takes one more tree buffer ahead of its driver where that
# brings its routed mean at least ECO_CLOCK_GAIN nearer the target, and so
# on. Late branches stay as they are, since taking a buffer out would route
# the tap's net again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_eco.spef
sta::worst_slack_cmd max

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set corner slow
set partition_mean [string trim [read [open $::env(SLICE_MEAN_DIR)/uac_slice_mean_arrival_$corner.txt]]]
set partition_bias $::env(ECO_CLOCK_PARTITION_BIAS)
set level_cell $::env(ECO_CLOCK_LEVEL_CELL)

proc arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [expr {[dict get $times clk $::corner] * 1e12}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# register and partition clock pins below INST, each as {pin partition}
proc sinks_below {inst} {
  set found {}
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [$load getMaster]
    set pin "[$load getName]/[[$iterm getMTerm] getName]"
    if {[$master isBlock]} {
      lappend found [list $pin 1]
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend found [list $pin 0]
    } else {
      lappend found {*}[sinks_below $load]
    }
  }
  return $found
}

# branches
set branches [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^clock_(region|pair)_} [$inst getName] -> kind]} {
    continue
  }
  set sum 0.0
  set count 0
  foreach sink [sinks_below $inst] {
    lassign $sink pin partition
    set time [expr {[arrival $pin] + ($partition ? $partition_mean : 0.0)}]
    set sum [expr {$sum + $time}]
    incr count
  }
  set bias [expr {$kind eq "pair" ? $partition_bias : 0.0}]
  dict set branches [$inst getName] [list [expr {$sum / $count}] $bias $count]
}

# target and level delay
set centred [lsort -real [lmap {name fields} $branches {expr {[lindex $fields 0] + [lindex $fields 1]}}]]
set target [lindex $centred [expr {[llength $centred] / 2}]]
set delays {}
foreach inst [$block getInsts] {
  if {[string match clock_level_* [$inst getName]]} {
    foreach iterm [[output_net $inst] getITerms] {
      if {![$iterm isOutputSignal]} {
        set load [$iterm getInst]
        if {[string match clock_level_* [$load getName]]} {
          lappend delays [expr {[arrival [$load getName]/A] - [arrival [$inst getName]/A]}]
        }
      }
    }
  }
}
set level [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
puts [format "ECO clock: target %.1f ps at SS (median branch), a level %.1f ps over %d levels" \
  $target $level [llength $delays]]

# new levels
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set touched [dict create]
set new_cells {}
set added 0
dict for {name fields} $branches {
  lassign $fields mean bias count
  set error [expr {$mean + $bias - $target}]
  set extra 0
  while {abs($error + $extra * $level) - abs($error + ($extra + 1) * $level) >= $::env(ECO_CLOCK_GAIN)} {
    incr extra
  }
  puts [format "ECO clock: %s, %d sinks, %.1f ps, %+.1f ps from the target, %d more levels" \
    $name $count $mean $error $extra]
  set driver [$block findInst $name]
  for {set i 0} {$i < $extra} {incr i} {
    set input [$driver findITerm A]
    set net [$input getNet]
    dict set touched [$net getName] 1
    lassign [$driver getLocation] x y
    set cell eco_clock_level_$added
    insert_buffer -buffer_cell $level_cell -load_pins [get_pins $name/A] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name $cell -net_name ${cell}_net
    set new_net [$input getNet]
    $new_net setSigType CLOCK
    dict set touched [$new_net getName] 1
    foreach iterm [$new_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend new_cells [[$iterm getInst] getName]
      }
    }
    incr added
  }
}
puts "ECO clock: $added levels added"

if {$added == 0} {
  global_route -end_incremental
  orfs_write_db $::env(RESULTS_DIR)/5_eco_in.odb
  exit
}

# Only the new buffers move: every other cell is locked while they are
# legalised, since a moved neighbour would leave its wires behind.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets at pins that an earlier run of this step found without access point
source $::env(UAC_ROOT)/flow/common/eco_access.tcl
foreach name [eco_access_nets] {
  dict set touched $name 1
}

dict for {name flag} $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO clock: [dict size $touched] nets routed again"
global_route -end_incremental
set arguments {}
foreach {name flag} {OR_SEED -or_seed VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
  VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    lappend arguments $flag $::env($name)
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_clock_drc.rpt -verbose 1 {*}$arguments
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_eco_in.odb
