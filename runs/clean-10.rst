clean-10: release run of 1.3 at 17c9928
=======================================

``make signoff`` ran as one command in a fresh clone of ``17c9928`` with an
empty build folder (a link to an empty folder under ``/var/cache``), at 8
flow threads and 8 sign-off jobs, from 05:57 UTC on 2026-12-26 to 10:16.
It took 4 h 18 min and exited with 0: both ECO levels gave ``SIGNOFF
PASS``, flat timing ``FLAT PASS``, and every own check passed,
``zero-tail`` among them. This run is release 1.3.

The command's summary::

  pass  bumps-current
  pass  signoff uac_slice_eco
  pass  signoff uac_eco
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
  pass  zero-tail
  make exit 0

Timeline (from the flow's log folders and the command's log):

* Release 1.2's partition, from synthesis to its views, 05:57 to 06:48.
  Its LEF, three Liberty views, netlist and mean arrivals equal
  ``clean-09``'s byte for byte (GDS and SPEF differ in their time stamps).
* Release 1.2's top, from synthesis to its views, 06:48 to 08:12. Its
  routing step stopped at the SE pin of ``u_merge/g_slot[7].word[54]``
  (DRT-1231) as in ``clean-07`` to ``clean-09``, and its second run routed
  every net again on its guides. Its final DEF and netlist equal
  ``clean-09``'s byte for byte.
* ``slice-eco-synth``, the patched RTL's synthesis, 08:12 to 08:14.
* ``slice-section-eco`` on a copy of the routed partition, 08:14 to 08:31:
  the mapping onto 85 spare cells, the route of the 108 changed nets, which
  stopped once with DRT-1231 at ``u_backend/u_packer/half_reg[44]/SI`` as
  in ``eco-01`` and routed clean in the next try with that net held as
  special wiring, the release of the wires into the database, fill and GDS.
  Its DEF, ``eco_spares.txt``, ``eco_nets.txt`` and ``eco_map.txt`` equal
  ``eco-01``'s byte for byte, and so do the partition's ECO views (LEF,
  Liberty at three corners, netlist).
* ``slice-eco-views`` and ``top-eco-views``, 08:31 to 08:40. The top's ECO
  copy is release 1.2's routed top with the fixed partition's GDS merged.
* Sign-off of ``uac_slice_eco`` with ``--record``, 08:40 to 09:03 (drc
  1,070 s, mutants 1,201 s, ir 1,389 s), flat timing beside it, 08:40 to
  09:01; then ``uac_eco``, whose ``levels`` check read the partition's run,
  09:03 to 10:01 (drc 3,438 s).
* The own checks, 10:01 to 10:16.

``runs/signoff.csv`` as this run wrote it is the committed one; it equals
``eco-01``'s.

Figures
-------

Sign-off figures come from the two sign-off runs, clock figures from the
own check ``clock-report``, the rest from the own checks' logs.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clean-09`` (release 1.2)
     - ``clean-10`` (release 1.3)
   * - Partition, sign-off
     - ``SIGNOFF PASS`` ``uac_slice``, 28 checks
     - ``SIGNOFF PASS`` ``uac_slice_eco``, 29 checks, ``lock`` compared,
       ``frozen`` against release 1.2's routed partition
   * - Partition ``[frozen]``
     - (start)
     - cells added 0, removed 0, resized 0, moved 0; nets rerouted 108;
       ports, base layers, pins, pin order, outline, clock tree and V4 to
       V9 unchanged
   * - Partition setup at SS / TT / FF
     - +29.4 / +94.9 / +123.5 ps
     - +28.9 / +92.9 / +122.9 ps
   * - Partition hold at SS / TT / FF
     - +24.3 / +14.3 / +2.0 ps
     - +24.3 / +14.3 / +1.5 ps
   * - Partition power, IR drop VDD
     - 33.5 mW, 0.63%
     - 33.5 mW, 0.63%
   * - Partition mutants (all, control)
     - (release 1.2's RTL)
     - 100%, 95%; coverage 100% of lines and branches
   * - Top, sign-off
     - ``SIGNOFF PASS`` ``uac``, 29 checks
     - ``SIGNOFF PASS`` ``uac_eco``, 30 checks, ``lock`` compared,
       ``levels`` on this run's partition
   * - Top ``[frozen]``
     - (start)
     - cells added, removed, resized, moved 0; nets rerouted 0; netlist,
       placement, base layers, pins, outline, clock tree and M1 to V9
       unchanged
   * - Top setup at SS / TT / FF
     - +26.9 / +113.8 / +157.1 ps
     - +26.9 / +113.8 / +157.1 ps
   * - Top hold at SS / TT / FF
     - +20.1 / +9.1 / +1.9 ps
     - +20.1 / +9.1 / +1.9 ps
   * - Top power, IR drop VDD / VSS
     - 284.2 mW, 1.03% / 1.23%
     - 284.3 mW, 1.03% / 1.23%
   * - Top mutants (all, control)
     - (release 1.2's RTL)
     - 93.3% (28 of 30), 95% (19 of 20); survivors listed below
   * - Flat timing, setup SS / TT / FF
     - +26.92 / +106.27 / +142.74 ps
     - +26.92 / +105.12 / +144.15 ps, ``FLAT PASS``
   * - Flat timing, hold SS / TT / FF
     - +20.12 / +9.14 / +1.89 ps
     - +20.12 / +9.14 / +1.89 ps
   * - Mean register arrival, spine / partitions' registers, SS
     - 498.8 / 491.9 ps
     - 498.8 / 491.9 ps, within the plan's 550 ps
   * - Top port registers from the spine's mean, SS / TT / FF
     - -14.4 to +27.9, -10.7 to +22.3, -8.6 to +18.6 ps
     - the same, within 30 ps
   * - Spare check, partition
     - 23.26 um to the nearest cluster
     - 85 used cells listed in 10 clusters, 85 of them changed; 23.26 um to
       the nearest cluster (limit 25 um); 38.23 um to the nearest of the 30
       untouched clusters, 313 rows beyond 25 um (reported)
   * - Spare check, top
     - 35.50 um
     - 35.50 um, 120 of 120 spare flops on ungated leaves and chains
   * - SLVT share, both levels assembled
     - 20.16%
     - 20.16%
   * - Scan shift, routed levels
     - 38 passed
     - 38 passed, every scan flop of both levels on a chain
   * - ``zero-tail``
     - fails, 10 bench errors (listed miss)
     - passes on ``designs/uac_eco.json``: 34 of 34 sections, the held pair's
       next allocation waiting 48 cycles during the last group's reads

Spares used by cluster, the changed layers and the slack of the paths
through the fix are those of ``eco-01``, whose partition DEF this run
reproduced byte for byte: 85 cells in the clusters of the back end's west
side, M1 to M4 and V1 to V3 changed, the worst path through a spare cell at
+96.9 ps of setup at SS and +28.8 ps of hold at FF (run record ``eco-01``).

The sign-off mutant runs left these survivors, each listed in the README:
at the top ``u_slice4.u_smp_mem.read_issued`` stuck at 1 (all), the fix's
``reads_last`` stuck at 0 (all) and ``loader_start`` stuck at 0 (control);
in the partition ``loader_busy`` inverted (control). The first, third and
fourth change only timing that no port shows, as in release 1.2. The
second is caught by ``tests/zero_tail``'s end-of-``PAYLOAD`` check, which
was added after this commit and is not part of this run.

The picture of the fixed partition drawn from this run's ECO database
(``make slice-floorplan-picture
SLICE_PICTURE_DB=build/flow/uac_slice/results/asap7/uac_slice/eco/6_final.odb
SLICE_PICTURE_USED=build/flow/uac_slice/results/asap7/uac_slice/eco/eco_spares.txt``)
equals ``runs/eco-01-slice.png`` byte for byte.

Hand-off
--------

``make handoff`` in the same clone after the run, 10:17 to 10:18, wrote 54
files into ``build/handoff`` at ``17c9928`` with a clean tree: the ECO's
views of both levels (``views/eco`` and ``views_eco``), the flat reports
(``FLAT PASS``) and the assembled GDS's hierarchy check (``GDS HIERARCHY
PASS``). Every stage it depends on was current, so nothing was built again.
