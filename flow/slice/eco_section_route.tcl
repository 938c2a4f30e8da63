# Routes the section fix's nets on M2 to M4, with every other net held as special wiring.
# The scratch comes from DEF, since the router crashes on a database with pin access from
# release 1.2's run.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_eco_held.def

set_routing_layers -signal M2-M4 -clock M2-M4
global_route -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion.rpt -verbose

set arguments {}
foreach {name flag} {OR_SEED -or_seed VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
  VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    lappend arguments $flag $::env($name)
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -verbose 1 {*}$arguments

write_db $::env(RESULTS_DIR)/5_eco_routed.odb
