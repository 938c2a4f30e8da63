slice-15: a shorter partition tree, trial at placement (not adopted)
=====================================================================

The plan's budget of 550 ps at SS for the mean register arrival is missed
by the top of ``top-17`` (627.9 ps), and the partition's own tree, 289.1 ps
at SS from its ``clk`` pin in ``slice-14``, is the first lever that the plan
names. This run looked for a shorter tree in the same outline, on the placed
database of ``slice-14``, with ``make slice-gate-trial`` (the tree alone,
without timing repair, placement parasitics, one corner loaded, the
functional constraints with the clock port's driving cell; so the figures
read higher than the views' 289.1 ps, which come from the extracted layout
without that cell).

Cause read off the routed ``slice-14``
--------------------------------------

The tree builder gives each of the 55 gated nets (up to 342 registers) a
root buffer and a binary tree of up to four levels under the gate
(``ICGx1``), about 117 ps from the gate's clock pin to its registers at SS.
To match that branch it puts three ``BUFx24`` delay stages (81 ps at SS)
ahead of the whole register tree, whose own seven stages and the input
take the rest.

Trials
------

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean at SS
     - Spread at SS
     - Clock buffers
   * - stock: ``SLICE_GATE_MODE=stock``, the flow's arguments
     - 334.5 ps
     - 298.0 to 368.5 ps
     - 954
   * - stock with clusters of 30 and 60 um
     - 323.6 ps
     - 298.7 to 353.7 ps
     - 827
   * - each gate over its own leaves (``BUFx24``, 24 registers, 50 um),
       SLVT gates sized by their loads, tree built for ``clk`` alone with
       clusters of 30 and 60 um (``SLICE_GATE_MODE=keep``, the default)
     - 267.1 ps
     - 237.4 to 354.0 ps
     - 505
   * - the same, gates off the net while the tree is built and then hung
       on the tree net whose arrival meets the mean (``hookup``)
     - 267.5 to 293.1 ps
     - up to 430.7 ps
     - 
   * - ``keep`` with one to three rounds moving late gates
       (``SLICE_GATE_ROUNDS``) within 40 to 150 um
     - 276.2 to 289.4 ps
     - up to 362.7 ps
     - 

With ``keep``, the ungated registers' mean is 258.5 ps and the gated
registers' 275.4 ps, so the tree is 67 ps shorter than the stock one at the
same estimate. But the gates with more than eight leaves (a second level,
``u_config/u_write_gate``, ``u_allocator`` halves, ``u_section/u_result_gate``)
sit 42 to 94 ps after the ungated mean, and the ingress, return and
configuration gates 20 to 35 ps after it. Several of these drive port
registers, which the specification holds within 30 ps of the mean (the
clocks check 50 ps). Moving the late gates up the tree perturbed the
branches that they joined and did not converge.

Outcome
-------

Not adopted. At about 67 ps shorter, the top's mean would come to about
561 ps at SS, still over the 550 ps budget, and the port registers under
late gates would break the specification's 30 ps. The lever stays open in
the clock budget's pending row. What a next attempt needs: gated branches
no deeper than an ungated leaf (a gate cloned per leaf group, or the gate's
registers split over gates of their own), then the register tree built to
the gates' measured delay.
