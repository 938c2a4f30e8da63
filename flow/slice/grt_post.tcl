# Input-register hold again on global-route parasitics. The setup repair just
# before may take a delay cell back out of an input path (ten in run slice-08),
# which left those registers short of hold after routing.
source [file join [file dirname [info script]] ../common/hold_pad.tcl]

set padded [pad_input_hold 8 global_routing]
# SRAM inputs with a margin for the flow's wire estimate (see hold_pad.tcl).
incr padded [pad_macro_hold 35 global_routing]

# A hold buffer of the repair before drove 50 um of wire in run slice-10, 332 ps
# of slew at sign-off on 4 pins against 320: the slew is repaired again after
# every delay cell is in, with twice the flow's margin.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20 -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
