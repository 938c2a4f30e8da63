clean-08: release run of 1.2 at 0b48b58, ended in its own checks
================================================================

``make signoff`` started at 14:39 UTC in a fresh clone of ``0b48b58`` with
an empty build folder, at 8 flow threads and 8 sign-off jobs. It was ended
with every other process of the machine soon after 18:18 UTC, in its own
checks: the bump pattern, flat timing, floorplan, spare, SLVT and IR checks
and the spares' bad-input test had passed, the scan shift had not finished,
and bus layers and the checks after it had not started. Its exit status is
therefore not known, and it is no release record. ``clean-09`` repeated it
at ``e60c354`` and is release 1.2.

What had finished:

* The flow built both levels to GDS and views from 14:39 to 17:09. The
  partition equals ``clean-07``'s (the same stage checksums up to routing,
  and the same netlist, Liberty views and LEF after its ECO).
* The top's ECO stopped twice at the SE pin of
  ``u_merge/g_slot[7].word[54]`` (DRT-1231), in the slew step and in the
  routing step, and each step ran again with every routed net routed again
  on its guides (``flow/common/eco_retry.sh``). The routing step gave the
  same 73 delay cells to port-to-register and flop-to-flop links as the copy
  of ``clean-07`` (``build/dev/c07top``).
* ``SIGNOFF PASS uac_slice: 28 passed`` at 17:29, with ``--record`` and
  ``lock`` compared; ``rtl`` passed with no note that a point rests on
  simulation. Setup +29.4 / +94.9 / +123.5 ps and hold +24.3 / +14.3 /
  +2.0 ps at SS / TT / FF, power 33.5 mW: the figures of ``clean-07``'s
  partition.
* Flat timing: ``FLAT PASS``, setup +26.92 / +106.27 / +142.74 ps and hold
  +20.12 / +9.14 / +1.89 ps at SS / TT / FF, the figures of ``clean-07``'s
  levels through ``HEAD``'s ECO to the last digit, so the top of this run
  times as that copy's did.

The top's sign-off started at 17:32 and ended at 18:19 with
``SIGNOFF PASS uac: 29 passed``. On the copy of ``clean-07`` it had passed
every check but ``levels`` and ``record``, which failed only because that
run had no ``--record`` (run record ``clean-07``).

Margins by path class of this run's partition (``make timing-classes``'s
script on its sign-off folder, functional mode)::

  mode func
    class                     setup SS    hold FF
    register to register        +29.40      +6.29
    input to register           +33.66      +2.02
    register to output          +52.45     +49.94
    input to output               none       none
    into the SRAMs             +316.99     +29.03
    out of the SRAMs           +609.04    +196.30
    scan link, flop to flop    +630.91      +7.09
    scan link from scan_in      +49.38      +8.43
    scan link to scan_out       +34.63     +46.67
    all paths                   +29.40      +2.02
    sign-off                    +29.40      +2.02


Its worst hold, +2.02 ps, is ``bc_data[14]`` into the ingress register, and
the scan link from ``scan_in[2]``, release 1.1's worst setup path (+4.07 ps),
now has +49.38 ps.
