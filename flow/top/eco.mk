# uac hold ECO on the routed database, over the closing settings

include $(dir $(lastword $(MAKEFILE_LIST)))closing.mk

# Flavor swaps only, with the partition's margins
export ECO_HOLD_MARGIN = 3
export ECO_SETUP_MARGIN = 5
export ECO_ROUNDS = 4
export ECO_SLEW_MARGIN = 5

# Routing ECO (eco_route.tcl): paths under this setup slack at SS in the flow's
# extraction take faster flavours, and a cell at a DRC marker tries these sites
export ECO_SETUP_SWAP_MARGIN = 25
export TOP_DRC_SHIFTS = 2 -2 4 -4 6 -6
