# Tree balanced by delay, then timing repair against the port budgets, which
# count from the tree's mean arrival once it is built

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] ../common/hold_pad.tcl]

set_propagated_clock [all_clocks]
attach_partition_clocks $::env(SLICE_SLOW_VIEW) BUFx24_ASAP7_75t_L 60
# Long clock wires, such as those to the partition pins and to the reset
# pipeline's far registers, get repeaters before the balance is measured. One
# leaf of run top-10 reached 207 ps of slew at TT without them. The new
# partition clock nets need parasitics first (EST-0104 otherwise). Registers
# far out on a long leaf move to an earlier driver nearby first.
estimate_parasitics -placement
repair_clock_nets
rehome_late_sinks 20 60
repeat_long_clock_wires BUFx24_ASAP7_75t_L 60
estimate_parasitics -placement
balance_clock_tree $::env(SLICE_SLOW_VIEW) BUFx12f_ASAP7_75t_L 20 6 5
detailed_placement

# The port budgets take their reference register from the balanced tree.
set ::clock_tree_built 1
read_sdc $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Hold repair takes more buffers than the resizer's default share of the
# design (RSZ-0060 in run top-09).
repair_timing_helper -max_buffer_percent 50
pad_input_hold 8 placement
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
