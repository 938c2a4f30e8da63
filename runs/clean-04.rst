clean-04: first release run of 1.2, stopped for a partition setup miss
=====================================================================

``make signoff`` started at 07:49 UTC in a fresh clone of ``34080db`` with
an empty build folder. The partition came out of synthesis, placement, the
tree and global route exactly as ``slice-19`` (setup -8.5 ps and hold
+9.9 ps after the tree, -0.8 ps and +6.4 ps after global route). Detailed
route took 13.5 minutes. The routing ECO found no net over the slew limit
and no hold endpoint under 3 ps, and then reported on the flow's own
extraction::

  ECO: after
  worst slack min 4.5
  worst slack max -3.5
  tns max -6.3

In ``clean-03`` the same report gave +5.1 ps, and sign-off read +4.1 ps.
The partition would therefore have missed setup at sign-off, so this run
cannot be the release.

Cause
-----

The two failing endpoints are ``reach_held[5]`` of both halves of the
allocator's parameter registers::

  Startpoint: u_backend/u_estimates/read_select[0]$_SDFFE_PN0P_
  Endpoint: u_backend/u_allocator/g_half[1].reach_held[5]$_DFF_P_
    230.67 ^ .../read_select[0]$_SDFFE_PN0P_/CLK (SDFHx4_ASAP7_75t_L)
    ... place3476 (BUFx10, fanout 58), place3474 (BUFx8, 75), place3473 (BUFx3, 34)
    ... _06756_ AO21x1_R, _06757_ OR2x2_R, _06760_/_06763_/_06766_ MAJx2_R, _06769_ AND2x2_R,
        _06772_ XNOR2x2_R, _06773_ AND2x2_R
   1145.78   data arrival time
   1187.99 ^ .../reach_held[5]$_DFF_P_/CLK   (gated capture, 43 ps before the launch)
     -3.54   slack (VIOLATED)

The path is the estimate buffer's read select, through its fan-out tree to
the power mux and the adder ``power + offset + 33`` into the gated
parameter registers. Its RTL did not change, but the allocator module was
synthesized anew with the written-out partial sums of ``equiv-01``, and
synthesis mapped the adder with RVT majority cells. In release 1.1 the worst
register path of the partition had +39.0 ps.

Fix
---

The partition's ECO stage gains a setup step after the hold and slew swaps
(``flow/slice/eco_setup.tcl``, commit ``45bf0c0``): a path under 12 ps at SS
has its cells swapped one flavour faster, where every path through the cell
keeps the hold margin and 10 ps. Every flavour has the same layout, so no
wire changes. Run on a copy of this run's routed partition
(``make slice-eco-run SLICE_WORK=build/dev/c04slice``)::

  ECO: setup round 1, 9 paths under 12.0 ps at SS, 24 cells one flavour faster
  ECO: setup round 2, 0 paths under 12.0 ps at SS, 0 cells one flavour faster
  ECO: setup after
  worst slack max 17.0
  worst slack min 4.5

Of the 24 swaps, 15 are RVT to LVT and 9 LVT to SLVT (the estimate buffer's three fan-out buffers and six input delay cells). The release run was
started again from ``45bf0c0`` as ``clean-05``, and this run went on at a
lower priority only to show the top early.

The top's tree
--------------

The top's clock tree then came out of the tree step far from balanced, and
the repair after it left setup at -80.7 ps (TNS -449.6 ps) at SS::

  Clock: target 514.2 ps at SS, set by pair56
  Clock: round 1, 56 branches recounted, stage 20.0 ps at SS
  Clock: round 2, 50 branches recounted, stage 14.4 ps at SS
  Clock: round 3, 44 branches recounted, stage 10.8 ps at SS
  Clock: round 4, 36 branches recounted, stage 14.1 ps at SS
  Clock: branches -40.1 .. +269.4 ps from the target at SS after sizing their last buffer

The spare flops give the spine 59 branches where ``top-23`` had 23, many of
them single leaves far from the spine, whose chains move the load on their
trunk tap and so the arrival of the other branches on it. The level count
used one stage for all branches, taken from whichever branch was measured
last, and a branch whose chain had barely moved set it as low as 10.8 ps, so
the others took up to 16 levels. Each branch now measures its own stage,
held to 15 to 30 ps, over up to eight rounds (``bbfb5bf``). The tree step
alone, run again on this run's placed top::

  Clock: round 2, 50 branches recounted, stages 15.0 to 23.2 ps at SS
  Clock: round 8, 17 branches recounted, stages 15.0 to 22.9 ps at SS
  Clock: branches -15.1 .. +15.8 ps from the target at SS after sizing their last buffer

Seventeen branches still swing by one level between rounds. This run and
``clean-05`` were stopped, and the release run was started again from
``bbfb5bf`` as ``clean-06``.
