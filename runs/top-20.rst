top-20: out_ready met, the egress bank's gate on a branch of its own
====================================================================

Inputs of ``84090ec`` (``make top-views`` on the views of
``slice-14``, from the tree on; synthesis, floorplan and placement as in
``top-19``, at ``61cc63b``'s RTL):

* the DC gates are back in the tree's gate sizes for every gate but the
  egress bank's, which takes the fastest gate without DC (``ICGx4`` SLVT,
  enable setup about 41 ps at SS against 74 to 94 ps for the DC gates) on a
  region branch of its own, whose chain the branch count sets
  (``flow/top/clock_tree.tcl``, ``late_enable``);
* a routing ECO after the flavour swaps (``flow/top/eco_route.tcl``): paths
  under 25 ps of setup at SS take faster flavours where every path through
  the cell keeps 13 ps of hold, a flop-to-flop link that still misses hold
  gets a delay cell, and each DRC marker listed in
  ``flow/top/drc_markers.txt`` (none) moves a cell; the changed nets are
  routed again.

After the tree
--------------

``make top-clock-report TOP_CLOCK_STAGE=4_cts`` (placement parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Gated against ungated registers, from the spine's mean
     - +1.3 / -2.7 ps
     - +0.8 / -1.7 ps
     - +0.7 / -1.4 ps
   * - Port registers from the spine's mean
     - -20.1 to +6.8 ps
     - -12.5 to +4.1 ps
     - -8.9 to +2.4 ps
   * - Clock cells
     - 811 (2 entry, 8 trunk, 184 chain, 17 region, 46 branch, 4 pair, 550 leaf) and 31 gates
     -
     -

At global route every setup endpoint met (bank gate enable +21.5 ps, skid
control +24.4 to +30.5 ps), and hold at FF missed on one merge scan link
(-13.5 ps).

ECO
---

The flavour swaps slowed the skid control's select cells for hold at FF
(6 swaps, 3 endpoints left under 3 ps). The routing ECO then took 8
``BUFx16f`` RVT buffers of a scan link from the merge to the south reset
register (``u_merge/g_slot[5].word[55]`` to ``u_reset/south_rst_n/SI``, about
800 um) one flavour faster: that link had missed setup by 17.3 ps at SS, in
the flow's extraction and at sign-off alike, in the first sign-off of this
build. It put an ``HB1xp67`` on the merge link that missed hold by 7.3 ps
at FF, and the detailed router ended with no violation. Two faults of the
first version of the ECO were seen at sign-off and fixed before this run:
the new net had been left unrouted (the incremental route had started after
the edit; parasitics and LVS failed on it), and a swap taken back in the same
session had left the timer broken (a worst setup of -1,495 ps, then a crash).

Sign-off
--------

``signoff run signoff/uac.toml -j 8 --record`` on the final database:

.. code-block:: text

    SIGNOFF PASS uac: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed (505 windows of 2,522)
    PASS  lvs, routing, parasitics, electrical, clocks, ir, equiv, bench,
          coverage, mutants (96.7% and 95%), gatesim, levels, goals, ...

The first sign-off of this build, before the ECO's fixes, had given
``SIGNOFF FAIL`` on the scan link's setup (-17.3 ps), the ECO's unrouted
net (parasitics, routing, LVS), and ``levels``, because the partition's own
sign-off ran beside it and had emptied its folder; its DRC found nothing
beyond the stock blocks' rules, and the pending row of the ``top-17``
marker was removed.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func
     - +15.3 / +97.2 / +145.0 ps
     - +15.9 / +10.2 / +1.2 ps
   * - shift
     - +5,512.7 / +5,651.6 / +5,729.4 ps
     - +15.9 / +10.2 / +1.2 ps

The worst setup endpoint is ``out_ready`` into ``u_egress/skid_count[1]``
(+15.3 ps at SS), the bank gate's enable next; the worst hold is the merge
scan link that the ECO padded (+1.2 ps at FF).

Clock after routing
-------------------

``make top-clock-report TOP_CLOCK_STAGE=6_final`` (the flow's extraction):
spine mean 635.6 ps at SS, 501.0 ps at TT, 427.6 ps at FF; partitions -6.1,
+4.4 and +10.0 ps from it; gated registers +1.3, +1.0 and +1.0 ps. Port
registers lie -39.0 to -1.8 ps from the mean at SS, -30.9 to +1.7 ps at TT
and -26.7 to +3.8 ps at FF: inside the clocks check's 50 ps, outside the
specification's 30 ps at SS and TT, where ``top-17`` had -15.9 to +5.6 ps.
The south end's branches (ingress, south scan and reset stations) and pair 0
run about 20 ps early after routing, though they were within 2 ps at the
tree. On the path to an ingress register the clock pin's own stage and the
south tap's last trunk stage are each about 14 ps faster in the routed
database than in the placement estimate that the tree was balanced with
(the last trunk net 9.9 fF routed against 12.9 fF estimated), and the
north branches kept their estimate. Balancing the tree again on the global
route's parasitics is the lever; it was not tried.

Own checks on the final databases: scan shift through all 36 chains (38
passed), floorplan 12 and 11 items, SLVT 20.6% assembled (3 passed),
``make bus-layers``, the assembled GDS's hierarchy, and the IR split from
both sign-off reports (12 passed: top 1.01% on VDD and 0.86% on VSS,
1.95% and 1.64% with the partition's, against 3%): all pass. ``make
handoff`` collected 54 files. 290.1 mW at the sign-off's power corner,
540,320 um of wire.

21,067 placed cells of the top besides fill and taps (819 buffers, 10,134
repair buffers, 2,479 inverters, 31 gates, 3,695 flops, 3,909 other
gates), 3,085 um2 of cell area.
