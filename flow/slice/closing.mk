# uac_slice partition: clock tree and routing, over the placed settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
# The SRAMs' clock pins leave the clock net before the tree is built and join
# the nearest leaf of the register tree after it, because the tree builder
# otherwise balances the macros on a tree of their own.
export PRE_CTS_TCL = $(UAC_ROOT)/flow/slice/cts_pre.tcl
export POST_CTS_TCL = $(UAC_ROOT)/flow/slice/cts_post.tcl

# The port delays count from the mean clock arrival once the tree is built, so
# timing is repaired in POST_CTS_TCL after the SDC is read again. SDC_FILE is
# unset by then, hence a name of our own.
export SKIP_CTS_REPAIR_TIMING = 1
export SLICE_CONSTRAINTS = $(SLICE_SDC)

# The SRAM's own 50 ps hold check already sits in its view. The margin covers
# the few ps that flat timing at the top finds worse than the block alone, and
# the few ps by which routing took SRAM data inputs and scan links below the
# 5 ps that the repair had left them in run slice-09.
export HOLD_SLACK_MARGIN = 10

# With the HB delay cells free for hold repair, the tree builder's own choice
# of buffers is pinned to the one it took before.
export CTS_BUF_LIST = BUFx24_ASAP7_75t_L

# global route
export POST_GLOBAL_ROUTE_TCL = $(UAC_ROOT)/flow/slice/grt_post.tcl
