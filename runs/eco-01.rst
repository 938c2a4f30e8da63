eco-01: the section builder's fix in metal only on release 1.2
==============================================================

The first full pass of release 1.3's ECO, on release 1.2's routed
partition and top as built by ``clean-09`` (``e60c354``), copied into the
working build, with the scripts of ``3f3db5a``. It took five routes to reach
a mapping that met timing and the routing rules. The sign-off runs below are
those of the last one. Its partition step ran through ``make
slice-section-eco`` until the release step, which stopped on a name left out
of ``eco_wires.py``; after the fix the release step and the final stages
(``do-6_final.sdc do-6_report do-gds``) were run by hand with the same
commands, and the later steps with ``ECO_SLICE_STEP=`` set empty.

The patch and its mapping
-------------------------

The plan's count form was mapped three times before it met setup at SS.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Mapping
     - What it was
     - What stopped it
   * - 1
     - ``words_left`` loaded from ``result_words`` outside ``PAYLOAD``, a
       borrow chain from ``chunk_emit`` through all eight bits, 67 cells in
       9 clusters
     - The QN of ``result_words[0]``, ``[1]`` and ``[4]`` runs on M5 to its
       scan successor, so tapping it would change M5. ``equiv`` found no
       partner for the eight spare flops, because the netlist's load
       differed from the RTL's. Setup at SS missed by 75 ps.
   * - 2
     - Loaded from ``allocated_words`` on ``allocator_take`` (M1 to M4
       only), the borrow looked ahead from the flops, 69 cells
     - ``equiv`` and ``rtl`` passed, and paired the spare flops with
       ``words_left`` by their function. Setup at SS missed by 361 ps on
       a flop-to-flop path of seven gates across four clusters.
   * - 3
     - The patch's final form: the upper half borrows from the flag
       ``low_empty``, kept a cycle ahead; ``chunk_emit`` selects between a
       bit and the bit XOR its borrow product two gates ahead of the flop,
       85 cells in 10 clusters
     - Met every corner. Two pins on ``low_one``, which runs 60 um, were at
       0.48 ns of slew against 0.32, so a spare ``BUFx2`` now splits it.

``flow/slice/eco_section.py`` checks the mapped cells against the patch's
equations for every count, flag and input (2 x 256 x 32 cases) before it
edits, and stops on a mismatch. A copy with one XOR input swapped was seen
to fail 1,024 cases.

Routing
-------

The changed nets are routed in a scratch database read from DEF, since
the router crashes (signal 11 in ``updateDbAccessPoints``) on a database
that holds pin access from an earlier run.

* Held as special wiring, the other nets were left in place, but sign-off
  found 69 violations next to them (57 corner spacing on M3, line-end rules
  on M3 and M4) and the deck 29. The router does not check those rules
  against special wiring.
* Held as FIXED wiring, every rule is checked, and the router stopped
  once with ``DRT-1231`` at ``u_backend/u_packer/half_reg[44]/SI`` in its
  second optimization pass. ``flow/common/eco_retry.sh`` held that pin's
  net as special wiring in the next try, which routed clean. No other net
  was routed again.

The release step proves every held net's wiring equal to release 1.2's
and every routed net on M1 to M4. In all, 108 nets were routed: 76 new
nets of the fix, 13 tapped nets, 10 tie nets of the used clusters and 9
scan links of the used flops.

Sign-off
--------

``signoff run signoff/uac_slice_eco.toml -j 8``: every check passed but
``record``, which needs a committed row of ``runs/signoff.csv``. The run
with ``--record`` that follows wrote the row.

.. code-block:: text

   PASS  frozen       17 of 17 items passed, 112 s
   PASS  equiv        6 of 6 items passed, 270 s
   PASS  routing      6 of 6 items passed, 327 s
   PASS  drc          3 of 3 items passed, 888 s
   PASS  rtl          6 of 6 items passed, 849 s
   figures: ... setup_slack_ns=0.028948 hold_slack_ns=0.001459 ...

.. list-table:: Partition against release 1.2
   :header-rows: 1

   * - Figure
     - ``clean-09``
     - ``eco-01``
   * - Setup at SS
     - +29.4 ps
     - +28.9 ps
   * - Hold at FF
     - +2.0 ps
     - +1.5 ps
   * - Power
     - 33.5 mW
     - 33.5 mW
   * - Cells added, removed, moved, resized
     - (start)
     - 0, 0, 0, 0 (``frozen``)
   * - Layers changed
     - (start)
     - M1 to M4, V1 to V3

The slack of the paths through the fix, from the sign-off session's
database and parasitics (SS for setup, FF for hold):

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.2 at SS
     - ``eco-01`` at SS
     - ``eco-01`` hold at FF
   * - Worst through a spare cell of the fix
     - (no such path)
     - +96.9 ps (into the flag)
     - +28.8 ps
   * - ``chunk_emit``, the taps' worst
     - +287.8 ps
     - not read
     - not read
   * - ``last_line[0]`` of the packer (``last``)
     - +478.4 ps
     - +231.3 ps
     - +84.4 ps
   * - ``state[1]`` (``PAYLOAD``)
     - +218.8 ps
     - +215.4 ps
     - +49.4 ps
   * - ``state[5]`` (``DRAIN``)
     - +244.0 ps
     - +240.6 ps
     - +57.3 ps

The spare check with the used list passed: 85 cells listed in 10
clusters, all 40 clusters whole in their cells and places, 23.26 um to the
nearest cluster as before, and 38.23 um to the nearest untouched one
(reported, 313 rows beyond 25 um).

The top and flat timing
-----------------------

``make top-eco-views`` copied release 1.2's routed top into its own
variant, byte for byte in its database, netlist and DEF, merged the fixed
partition's GDS and wrote the top's views. ``signoff run
signoff/uac_eco.toml -j 8 --record`` took 52 minutes:

.. code-block:: text

   PASS  frozen       24 of 24 items passed, 78 s
   PASS  drc          3 of 3 items passed, 3133 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... power_mw=284.27 ... setup_slack_ns=0.026922 hold_slack_ns=0.001886 ...
   SIGNOFF PASS uac_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The ``[frozen]`` table of the top starts from release 1.2's DEF, because
sign-off refuses a start that is the final database itself, and the copy is
that file byte for byte. ``make flat-eco`` (2 jobs, 20 minutes) gave ``FLAT
PASS``: setup +26.92 / +105.12 / +144.15 ps and hold +20.12 / +9.14 /
+1.89 ps at SS / TT / FF, every partition at +28.9 to +29.0 ps inside.

The own checks were run one by one on the fixed databases, each passing:
both floorplan checks, both spare checks (the partition's with the used
list) and the bad-input test on both, SLVT (20.16% assembled), IR split
(0.63% and 1.03% on VDD, 1.65% in sum), scan shift through all 36 chains
(38 checks), bus layers, the assembled GDS, the clock report (498.8 ps
spine and 491.9 ps partitions at SS, port registers -14.4 to +27.9 ps),
spine latency, four-state reset, section waits and ``zero-tail`` on the
ECO's design file. ``make signoff`` runs them all in one go; it has not run
on the fix yet.
