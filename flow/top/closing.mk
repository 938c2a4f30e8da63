# uac top level: clock tree, routing and the final database, over the placed settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
# The tree builder takes each partition's insertion delay from the
# max_clock_tree_path of its view, but leaves the spine's registers spread over
# some 130 ps. POST_CTS_TCL balances the tree by delay against the same view and
# then repairs timing after the SDC is read again, because the port delays count
# from the mean arrival once the tree is built.
export CTS_BUF_LIST = BUFx24_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(UAC_ROOT)/flow/top/cts_post.tcl
export TOP_CONSTRAINTS = $(TOP_SDC)
export SLICE_SLOW_VIEW = $(SLICE_VIEWS)/uac_slice_slow.lib
export HOLD_SLACK_MARGIN = 5

# final
export ADDITIONAL_GDS = $(SLICE_VIEWS)/uac_slice.gds
