slice-09: input-register hold padded again after global route
=============================================================

The partition was rebuilt from the clock tree at ``8ff7ef3`` on 8 threads.
Delay cells now keep 15 ps of setup in hand when they are picked, and
``flow/slice/grt_post.tcl`` pads the input registers again after the repair
on global-route parasitics. After the tree, 131 cells went in and took the
worst hold at placement to -0.9 ps. After global route, 114 input registers
sat under the 8 ps margin with less setup than even ``HB1xp67`` costs with
its 15 ps in hand, so the hook added none, and the repair before it removed
none this time. The route was clean after 64 iterations.

.. list-table:: Sign-off figures (``signoff run signoff/uac_slice.toml --record``)
   :header-rows: 1

   * - Figure
     - slice-08
     - slice-09
   * - Verdict
     - FAIL (stale pending rows), slack open
     - OPEN, slack alone
   * - Setup at SS
     - +5.1 ps
     - +14.6 ps
   * - Hold at SS, TT
     - -2.3, -10.7 ps
     - +10.7, +1.1 ps
   * - Hold at FF
     - -19.3 ps, 17 endpoints
     - -8.2 ps, 8 endpoints, 22.7 ps in all
   * - Port skew at SS
     - 25.3 ps
     - 24.6 ps
   * - Mean clock arrival at SS
     - 309 ps
     - 308 ps
   * - Cells, SLVT share
     - 55,041, 21.0%
     - 55,009, 21.0%
   * - IR drop VDD, VSS
     - 0.79%, 0.70%
     - 0.78%, 0.70%

.. code-block:: text

    fail hold/func/FF: -0.008199 ns (at least 0), scan_in[0] to u_backend/u_estimates/g_buffer[1].g_prb[2].power_held[9]$_DFF_P_/SI; 8 of 17913 endpoints miss
    SIGNOFF OPEN uac_slice (not signed off): 26 passed; open: slack

The eight misses at FF are ``scan_in[0]`` into its first flop through the
``BUFx2`` port buffer (-8.2 ps), five SRAM data inputs (``wd_in``, -6.1 ps to
-0.3 ps) and two scan links (-1.6 and -1.1 ps). The hold ECO by flavor swaps
(``flow/common/eco_hold.tcl``) was tried on this database in a scratch
variant: in its own extraction it saw -7.3 ps and found five cells that it
could swap, none on the worst path, so it stays off. The next run puts an
``HB2xp67`` on ``scan_in`` and repairs hold to a 10 ps margin.
