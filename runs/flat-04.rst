flat-04: flat timing of slice-14 and top-20 at SS, TT and FF
============================================================

``make flat`` ran ``scripts/flat_timing.sh`` on the flow's final netlists
and SPEF of both levels (``base_eco/6_final.v`` and ``.spef``) at
``84090ec``, in func and shift at SS, TT and FF, two sessions at a time,
about 400 s each. Every driver was annotated in every session (0
unannotated, 0 partial). Port delays count from the register at the mean
arrival over all 73,511 registers of both levels (638.0 ps at SS, 510.7 ps
at TT, 441.0 ps at FF), a register inside a partition.

.. code-block:: text

    Mode   Corner  Check  WNS (ps)  TNS (ps)  Failing endpoints
    func   SS      setup  13.00     0.00      0
    func   SS      hold   15.89     0.00      0
    func   TT      setup  87.36     0.00      0
    func   TT      hold   8.82      0.00      0
    func   FF      setup  128.79    0.00      0
    func   FF      hold   1.22      0.00      0
    shift  SS      setup  5510.37   0.00      0
    shift  (TT, FF) setup 5,641 ps or more, hold as func

    FLAT PASS

``out_ready`` into the egress bank, the only miss of ``flat-03`` (-74.2 ps
at SS), now meets setup with the bank on its clock gate. The first flat run
of this build, before the routing ECO's setup swaps and with the ECO's new
net unrouted, had failed on one long scan link from the merge to the south
reset register (-17.26 ps at SS) and on that net's missing parasitics; both
are gone.

Worst figures at the partition pins over the eight copies, slack in ps:

.. list-table::
   :header-rows: 1

   * - Bus
     - Setup at SS, worst copy
     - Hold at FF, worst copy
   * - broadcast
     - 510.7
     - 22.3
   * - return
     - 353.8
     - 38.1
   * - credit
     - 339.7
     - 54.6
   * - reset
     - 298.8
     - 98.7
   * - scan_in
     - 638.0
     - 14.7
   * - scan_out
     - 670.1
     - 30.8
   * - ending inside a partition
     - 38.8
     - 3.5

Hold inside the partitions at FF is 3.5 to 4.0 ps, against 3.3 ps in the
partition's own sign-off. The worst hold of the run, +1.22 ps at FF, is the
merge scan link that the ECO padded (+1.2 ps at the top alone).
