clean-03: make signoff from a clean checkout at f03588f (release 1.1)
=====================================================================

``make signoff`` ran as one command in a fresh clone of ``f03588f``, beside
the project's working copy, with an empty build folder, from 22:00 to 01:30
UTC. It built the partition with the query tree and its slew and hold ECOs,
the top on the partition's routed views with its clock nets on M6 and M7,
both to GDS and their views, signed off the partition and then the top with
``--record``, ran flat timing beside them, and ended with the project's own
checks. The flow ran at 8 threads and the command at 8 jobs, on ten cores.
The command exited with 0.

.. code-block:: text

    pass  bumps-current
    pass  signoff uac_slice
    pass  signoff uac
    pass  flat-timing
    pass  floorplan-slice
    pass  floorplan-top
    pass  slvt
    pass  ir-split
    pass  scan-shift
    pass  bus-layers
    pass  gds-hierarchy
    pass  clock-report
    pass  spine-latency
    pass  four-state
    pass  section-waits

The sign-off command's verdicts were ``SIGNOFF PASS uac_slice: 28 passed``
and ``SIGNOFF PASS uac: 29 passed``, with ``lock`` compared and passed at
both levels. ``record`` is not applicable in a run that records. The
figures that it wrote into ``runs/signoff.csv`` equal those committed from
``slice-18`` and ``top-23``, so the file did not change.

Both levels came out as the runs built stage by stage at ``d411039``: the
partition as ``slice-18`` and the top as ``top-23`` to the last digit of
every sign-off figure, and flat timing as ``flat-06``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup at SS, hold at FF (sign-off)
     - +4.1 ps, +3.7 ps
     - +35.4 ps, +7.2 ps
   * - Flat timing, setup SS / TT / FF
     - +37.5 / +104.6 / +138.5 ps
     -
   * - Flat timing, hold SS / TT / FF
     - +20.3 / +14.5 / +7.2 ps
     -
   * - Mean register arrival, SS / TT / FF (clock report)
     - 485.5 / 390.8 / 340.9 ps
     - 489.4 / 380.9 / 322.4 ps
   * - Port registers from the spine's mean, SS / TT / FF
     -
     - -10.6..+20.7 / -7.8..+15.9 / -7.2..+12.9 ps
   * - Cells after synthesis
     - 50,439
     - 10,713
   * - Power (workload at TT)
     - 33.5 mW
     - 280.6 mW
   * - Static IR drop, VDD / VSS
     - 0.69% / 0.75%
     - 0.87% / 0.87%
   * - SLVT share, both levels assembled
     - 20.83%
     -
   * - Scan shift
     - 38 checks, all 36 chains
     -

This run is release 1.1. It meets every check of the sign-off command, every
own check and the plan's clock budget of 550 ps at SS.

The sign-off command's ``rtl`` check passed at the partition with the same
note as in ``clean-02``: ``not a full proof: 24 of 26679 compare points rest
on 20000 random cycles``, all in the partition's allocator. The section
waits check ran in the form of this commit, before the directed HEAD waits
and the longer widths case that came after it.
