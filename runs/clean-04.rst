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
started again from ``45bf0c0`` as ``clean-05``. This run went on at a lower
priority only to show the top early, and its sign-off figures are not a
release's.
