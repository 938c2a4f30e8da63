top-15: the top on the views of slice-13, from an empty build folder
====================================================================

Built with ``make top-views`` at ``e984d50`` on 8 threads, on the views of
slice-13. Synthesis, floorplan and placement took about ten minutes. The
tree gave the same figures as in ``top-12``: partitions joined on 18 tree
nets that arrive by 392 ps at SS, 4 late registers moved, 30 repeaters, and
1,533 balance buffers that took the sinks from 496 to 891 ps up to a target
of 867 ps. The repair after the tree left setup at -47.6 ps and hold at
-79.2 ps with 1,577 hold buffers, and the repair after global route -43.4
and -73.6 ps with 2,034 more. The detailed route ended with no violation.

The ECO stage first stopped after its hold swaps, in the slew phase, where
``get_property`` got a list of several load pins (STA-2201). Fixed in
``b456d7e`` and run again from the routed database: 53 hold swaps, 15 slew
swaps, and 14 drivers over the slew limit that were already SLVT.

``signoff run signoff/uac.toml -j 10``:

.. code-block:: text

    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst place9687/A 0.3216 ns (at most 0.32)
    OPEN  slack        23 of 30 items passed
            fail setup/func/SS: -0.042667 ns (at least 0), out_ready to u_egress/out_data[89]$_DFF_P_/D; 52 of 8500 endpoints miss
            fail hold/func/SS: -0.060507 ns (at least 0), out_ready to u_egress/out_data[9]$_DFF_P_/D; 123 of 8500 endpoints miss
            fail hold/func/FF: -0.066701 ns (at least 0), out_ready to u_egress/out_data[1]$_DFF_P_/D; 224 of 8500 endpoints miss
    OPEN  clocks       7 of 10 items passed
            fail port_skew/func/SS/clk: 0.052754 ns (at most 0.05), u_egress/out_data[95]$_DFF_P_/CLK at 0.8313, mean 0.7785; 1 of 335 port registers over
    FAIL  drc          3 of 4 items passed, 3535 s
            fail rule/V6.S.1-2-3: 61205 of 'Min. spacing between V6 : 45nm' at (143.89, 960.93) in uac ...
    SIGNOFF FAIL uac (not signed off): 24 passed; failed: drc, levels, record; open: slack, clocks, electrical

The V6 markers lie in the stacked vias from the M2 rails to the M7 straps,
whose arrays pdngen set at its default pitch: 32 nm cuts 34 nm apart, one
row of eight. The grid now gives that connection a cut pitch of 0.078 um
(``7378d9f``), which a floorplan trial turned into seven cuts 46 nm apart,
with the same bump pattern; the top has not been routed with it. The
``levels`` failure was the stale pending row of the partition, removed, and
``record`` wanted the top's figures in ``runs/signoff.csv``, which a
``--only`` run with ``--record`` wrote afterwards. IR drop 1.55% on VDD and
1.84% on VSS against 2%; LVS, routing, equivalence, bench, coverage,
mutants (96.7% and 95%) and gate-level simulation pass.

Of the 224 hold misses at FF, 133 start at ``out_ready``. The others are
register paths at the north end: four skid entries into the bank (-32.7 ps
at worst) and 87 scan links in the merge (-8.5 ps at worst). The flow's
repair aimed at 15 ps of margin on its own parasitics, and the ECO can only
swap cells that drive a pin alone, while these links run from a flop's
output straight to the next scan input.

The ``out_ready`` path cannot meet both checks. A single-corner reading of
the database after the tree (``4_cts.odb``, estimated parasitics) shows
why. The bank's flops sit within a few ps of the mean arrival at SS and at
FF, so skew is not the cause. The 650 ps of input delay count from the
reference register at the mean. With the 5% derates, the reference's
clock and the bank's stand 106 ps apart against setup and 153 ps apart
against hold at SS, on a tree of about 870 ps there:

.. list-table:: ``out_ready`` to ``u_egress/out_data[62]``, after the tree
   :header-rows: 1

   * - Check
     - Data path
     - Slack
     - Path needed
   * - Setup at SS (slowest bit, ``out_data[4]``)
     - 197 ps
     - -4.3 ps
     - 193 ps at most
   * - Hold at SS
     - 94 ps
     - -72.4 ps
     - 167 ps at least
   * - Hold at FF
     - 57 ps
     - -72.4 ps
     - 129 ps at least

That leaves about 26 ps at SS between the two bounds, and a path that meets
hold at FF with buffers (some 0.69 of their SS delay) needs about 190 ps at
SS, beyond the setup bound. Each ps of insertion removed gives back about
0.3 ps of window. The tree's insertion comes from some 185 ps of repeated
wire from the clock port to the root, 5 delay buffers (about 120 ps) with
which the tree builder matches the register tree to the clock gates' tree,
the H-tree up the 964 um die, and the partitions' own 364 ps. The fix is
still open.

Scan shift through all 36 chains on both routed databases: 38 passed,
0 failed. Floorplan check 10 passed (channels 8.64 um, pins, layers, full
scan, 36 chains of 4 to 893 flops). SLVT 9.2% of the top's cells, 20.0%
assembled.
