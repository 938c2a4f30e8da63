# Partition pins on the spine (west) edge only, on M4. bc_* take the lower
# half of the edge, next to the input register. ret_* stand level with the SMP
# memory's read pins, where the packer and output register sit. clk, rst_n and
# scan_en sit between the two, near the centre of the partition.

source [file join [file dirname [info script]] memories.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc ports {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

set half [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set_io_pin_constraint -pin_names [ports $block bc_*] -region "left:0-$half"

set smp [find_memory $block *u_smp_mem*]
set low [$die yMax]
set high [$die yMin]
foreach iterm [$smp getITerms] {
  if {[string match rd_out* [[$iterm getMTerm] getName]]} {
    set box [$iterm getBBox]
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
  }
}
set_io_pin_constraint -pin_names [ports $block ret_*] \
  -region [format "left:%.3f-%.3f" [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]

set_io_pin_constraint -pin_names {clk rst_n scan_en} \
  -region [format "left:%.3f-%.3f" $half [expr {double($low) / $dbu}]]
