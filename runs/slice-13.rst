slice-13: slice-12 rebuilt from a clean build folder, signed off
================================================================

The partition was rebuilt from synthesis to its views at ``8bf57cf`` on
8 threads (``make slice-views`` into an empty ``build/``). It came out as
slice-12: the detailed route ended with no violation, and the ECO made the
same 37 hold and 2 slew swaps.

``signoff run signoff/uac_slice.toml -j 6 --record``:

.. code-block:: text

    SIGNOFF PASS uac_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, func
     - +15.2 ps
     - +82.8 ps
     - +115.8 ps
   * - Hold slack, func and shift
     - +14.4 ps
     - +8.7 ps
     - +3.3 ps
   * - Mean clock arrival
     - 321 ps
     - 243 ps
     - 200 ps

Clock skew 72.7 ps, port registers within 14.6 ps of the mean, clock slew
44 ps at most. Static IR drop 0.94% on VDD (6.6 mV) and 0.79% on VSS
against 1.0%. 55,889 placed cells, 58.6% utilization, 302,633 um of wire,
no router violation and no DRC marker beyond the 15,876 of the 14 rules
that stock blocks break too (the deck ran on 47 of 231 windows). Paths that
touch the SRAMs are estimates, because their timing view is typical only.

The scan shift test on the final database passed (5 passed, 0 failed), and
the floorplan check passed its 12 items.

.. image:: slice-13-final.png
   :width: 200
