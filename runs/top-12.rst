top-12: egress select in its own module, clock tree with rehomed sinks and repeaters
===================================================================================

Built at ``091fb26`` on 8 threads through the clock tree, on the views of
slice-11. The egress bank now loads through one 133-bit mux in
``uac_egress_select``, which synthesis keeps as a module, so ``out_ready``
no longer reaches the bank through an enable and a reset.

The tree builder alone gave an insertion of 720 to 815 ps at SS: some
180 ps of wire from the clock port to the root, five delay buffers with
which it balances the clock gates' branches (about 150 ps), and a nine-level
H-tree up the 964 um die. The balance then aimed at 846 to 867 ps.

After the tree and its repair, the flow reported setup -47.6 ps at SS and
hold -79.2 ps at FF, with 1,577 hold buffers. Before the repair, setup on
``out_ready`` was -9.2 ps at SS, while hold on the same path was -79 ps at
FF, so a delay on the data path trades one check for the other. The cause
was first put down to skew between the bank and the reference register
across corners. The single-corner measurement of ``top-15`` shows instead
that the bank sits within a few ps of the mean at both corners and that the
derates on both clock paths close the window.

Not run on this database: global route, routing and every sign-off check.
