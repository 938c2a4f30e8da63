# uac_slice hold and slew ECO on the routed database, over the closing settings

include $(dir $(lastword $(MAKEFILE_LIST)))closing.mk

# Flavor swaps only. The hold margin covers the few ps between this session's
# extraction and sign-off's; a swap stands only where setup keeps 5 ps.
export ECO_HOLD_MARGIN = 3
export ECO_SETUP_MARGIN = 5
export ECO_ROUNDS = 4
export ECO_SLEW_MARGIN = 5
