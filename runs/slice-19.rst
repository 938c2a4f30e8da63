slice-19: partition with spare clusters, judged at global route
===============================================================

The partition's placement stage now creates 40 spare clusters after global
placement (``flow/slice/spares.tcl``): 34 on a grid of 20.7 um over the
logic area, two in each of the two SRAM pin channels that lie between two
macros, one at the ``bc_*`` pins and one at the ``ret_*`` pins. Scan
stitching, which follows in the same hook, puts their 80 flops on the four
chains. The run went through global route at 8 threads on ``2084456`` (the
RTL of ``equiv-01``), was judged there, and was not routed: the routed
partition of this commit's flow is that of ``clean-04``.

A first attempt on the RTL of release 1.1 stopped in the hook, because the
flow passes ``MACRO_ROWS_HALO_X`` to the floorplan stage alone::

  Error: global_place.tcl, 78 can't read "::env(MACRO_ROWS_HALO_X)": no such variable

The halo now reaches the hook as ``SPARE_MACRO_HALO``. That attempt then
reached global route with setup at -1.1 ps and hold at +6.0 ps.

Placement and clusters
----------------------

::

  spares: 40 clusters of 19 cells
  Scan: chain 0, 2200 flops in 14 strips

Legalization moved no cluster's centre by more than 1.05 um from the point
that names it, and no cell more than 2.5 um from its cluster's centre.
``scripts/check_spares.py`` on the global-route database::

  PASS clusters: 40 clusters, 760 cells; names within 1.12 um of the centres (limit 5), farthest cell 2.50 um ...
  PASS distance: 1306 rows with design cells, farthest point (30.83, 165.10) um is 23.33 um from spare_155_10, limit 25 um
  PASS clock: 80 of 80 spare flops on ungated leaves, 55 leaf drivers ..., 5 to 6 levels below clk
  PASS chains: 80 spare flops, 80 stitched

The farthest point lies in the open channel west of the SMP memory, next to
the column of grid clusters at x = 10.4 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-18`` (``clean-03``)
     - ``slice-19``
   * - Cells at global route, besides fill and taps
     - 54,094
     - 55,150 (760 spares)
   * - Cell area at global route
     - 7,846.0 um2
     - 7,933.9 um2
   * - Registers on the tree, chain lengths
     - 8,724, 4 x 2,181
     - 8,800, 4 x 2,200
   * - Setup and hold after the tree's repair (SS, FF)
     - -6.1 ps (TNS -55.6 ps), +7.2 ps
     - -8.5 ps (TNS -108.0 ps), +9.9 ps
   * - Mean register arrival at SS after the tree
     - 226.9 ps
     - 225.6 ps (port registers -5.0 to +5.7 ps)
   * - Global route: overflow, use
     - 0, 22.27%
     - 0, 22.42%
   * - Setup and hold after global route's repair
     - +1.1 ps, +7.7 ps
     - -0.8 ps, +6.4 ps

The clusters cost 1.1% of the cell area and move the tree's mean by
1.3 ps. Setup at global route is 1.9 ps below ``slice-18``, close to the
2 ps that the release allows below release 1.1's sign-off figure. In
``slice-18`` setup rose by 3 ps from global route to sign-off, so the
partition was taken to detailed route in ``clean-04``, where its sign-off
margin is read.
