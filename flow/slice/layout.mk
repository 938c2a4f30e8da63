# uac_slice partition: floorplan and placement

# floorplan
# SLICE_OUTLINE (width and height in um) is the frozen outline, which the
# netlist gave at 52% utilization. Left empty, the outline follows the netlist.
export SLICE_OUTLINE ?= 103.68 207.36
export PRE_FLOORPLAN_TCL = $(UAC_ROOT)/flow/slice/outline.tcl
export POST_FLOORPLAN_TCL = $(UAC_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(UAC_ROOT)/flow/slice/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(UAC_ROOT)/flow/slice/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export POST_GLOBAL_PLACE_TCL = $(UAC_ROOT)/flow/slice/place_post.tcl
# Spare clusters on a grid of this pitch leave every point of the logic area
# within about 15 um of one (half the diagonal), inside the 25 um that a
# metal-only ECO is planned for. A 103.68 um core takes five columns.
export SPARE_PITCH = 20.7
# The macros' row halo, which the flow passes to the floorplan stage alone
export SPARE_MACRO_HALO = $(MACRO_ROWS_HALO_X)
export SCAN_CHAINS = 0 1 2 3
export SCAN_STRIP = 4.0
export SCAN_PINS_WEST = 1
export SCAN_IN_BUFFER = HB2xp67_ASAP7_75t_R
export PRE_IO_PLACEMENT_TCL = $(UAC_ROOT)/flow/slice/pins.tcl
# Pins on M6 landed across the M6 supply straps at the west edge (two shorts
# and ten spacing markers in run slice-07), so the horizontal pins use M4.
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -exclude top:* -exclude right:* -exclude bottom:*
export PRE_RESIZE_TCL = $(UAC_ROOT)/flow/common/resize.tcl
# Two pins in the configuration block ended 0.1 ps over the 320 ps slew limit
# at SS after routing (run slice-07), so repair_design keeps 10% in hand.
export SLEW_MARGIN = 10
export PLACE_DENSITY = 0.60
