# Input-register hold again on global-route parasitics. The setup repair just
# before may take a delay cell back out of an input path (ten in run slice-08),
# which left those registers short of hold after routing.
source [file join [file dirname [info script]] ../common/hold_pad.tcl]

if {[pad_input_hold 8 global_routing] > 0} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  write_guides $::env(RESULTS_DIR)/route.guide
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
