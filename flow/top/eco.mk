# uac hold ECO on the routed database, over the closing settings

include $(dir $(lastword $(MAKEFILE_LIST)))closing.mk

# Flavor swaps only, with the partition's margins
export ECO_HOLD_MARGIN = 3
export ECO_SETUP_MARGIN = 5
export ECO_ROUNDS = 4
export ECO_SLEW_MARGIN = 5

# Clock balance ECO (eco_clock.tcl): partitions join this much earlier at SS,
# as in the tree, and an early branch takes a level of this buffer where that
# brings it this much nearer (ps). A smaller gain moved the largest branches
# (891 registers) from 13.5 ps early to 11.4 ps late.
export ECO_CLOCK_PARTITION_BIAS = 10
export ECO_CLOCK_GAIN = 10
export ECO_CLOCK_LEVEL_CELL = BUFx24_ASAP7_75t_L

# Routing ECO (eco_route.tcl): paths under this setup slack at SS in the flow's
# extraction take faster flavours, and a cell at a DRC marker tries these sites
export ECO_SETUP_SWAP_MARGIN = 25
export TOP_DRC_SHIFTS = 2 -2 4 -4 6 -6

# A launching flop goes one flavour slower for hold only where its paths keep
# the setup margin and this much more, read before any swap (ps)
export ECO_LAUNCH_HEADROOM = 15

# Far loads over the slew limit that no swap mends take a buffer of their own
# (the partition's eco_slew.tcl). In clean-06 an SLVT INVx4 of return station 2
# drove 363.7 ps at SS after routing, with no faster flavour.
export ECO_SLEW_BUFFER = BUFx6f_ASAP7_75t_L
