# Trial of the partition's clock tree on the placed database, without timing
# repair (make slice-gate-trial): the registers' mean clock arrival and spread
# at SS with placement parasitics, gated against ungated. SLICE_GATE_MODE is
# stock (the flow's tree), keep or hookup (flow/slice/clock_gates.tcl), and
# SLICE_GATE_CTS_ARGS the tree builder's arguments.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(UAC_ROOT)/flow/slice/cts_pre.tcl
source $::env(UAC_ROOT)/flow/slice/clock_gates.tcl
set gates [expr {$::slice_gates(mode) ne "stock"}]
if {$gates} {
  slice_gate_leaves
}
set_dont_use $::env(DONT_USE_CELLS)
puts "Trial: $::slice_gates(mode), clock_tree_synthesis $::env(SLICE_GATE_CTS_ARGS)"
clock_tree_synthesis {*}$::env(SLICE_GATE_CTS_ARGS)
set ::clock_tree_built 1
read_sdc $::env(SLICE_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {$::slice_gates(mode) eq "hookup"} {
  slice_gate_hookup slow
}
if {$gates} {
  slice_gate_refine slow
}
sta::worst_slack_cmd max
set arrivals [sg_register_arrivals slow]
set times [dict values $arrivals]
puts [format "Trial: register mean %.1f ps at SS, %.1f to %.1f ps, %d registers" [mean_clock_arrival clk] \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
if {$gates} {
  set gated [sg_gated_registers]
  set sums {0.0 0.0}
  set counts {0 0}
  dict for {name time} $arrivals {
    set kind [dict exists $gated $name]
    lset sums $kind [expr {[lindex $sums $kind] + $time}]
    lset counts $kind [expr {[lindex $counts $kind] + 1}]
  }
  puts [format "Trial: ungated %.1f ps (%d), gated %.1f ps (%d)" \
    [expr {[lindex $sums 0] / [lindex $counts 0]}] [lindex $counts 0] \
    [expr {[lindex $sums 1] / [lindex $counts 1]}] [lindex $counts 1]]
}
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(clkbuf|delaybuf|clock_gate)_} [$inst getName]]} {
    incr buffers
  }
}
puts "Trial: $buffers clock buffers"
