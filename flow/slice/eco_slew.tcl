# Slew ECO on a routed level by buffer insertion
#
# A net whose far loads see more slew than a faster driver can mend gets a
# buffer of its own for them. In run slice-17 the query tree's gate copies
# shared their gates' test-enable net, buffered at placement, and 16 SE pins
# at the far end of one such net saw 357 ps at SS after routing against 249 ps
# estimated. The new buffer stands halfway from the driver to the centre of
# the loads over the limit and drives them alone. Only the new cells are
# legalized, and the nets that they touch are routed again. With nothing to
# do the database is left as is.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_eco.spef

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set limit [expr {320.0 * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set buffer_cell $::env(ECO_SLEW_BUFFER)

# loads over the limit, by driver pin
set over [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set driver [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[get_property $driver is_clock]} {
      continue
    }
    set far {}
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      set slew [get_property $load slew_max]
      if {$slew > $limit} {
        lappend far [list [get_full_name $load] $slew]
      }
    }
    if {[llength $far]} {
      dict set over [get_full_name $driver] $far
    }
  }
}
puts "ECO: [dict size $over] nets with loads over [format %.0f $limit] ps of slew"

if {[dict size $over] == 0} {
  puts "ECO: nothing to route"
  exit
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

set touched [dict create]
set new_cells {}
set count 0
dict for {driver far} $over {
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  set worst 0.0
  foreach item $far {
    lassign $item name slew
    lappend pins [get_pins $name]
    set box [[sta::sta_to_db_pin [get_pins $name]] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set worst [expr {max($worst, $slew)}]
  }
  # halfway from the driver to the far loads, so that a single load at the
  # end of a long wire gets a repeater (clean-06: a buffer beside the load
  # left the top's ret_credit wire at 350.7 ps against 363.7)
  set driver_box [[sta::sta_to_db_pin [get_pins $driver]] getBBox]
  set x [expr {($sum_x / [llength $pins] + ([$driver_box xMin] + [$driver_box xMax]) / 2.0 / $units) / 2}]
  set y [expr {($sum_y / [llength $pins] + ([$driver_box yMin] + [$driver_box yMax]) / 2.0 / $units) / 2}]
  set old_net [sta::sta_to_db_net [get_nets -of_objects [get_pins $driver]]]
  insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
    -buffer_name eco_slew_$count -net_name eco_slew_net_$count
  set new_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  set new_inst [[[sta::sta_to_db_pin [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] \
    -filter "direction == output"]] getInst] getName]
  lappend new_cells $new_inst
  dict set touched [$old_net getName] 1
  dict set touched [$new_net getName] 1
  puts [format "ECO: %s drives %d loads over the limit, worst %.1f ps: %s at (%.1f, %.1f)" \
    $driver [llength $pins] $worst $new_inst $x $y]
  incr count
}

# Every other cell stays put, since a moved neighbour would leave its wires behind.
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
global_connect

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
puts "ECO: $count buffers, [dict size $touched] nets routed again"
global_route -end_incremental
set arguments {}
foreach {name flag} {OR_SEED -or_seed VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
  VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    lappend arguments $flag $::env($name)
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_slew_drc.rpt -verbose 1 {*}$arguments
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_eco_in.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco_in.sdc
