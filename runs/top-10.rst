top-10: the top with its tree balanced by delay, on the views of slice-08
=========================================================================

The top was rebuilt from synthesis on the partition's views of slice-08, on 8
threads, at ``a84caee`` with the router's own iteration limit (as in
``00bb805``). The tree is now built for the spine's registers and clock
gates alone (``flow/top/cts_pre.tcl``). After it, each partition's ``clk``
pin gets a ``BUFx24`` on the nearest ungated branch that arrives early by the
partition's insertion delay (347 ps at SS in the view of slice-08), and
``flow/top/clock_balance.tcl`` balances the tree: each pass walks it from the
clock port and puts ``BUFx12f`` stages ahead of the highest buffer or clock
gate whose every sink is early, aiming at the 99th percentile of the first
pass. Hold repair is back on after the tree and after global route, with a
buffer share of 50%.

At placement the balance took the spine's registers from 478 to 840 ps
(partition pins counted with their insertion) to 762 to 840 ps in four passes,
with 902 buffers. The detailed route ended with no violation after 30
minutes, with the partition's pins on M4.

.. list-table:: Clock arrival of the spine's registers at SS
   :header-rows: 1

   * - Run
     - Mean
     - 5th to 95th percentile
     - Range
   * - top-09, tree builder alone (placement)
     - 817 ps
     - 89 ps
     - 128 ps
   * - top-10, routed and extracted (``signoff``)
     - 687 ps
     - 41 ps
     - 113 ps

A run of ``signoff`` on the checks ``slack``, ``clocks``, ``electrical``,
``routing`` and ``lvs`` (``--only``, so no sign-off) read:

.. code-block:: text

    fail setup/func/SS: -0.044053 ns (at least 0), out_ready to u_egress/out_data[48]$_SDFFCE_PN0P_/D; 140 of 8500 endpoints miss
    fail hold/func/FF: -0.031779 ns (at least 0), u_egress/g_skid[0].data[62]$_DFF_P_/QN to u_egress/out_data[62]$_SDFFCE_PN0P_/D; 60 of 8500 endpoints miss
    fail slew/func/TT: 207.13 ps (at most 60), u_return0/merge_data[47]$_DFF_P_/CLK; 23 of 3695 pins over
    fail slew/func/SS: 60 pins over; worst place9921/A 0.438 ns (at most 0.32)

Port skew passed at every corner, and LVS found no short. Every setup miss
and most hold misses are in the egress bank. The path from ``out_ready``
passes the enable and reset logic that synthesis made of the bank's
``SDFFCE`` registers (OR, OA211, OA21 and AO32 with two buffers, 175 ps at SS
before placement), against 350 ps of budget, less the 30 ps uncertainty and
the 5% derate on both clock paths, which no common path removes for a port
(some 70 ps at this insertion delay). The same registers miss hold from the
skid buffer, whose gated branch arrives 116 ps before the bank's leaf at FF
although the two were balanced at SS, and hold repair leaves them because
their setup is already short. The clock-slew miss is one leaf with repeaters
on a long wire; the top now repairs long clock nets before the balance and
holds back 20% of slew at global route.
