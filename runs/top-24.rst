top-24: top with spare clusters, judged at global route
======================================================

The top's placement stage now creates 60 spare clusters after global
placement (``flow/top/spares.tcl``): one inside the fence of each of the 15
stations, 26 across the full-width bands and channels (four in the south
band, four in the north band, four in each of the three channels between
pairs and six across the merge strip), and 19 along the spine, where no two
clusters lie more than 40 um apart in height. Rows run across the whole die
in the bands and channels, and they hold design cells there, so the
distance rule needs clusters to both die edges, which the plan's estimate
of about 50 did not count. Scan stitching puts the 120 spare flops on the
spine's four chains.

The run was a trial on ``2afef17`` in a folder of its own, through global
route at 4 threads, on the partition views of ``slice-18``. It judged the
clusters before the release run. Its figures therefore differ from a flow
run at 8 threads on the new partition views (``clean-04``).

Placement and clusters
----------------------

::

  spares: 60 clusters of 19 cells
  Scan: chain 32, 921 flops

At placement, repair gave four spare flops of the channel clusters a larger
drive (``SDFHx2`` and ``SDFHx3``), since their scan links run some 50 to
100 um to the spine. The flops are free for the tree builder, so the spare
check accepts any drive of the RVT ``SDFH``. At global route, tree and
repair buffers had spread the trunk and ``tap2`` clusters by up to 14.7 um
inside their narrow fences (8.6 um wide). The check's first limit of 10 um
failed there. It now allows half the level's distance limit, since a cell
20 um from its cluster's centre still lies within the 40 um of the rule::

  PASS clusters: 60 clusters, 1140 cells; names within 2.94 um of the centres (limit 8), farthest cell 14.65 um ...
  PASS distance: 2520 rows with design cells, farthest point (252.72, 882.50) um is 35.35 um from spare_911_232, limit 40 um
  PASS clock: 120 of 120 spare flops on ungated leaves, 93 leaf drivers ..., 14 to 22 levels below clk
  PASS chains: 120 spare flops, 120 stitched

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-23`` (``clean-03``)
     - ``top-24`` (trial)
   * - Cells at global route, besides fill and taps
     - 20,412
     - 23,664 (1,140 spares)
   * - Cell area at global route
     - 3,003.6 um2
     - 3,416.2 um2
   * - Chain lengths (32 to 35)
     - 891 to 893
     - 921 to 922
   * - Setup and hold after the tree's repair (SS, FF)
     - -18.3 ps, +12.5 ps
     - -42.7 ps (TNS -186.7 ps), -59.6 ps
   * - Setup and hold after global route's repair
     - -13.9 ps, +9.0 ps
     - -41.7 ps, -4.4 ps

The tree's level count did not settle: its branches ended -30.8 to
+174.5 ps from the target at SS after sizing, against -13.1 to +2.9 ps in
``top-23``. This was found only in ``clean-04`` (below), and it explains
much of the gap. The worst setup paths after global route are ``out_ready`` into the egress
skid control (-27.4 ps on the placement estimate), whose input path carries
five ``BUFx2`` that hold repair put in at the tree. The worst hold paths are
merge scan links at the merge strip (-2.7 ps). Both are the top's known
critical paths, which the routing ECOs and extraction moved by some 50 ps
in ``top-23`` (global route -13.9 ps, sign-off +35.4 ps). The 2,112 cells
beyond the spares are repair and hold buffers. The trial was not routed,
and the top of ``clean-04`` is built on the new partition views at 8
threads.
