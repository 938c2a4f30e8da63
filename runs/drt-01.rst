drt-01: the router's stop on release 1.2's routed top, with no edit
====================================================================

In every release run of 1.2 since ``clean-07``, the top's ECO steps that
route incrementally stopped with DRT-1231 at the SE pin of
``u_merge/g_slot[7].word[54]`` (a pin without access point), and ran again
with every routed net routed again on its guides. This probe asks whether
the stop needs an edit at all.

Script (8 threads, uncommitted, from the routed and filled database of
``clean-09``, ``6_1_fill.odb`` of the top's ECO variant)::

  read_db .../6_1_fill.odb
  remove_fillers
  set_routing_layers -signal M2-M7
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -verbose 1 -droute_end_iter 1

No cell, net or wire was changed. Pin access found an access point for
every pin of the 385 unique instances (``#stdCellPinNoAp = 0``), track
assignment ran over the whole die, and the first pass stopped 30% in::

  [ERROR DRT-1231] Pin u_merge/g_lane\[1\].g_entry\[5\].entry\[37\]$_DFF_P_/D does not have access point

This is the pin at which the stop moved in ``clean-07``'s copy once the
SE pin's net was routed again (run record ``clean-07``). So the stop comes
from the router's incremental mode on this routed top, not from what an ECO
step changes, and it falls on more than one pin.

Both pins are on ``SDFHx1_ASAP7_75t_L`` scan flops in the merge strip. These
flops have pin shapes on M2, the lowest routing layer. The SE pin's shape
runs almost the whole width of the cell, 211 to 1229 nm, and the D pin's
runs from 284 to 436 nm. The SE pin's flop is one site away from the
``BUFx16f`` that drives its 18-pin net. The D pin's net has 9 pins, driven
by an ``OR4x1``. No cause inside the router was found. The retry in
``flow/common/eco_retry.sh`` stays, and each stop costs a full routing pass
of about 25 minutes at 8 threads. A metal-only ECO on these base layers
must plan for the same stop.
