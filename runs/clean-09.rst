clean-09: release run of 1.2 at e60c354
=======================================

``make signoff`` ran as one command in a fresh clone of ``e60c354`` with an
empty build folder (a link to an empty folder under ``/var/cache``), at 8
flow threads and 8 sign-off jobs, from 18:46 UTC on 2026-12-25 to 22:02.
It took 3 h 16 min. ``scripts/signoff.sh`` exited with 1 and ``make`` with
2, because the own check ``zero-tail``, the listed miss of
``signoff/pending``, failed with its 10 bench errors as on every release so
far; every other check passed, and both levels gave ``SIGNOFF PASS``. This run is release 1.2.

The command's summary::

  pass  bumps-current
  pass  signoff uac_slice
  pass  signoff uac
  pass  flat-timing
  pass  floorplan-slice
  pass  floorplan-top
  pass  spares-slice
  pass  spares-top
  pass  spares-bad-input
  pass  slvt
  pass  ir-split
  pass  scan-shift
  pass  bus-layers
  pass  gds-hierarchy
  pass  clock-report
  pass  spine-latency
  pass  four-state
  pass  section-waits
  FAIL  zero-tail (status 1, build/own/zero-tail.log)
  make: *** [flow/top/top.mk:207: signoff] Error 1

Timeline:

* The partition, from synthesis to its views, 18:46 to 19:30. Its views
  equal ``clean-08``'s (the same checksums of the LEF, the three Liberty
  views and the netlist). Its slew step gave 3 buffers, its hold step found
  no endpoint under 3 ps, and its setup step made 50 cells one flavour
  faster on 25 paths under 12 ps at SS.
* The top, from synthesis to its views, 19:30 to 20:43. The clock balance
  ECO added no level. The slew step gave 8 buffers and stopped at the SE
  pin of ``u_merge/g_slot[7].word[54]`` without access point (DRT-1231), as
  in ``clean-07`` and ``clean-08``; its second run routed every routed net
  again on its guides. The hold step made 30 swaps and left 74 endpoints
  under 3 ps, all from input ports; the setup step made 2 cells faster;
  the routing step gave 73 port-to-register and flop-to-flop links a delay
  cell (``spare_14_26_flop_1/SI`` at -11.9 ps the worst before it), stopped
  at the same pin, and routed every net again in its second run.
* Sign-off of the partition with ``--record``, 20:43 to 21:01, then of the
  top, whose ``levels`` check read the partition's run, 21:02 to 21:49;
  flat timing beside both, 20:43 to 21:02.
* The own checks, 21:49 to 22:02.

``runs/signoff.csv`` as this run wrote it is the committed one; it equals
``clean-08``'s.

Figures against release 1.1
---------------------------

Sign-off figures come from the two sign-off runs, clock figures from ``make
top-clock-report TOP_CLOCK_STAGE=6_final`` and the partition's views, the
rest from the own checks' logs.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-18`` / ``top-23`` (release 1.1, ``clean-03``)
     - ``clean-09`` (release 1.2)
   * - Partition, sign-off
     - ``SIGNOFF PASS``, 28 checks
     - ``SIGNOFF PASS``, 28 checks, ``lock`` compared; ``rtl`` with no note
       that a point rests on simulation
   * - Partition setup at SS / TT / FF
     - +4.1 / +76.7 / +112.6 ps
     - +29.4 / +94.9 / +123.5 ps
   * - Partition hold at SS / TT / FF
     - +24.7 / +14.5 / +3.7 ps
     - +24.3 / +14.3 / +2.0 ps (``bc_data[14]`` into ``in_data[14]``)
   * - Partition cells after synthesis, placed
     - 50,439, 54,095
     - 50,449, 55,178 (760 spares in 40 clusters)
   * - Partition chains
     - 4 x 2,181
     - 4 x 2,200
   * - Partition mean clock arrival from its pin, SS / TT / FF (views)
     - 191.0 / 153.5 / 133.6 ps
     - 187.7 / 150.5 / 130.7 ps
   * - Partition power, IR drop VDD / VSS
     - 33.5 mW, 0.69% / 0.75%
     - 33.5 mW, 0.63% / 0.62%
   * - Top, sign-off
     - ``SIGNOFF PASS``, 29 checks
     - ``SIGNOFF PASS``, 29 checks, ``lock`` compared, ``levels`` on this
       run's partition
   * - Top setup at SS / TT / FF
     - +35.4 / +114.7 / +156.1 ps
     - +26.9 / +113.8 / +157.1 ps
   * - Top hold at SS / TT / FF
     - +20.3 / +15.7 / +7.2 ps
     - +20.1 / +9.1 / +1.9 ps (``u_trunk/beat_data[89]`` into
       ``u_tap1/bc_data[89]``, a gated branch)
   * - Top cells after synthesis, routed besides fill, taps and partitions
     - 10,713, 20,412
     - 10,713, 22,526 (1,140 spares in 60 clusters, 73 delay cells of the
       routing ECO)
   * - Top chains
     - the spine's four of 891 to 893 flops
     - the spine's four of 921 to 922 flops; with the 32 partition chains'
       four station flops each, 3,815 scan flops on 36 chains (floorplan
       check)
   * - Flat timing, setup SS / TT / FF
     - +37.5 / +104.6 / +138.5 ps
     - +26.92 / +106.27 / +142.74 ps, ``FLAT PASS``
   * - Flat timing, hold SS / TT / FF
     - +20.3 / +14.5 / +7.2 ps
     - +20.12 / +9.14 / +1.89 ps
   * - Mean register arrival, spine / partitions' registers, SS
     - 489.4 / 485.5 ps
     - 498.8 / 491.9 ps, within the plan's 550 ps
   * - The same at TT and FF
     - 380.9 / 390.8 ps and 322.4 / 340.9 ps
     - 391.0 / 395.9 ps and 332.8 / 345.1 ps
   * - Top port registers from the spine's mean, SS / TT / FF
     - -10.6 to +20.7, -7.8 to +15.9, -7.2 to +12.9 ps
     - -14.4 to +27.9, -10.7 to +22.3, -8.6 to +18.6 ps
       (``u_scan_south/slice_scan_in[24]`` the latest), within 30 ps
   * - Top power, IR drop VDD / VSS
     - 280.6 mW, 0.87% / 0.87%
     - 284.2 mW, 1.03% / 1.23% (1.65% and 1.84% with the partition's)
   * - Spare check, routed
     - no clusters
     - partition 5 passed (every row with design cells within 23.26 um of
       a cluster), top 5 passed (35.50 um; 120 of 120 spare flops on
       ungated leaves and on the chains)
   * - SLVT share, both levels assembled
     - 20.83%
     - 20.16%
   * - Scan shift, routed levels
     - 38 checks
     - 38 passed, 36 chains in 2,460 shift cycles, every scan flop of both
       levels on a chain

The figures of both levels equal those of ``clean-07``'s levels as signed
off outside a release run (run record ``clean-07``) and of ``clean-08``.
The pictures ``runs/clean-09-slice.png`` and ``runs/clean-09-top.png`` are
drawn from this run's routed databases (``make slice-floorplan-picture``
and ``make top-floorplan-picture``), and equal ``clean-07``'s to the byte.
The margins by path class of both levels, from this run's sign-off folders,
are in the integration notes.
