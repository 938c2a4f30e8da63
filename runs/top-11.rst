top-11: the top on the views of slice-09, with clock-net repair before the balance
==================================================================================

Built from synthesis at ``4792890`` on 8 threads with ``SLICE_VIEWS`` set to
a copy of the views of slice-09. The clock-net repair before the balance
first stopped on EST-0104 and now estimates parasitics before it. The
balance took the sinks from 478 to 972 ps to 814 to 972 ps at placement
(target 820 ps), and the few sinks far above the target stayed there. The
detailed route ended with no violation.

A ``signoff --only slack,clocks,electrical,routing,lvs`` run (no sign-off):

.. code-block:: text

    fail setup/func/SS: -0.097542 ns, out_ready to u_egress/out_data[104]$_SDFFCE_PN0P_/D; 138 of 8311 endpoints miss
    fail hold/func/FF: -0.018142 ns, u_return2/merge_data[11]$_DFF_P_/QN to u_return2/merge_data[0]$_DFF_P_/SI; 264 of 8311 endpoints miss
    fail slew/func/TT: 225.88 ps (at most 60), u_tap1/u_scan/pin_scan_out[3]$_DFF_P_/CLK; 27 of 3630 pins over
    fail slew/func/SS: 25 pins over; worst place8992/A 0.3741 ns (at most 0.32)

LVS and port skew pass. Setup is worse than in top-10 (-44.1 ps), hold
better at FF (-18.1 against -31.8 ps). Not run: DRC, IR, the bench checks and
flat timing on this database; the routing check's failing item was not read.
