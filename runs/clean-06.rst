clean-06: release run of 1.2 at bbfb5bf, stopped in the top's ECO
==================================================================

``make signoff`` started at 08:58 UTC in a fresh clone of ``bbfb5bf`` with
an empty build folder. It built the partition to its views, and the top to
detailed route and the first of its ECO steps, where the flow stopped at
10:46 with a crash of the launch-flop swaps::

  ECO: launch swaps, before
  worst slack min -4.4
  worst slack max 0.9
  Signal 11 received
  make[1]: *** [flow/top/top.mk:136: top-eco-run] Error 2

No level was signed off. Besides the crash, CI found at the same time that
Icarus cannot read this commit's RTL (``equiv-01``), so this run could not
have been the release.

Partition
---------

The partition came out as ``clean-04`` up to its ECO, which now ends with
the setup swaps of ``flow/slice/eco_setup.tcl``::

  ECO: setup round 1, 9 paths under 12.0 ps at SS, 24 cells one flavour faster
  ECO: setup after
  worst slack max 17.0
  worst slack min 4.5

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-18`` (release 1.1)
     - ``clean-06``
   * - Cells besides fill and taps, routed
     - 54,095
     - 55,150 (760 spares)
   * - Chains
     - 4 x 2,181
     - 4 x 2,200
   * - Setup and hold after the ECO, flow extraction
     - +5.1 ps, +3.2 ps (``clean-03``)
     - +17.0 ps, +4.5 ps
   * - Mean register arrival from ``clk`` (views), SS / TT / FF
     - 191.0 / 153.5 / 133.6 ps
     - 181.8 / 145.5 / 126.3 ps
   * - Spare check on the routed database
     - no clusters
     - 5 passed: 40 clusters, worst row point 23.33 um from a cluster,
       80 spare flops on ungated leaves 5 to 6 levels below ``clk``

The picture ``runs/clean-06-slice.png`` is drawn from this database
(``make slice-floorplan-picture``): logic grey, darker where denser, the
SRAMs dark blue, clock buffers and the routed nets above the leaves red,
clock gates magenta, spare clusters cyan, and on the west edge the ``bc_*``
pins purple, ``ret_*`` teal, scan pins orange, ``rst_n`` grey and ``clk``
red.

Top
---

With the level count of ``bbfb5bf`` the tree step settled within -15 to
+16 ps of its target, and the figures after the tree and global route are
back near ``top-23``'s:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-23`` (release 1.1)
     - ``clean-04``
     - ``clean-06``
   * - Setup and hold after the tree's repair
     - -18.3 ps (TNS -53.9), +12.5 ps
     - -80.7 ps (TNS -449.6), +12.1 ps
     - -16.7 ps (TNS -18.2), +14.8 ps
   * - Setup and hold after global route
     - -13.9 ps, +9.0 ps
     - not reached
     - -20.9 ps, +12.6 ps
   * - Cells besides fill and taps, routed
     - 20,412
     -
     - 21,838 (1,140 spares)
   * - Chains
     - 891 to 893
     -
     - 921 to 922

The picture ``runs/clean-06-top.png`` is drawn from the routed top and the
partition above (``make top-floorplan-picture``), with the colours of
``top-23``'s and the 60 spare clusters in cyan. On the routed top the spare
check passed every item: 60 clusters, the
farthest cell 13.42 um from its cluster's centre, every row within 35.35 um
of a cluster, 120 spare flops on ungated leaves. The clock balance ECO added
7 levels to early branches. The hold swaps then found 3 endpoints under
3 ps of hold (worst -4.4 ps) and one driver with no faster flavour over the
slew limit::

  ECO: u_return2/_067_ INVx4_ASAP7_75t_SL drives 363.7 ps of slew, no faster flavor

The launch-flop swaps crashed next. ``eco_launch.tcl`` swapped a flop and
took the swap back when setup fell short, which is what broke the timer in
``top-20`` for the routing ECO.

Fixes
-----

* ``eco_launch.tcl`` judges every candidate before any swap, with the
  setup that the flop's paths have and 15 ps of room for the slower
  flavour, and takes nothing back.
* The top's ECO runs the partition's slew step (``eco_slew.tcl``), which
  gives far loads over the limit a buffer of their own, after the clock ECO
  and before the flavour swaps.

Run on a copy of this run's routed top (``make top-eco-run
TOP_WORK=build/dev/c06top``), the launch step still aborted, and in a
session of its own the abort came from a path end read after a slack query::

  DBG: out u_tap0/bc_valid_even$_DFF_P_/QN 683.351807
  .../stl_vector.h:1149: ... operator[] ... sta::TableBlock<sta::Edge>*
  7# sta::Properties::getProperty(sta::PathEnd*, ...)

The hold endpoints under 3 ps were all scan links into spare flops::

  u_tap0/bc_valid_even$_DFF_P_/QN -> spare_70_127_flop_1/SI -4.43
  scan_in[32] -> spare_14_26_flop_0/SI -2.81
  spare_711_127_flop_1/QN -> spare_711_127_flop_0/SI 2.18

The launch step now reads every path end before any other query. The slew
buffer beside the single far load left 350.7 ps, since the long wire was
still the driver's, so the slew step now puts its buffer halfway from the
driver to the far loads (at 108.6, 506.1 um here). The whole ECO then ran
through on the copy::

  ECO: slew round 1, 0 drivers over 304 ps
  ECO: u_tap0/bc_valid_even$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R, launching spare_70_127_flop_1/SI (-4.4 ps)
  ECO: launch swaps, after
  worst slack min -2.8
  ECO: 5 setup swaps
  worst slack max 31.1
  worst slack min -2.8
  ECO: 0 delay cells at flop-to-flop links

The hold miss left is ``scan_in[32]`` into ``spare_14_26_flop_0``, the
first flop of chain 32, which stitching took from the south band's spare
cluster at x = 26 um. The port path reaches it through the chain's input
buffer, so neither the launch swaps nor the delay cells of the routing ECO,
which serve flop-to-flop links, touch it. The hold pad at the tree had left
four input endpoints under 8 ps for setup in ``clean-04``.

The routing ECO (``6588c20``) now gives a link from an input port to a
register pin the same delay cell as a flop-to-flop link. Run alone on the
same copy (``build/dev/c06top2``), it put one ``HB1xp67_ASAP7_75t_L`` at the
spare flop's scan input, routed it in 4 minutes with 0 violations, and on a
new extraction of the result::

  ECO: spare_14_26_flop_0/SI from hold10966, hold -2.8 ps, setup 231.7 ps: HB1xp67_ASAP7_75t_L
  ECO: 1 delay cells at flop-to-flop and port-to-register links
  scan_in[32] -> spare_14_26_flop_0/SI        +7.9 ps at FF
  worst slack min 2.2   (spare_711_127_flop_0/SI, a link inside one spare cluster)
  worst slack max 31.1

These are the flow's extraction, not sign-off's.
