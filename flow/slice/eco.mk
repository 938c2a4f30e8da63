# uac_slice hold and slew ECO on the routed database, over the closing settings

include $(dir $(lastword $(MAKEFILE_LIST)))closing.mk

# Flavor swaps for hold and slew. The hold margin covers the few ps between this session's
# extraction and sign-off's; a swap stands only where setup keeps 5 ps.
export ECO_HOLD_MARGIN = 3
export ECO_SETUP_MARGIN = 5
export ECO_ROUNDS = 4
export ECO_SLEW_MARGIN = 5

# Far loads over the slew limit that no swap mends take a buffer of their own
export ECO_SLEW_BUFFER = BUFx6f_ASAP7_75t_L

# Setup swaps one flavour faster on paths under this margin at SS, where hold keeps its margin and
# 10 ps; sign-off read 1 ps less than this session's extraction in clean-03.
export ECO_SETUP_SWAP_MARGIN = 12
