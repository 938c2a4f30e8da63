clean-07: release run of 1.2 at 6588c20, stopped in the top's slew step
=======================================================================

``make signoff`` started at 12:36 UTC in a fresh clone of ``6588c20`` with
an empty build folder, at 8 flow threads. It built the partition to its
views (12:36 to 13:27) and the top to detailed route (14:04), and stopped at
14:12 in the top's slew step, whose incremental detailed route found a pin
without access point on a net that the step had not touched::

  ECO: 8 buffers, 16 nets routed again
  [ERROR DRT-1231] Pin u_merge/g_slot\[7\].word\[54\]$_DFF_P_/SE does not have access point
  make[1]: *** [flow/top/top.mk:135: top-eco-run] Error 2

No level was signed off in this run. Its partition, and its top taken on
through ``HEAD``'s ECO steps, then went through the sign-off command outside
the release run (below).

Partition
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-18`` (release 1.1)
     - ``clean-06``
     - ``clean-07``
   * - Cells besides fill, taps and SRAMs, routed
     - 54,095
     - 55,150 (760 spares)
     - 55,178 (760 spares)
   * - Chains
     - 4 x 2,181
     - 4 x 2,200
     - 4 x 2,200
   * - Setup and hold after the ECO, flow extraction
     - +5.1 ps, +3.2 ps (``clean-03``)
     - +17.0 ps, +4.5 ps
     - +29.4 ps, +3.5 ps (25 paths under 12 ps took 50 faster cells)
   * - Mean register arrival from ``clk`` (views), SS / TT / FF
     - 191.0 / 153.5 / 133.6 ps
     - 181.8 / 145.5 / 126.3 ps
     - 187.7 / 150.5 / 130.7 ps
   * - Pin heights above the lower edge: ``bc_*``, ``ret_*``, ``ret_credit``, scan
     - 52.1 to 88.0, 123.2 to 132.5, 132.6, 3.3 to 134.8 um
     - 64.6 to 88.3, 123.2 to 129.4, 129.5, 7.5 to 135.4 um
     - 63.6 to 90.7, 123.2 to 129.4, 129.5, 8.1 to 134.8 um

Top
---

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-23`` (release 1.1)
     - ``clean-06``
     - ``clean-07``
   * - Setup and hold after the tree's repair
     - -18.3 ps (TNS -53.9), +12.5 ps
     - -16.7 ps (TNS -18.2), +14.8 ps
     - -12.3 ps (TNS -42.4), +14.8 ps
   * - Setup and hold after global route
     - -13.9 ps, +9.0 ps
     - -20.9 ps, +12.6 ps
     - +8.0 ps, +4.0 ps
   * - Chains
     - 891 to 893
     - 921 to 922
     - 921 to 922

The clock balance ECO added no level. The slew step found 8 drivers with
loads over 304 ps, the worst ``place9825`` with 848.1 ps at two loads, and
gave each a buffer. Its detailed route then stopped at the SE pin of a merge
flop 300 um north of the nearest new buffer, beside a ``BUFx16f`` that drives
that pin's net.

Repeated on a copy of the database (``build/dev/c07top``), routing that pin's
net again moved the stop to the D pin of another merge flop,
``u_merge/g_lane[1].g_entry[5].entry[37]``, 30% into the first pass. The
flow's ECO steps that route now run again after such a stop, and route every
routed net again on its guides (``flow/common/eco_retry.sh`` and
``eco_access.tcl``).

Sign-off of this run's levels outside the release run
-----------------------------------------------------

The partition of this run is the release candidate's: ``clean-08``, started
from ``0b48b58``, rebuilt it to the same netlist, Liberty views and LEF
(equal checksums), since no commit after ``6588c20`` changes what the
partition's flow does unless its router stops. Its routed database went
through ``signoff run signoff/uac_slice.toml -j 4`` (its own ``--out``,
without ``--record``). The top's routed database went on through ``HEAD``'s
ECO steps at 4 to 6 threads in ``build/dev/c07top``: the slew step stopped
at the same SE pin, ran again with every routed net routed again on its
guides (0 violations after the seventh pass), the hold swaps left 74
endpoints under 3 ps (worst -11.9 ps, all from input ports: ``scan_in``
into a spare flop and the south scan stations, ``in_data`` into the ingress
register), the routing ECO gave 73 port-to-register
and flop-to-flop links a delay cell, stopped at the same pin, and routed
every net again in its second run. That top then went through
``signoff run signoff/uac.toml -j 6 -D final=...``. Flat timing
(``scripts/flat_timing.sh``, 4 jobs), the spare check, the SLVT check and
the scan shift ran on the same pair.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-18`` / ``top-23`` (release 1.1, ``clean-03``)
     - this run's levels
   * - Partition, sign-off
     - ``SIGNOFF PASS``, 28 checks
     - 28 checks passed; ``record`` failed, as it does in any run without
       ``--record`` whose figures differ from ``runs/signoff.csv``
   * - Partition setup at SS / TT / FF (sign-off)
     - +4.1 / +76.7 / +112.6 ps
     - +29.4 / +94.9 / +123.5 ps
   * - Partition hold at SS / TT / FF (sign-off)
     - +24.7 / +14.5 / +3.7 ps
     - +24.3 / +14.3 / +2.0 ps (``bc_data[14]`` into ``in_data[14]``)
   * - Partition ``rtl`` check
     - 24 of 26,679 compare points on random simulation
     - passed with no such note
   * - Partition cells after synthesis, placed (sign-off)
     - 50,439, 54,095
     - 50,449, 55,178 (760 spares)
   * - Partition mean clock arrival SS / TT / FF (sign-off)
     - 191.0 / 153.5 / 133.6 ps (views)
     - 213.6 / 164.8 / 139.8 ps (sign-off, from the pin); 187.7 / 150.5 /
       130.7 ps (views)
   * - Partition power, IR drop VDD / VSS
     - 33.5 mW, 0.69% / 0.75%
     - 33.5 mW, 0.63% / 0.62%
   * - Top, sign-off
     - ``SIGNOFF PASS``, 29 checks
     - 28 checks passed; ``levels`` failed, because the partition's run
       that it reads fails ``record`` (above), and ``record`` failed on the
       new cell area (3,292.7 um2) and wire length (548,950 um) against
       ``runs/signoff.csv``
   * - Top setup at SS / TT / FF (sign-off)
     - +35.4 / +114.7 / +156.1 ps
     - +26.9 / +113.8 / +157.1 ps
   * - Top hold at SS / TT / FF (sign-off)
     - +20.3 / +15.7 / +7.2 ps
     - +20.1 / +9.1 / +1.9 ps (``u_trunk/beat_data[89]`` into
       ``u_tap1/bc_data[89]``, a gated branch)
   * - Top cells besides fill, taps and partitions, routed
     - 20,412
     - 22,526 (1,140 spares, 73 delay cells of the routing ECO)
   * - Flat timing, setup SS / TT / FF
     - +37.5 / +104.6 / +138.5 ps
     - +26.92 / +106.27 / +142.74 ps, ``FLAT PASS``
   * - Flat timing, hold SS / TT / FF
     - +20.3 / +14.5 / +7.2 ps
     - +20.12 / +9.14 / +1.89 ps
   * - Mean register arrival, all registers, SS / TT / FF (flat)
     - 489.4 ps (spine, clock report) at SS
     - 497.1 / 398.6 / 346.7 ps (spine 498.8 / 391.0 / 332.8 ps), within
       the plan's 550 ps at SS
   * - Spare check, routed
     - no clusters
     - partition 5 passed (worst row point 23.26 um), top 5 passed
       (35.50 um, 120 of 120 spare flops on ungated leaves)
   * - Top port registers from the spine's mean, SS / TT / FF (sign-off)
     - at most 20.7 ps
     - at most 27.9 / 22.3 / 18.6 ps (``u_scan_south/slice_scan_in[24]``),
       within the specification's 30 ps
   * - Top power, IR drop VDD / VSS
     - 280.6 mW, 0.87% / 0.87%
     - 284.2 mW, 1.03% / 1.23%
   * - SLVT share, both levels assembled
     - 20.83%
     - 20.16%
   * - Scan shift, routed levels
     - 38 checks
     - 38 passed, every scan flop of ``uac`` on a chain
   * - Chains
     - 4 x 2,181 and 891 to 893
     - 4 x 2,200 and 921 to 922

The partition's hold at FF, +2.0 ps, is 1.7 ps below release 1.1's +3.7 ps,
inside the 2 ps that release 1.2 allows; its setup at SS rose from +4.1 to
+29.4 ps, because the setup swaps of its ECO now run, and the worst path is
a functional one. The top's hold at FF, +1.9 ps, sits on a broadcast link
from the trunk station into tap 1, whose gated branch ends 28.6 ps after the
tree's target at SS; the clock balance ECO only adds levels to early
branches.

These figures are of databases that the release run would rebuild, at other
thread counts for the top's ECO, so they stand in for no release. The
pictures ``runs/clean-07-slice.png`` and ``runs/clean-07-top.png`` are drawn
from the same pair (``make slice-floorplan-picture`` and ``make
top-floorplan-picture``).

Margins by path class of the top's copy (the same script on its sign-off
folder, functional mode)::

  mode func
    class                     setup SS    hold FF
    register to register        +89.54      +1.89
    input to register           +29.77     +10.93
    register to output          +68.58     +59.78
    input to output               none       none
    into the partitions        +353.46     +47.60
    out of the partitions      +309.74     +47.39
    scan link, flop to flop     +26.92      +4.39
    scan link from scan_in     +144.47     +11.86
    scan link to scan_out      +278.25     +54.51
    all paths                   +26.92      +1.89
    sign-off                    +26.92      +1.89


The worst setup, +26.92 ps, is a scan station link (``u_scan_south`` to
``u_tap3/u_scan``), which shifts through D in both modes; the worst hold,
+1.89 ps, the broadcast link into tap 1.
