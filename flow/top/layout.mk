# uac top level: floorplan and placement

# floorplan
# The die follows the partition's abstract. Across: two partitions, the 40 um spine and 3.24 um at
# each side (the core inset of 1.08 um and a row halo). Up: four pairs with 8.64 um between them,
# 25.92 um in the south for the ingress registers, 22.14 um in the north for the egress bank and
# MERGE_STRIP below it for the merge.
export MERGE_STRIP = 60.48
SLICE_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(SLICE_VIEWS)/uac_slice.lef 2>/dev/null)
DIE_SIZE := $(shell echo $(SLICE_SIZE) | awk 'NF == 2 {printf "%.3f %.3f", 2 * $$1 + 40 + 6.48, 4 * $$2 + 3 * 8.64 + 48.06 + $(MERGE_STRIP)}')
export DIE_AREA = 0 0 $(DIE_SIZE)
export CORE_AREA = 1.08 1.08 $(shell echo $(DIE_SIZE) | awk 'NF == 2 {printf "%.3f %.3f", $$1 - 1.08, $$2 - 1.08}')
export POST_FLOORPLAN_TCL = $(UAC_ROOT)/flow/common/scan_swap.tcl
export IO_CONSTRAINTS = $(UAC_ROOT)/flow/top/pins.tcl
export MACRO_PLACEMENT_TCL = $(UAC_ROOT)/flow/top/floorplan.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(UAC_ROOT)/flow/top/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Clock nets above the leaves on M6 and M7, as planned: the entry runs east on M6 and the trunk
# north and south on M7. From M4 up, the router put the trunk on M5, whose 19 ohm/um carried about
# 100 ps of the 250 ps from the pin to a tap at SS (run top-21). Leaf nets keep the signal layers.
export MIN_CLK_ROUTING_LAYER = M6

# placement
# The spine's chains start and end at the south pins, so the top stitches them itself.
export POST_GLOBAL_PLACE_TCL = $(UAC_ROOT)/flow/top/place_post.tcl
# Spare clusters: along the spine none further apart than 40 um, and five
# shares across the core in the bands and channels that rows cross from edge
# to edge, which leaves every point of those rows within about 30 um of one.
# The merge strip is 58.6 um tall, so its row of clusters takes six shares.
export SPARE_SPINE_SPACING = 40.0
export SPARE_ACROSS = 5
export SPARE_MERGE_ACROSS = 6
export SCAN_CHAINS = 32 33 34 35
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PRE_RESIZE_TCL = $(UAC_ROOT)/flow/top/resize.tcl
# Detours in detailed routing took 60 pins of run top-10 past the 320 ps slew
# limit at SS, with 10% held back at global route, so the top holds back 20%.
export SLEW_MARGIN = 20
export PLACE_DENSITY = 0.40

# The placer's wire-density estimate reads the spine's long, narrow buses as overflow, inflates
# cells and diverged (GPL-0307). The spine holds few cells, so congestion is judged by global
# routing instead.
export GPL_ROUTABILITY_DRIVEN = 0

# parasitics, with M8 and M9 for the mesh
export LAYER_PARASITICS_FILE = $(UAC_ROOT)/flow/top/rc.tcl
