top-19: no DC gate in the top tree (routed, not signed off)
==========================================================

Inputs of ``61cc63b`` (``make top-views`` on the views of ``slice-14``):
the egress bank on its clock gate as in ``top-18``, the skid control's next
state built for both values of ``out_ready`` with ``out_ready`` selecting in
``uac_egress_select``, and the DC gates (``ICGx6p67DC``, ``ICGx8DC``) taken
out of the tree's gate sizes, for their enable setup.

``out_ready``
-------------

The change did what it was for. After the tree and at global route (the
flow's parasitics, SS):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - After the tree
     - Global route
   * - Bank gate enable (``ICGx2``)
     - +34.4 ps
     - +37.7 ps
   * - ``lane_ready``, ``skid_count``, ``skid_write``, ``skid_read``
     - +31.1 to +37.7 ps
     - met, above +38 ps
   * - Worst setup endpoint of the design
     - +26.4 ps (a scan link)
     - +21.0 ps (``out_data[21]``)

Clock
-----

Without the DC gates the tree came apart. ``make top-clock-report
TOP_CLOCK_STAGE=4_cts`` at SS: gated registers 679.0 ps, ungated 656.4 ps
(+22.6 ps apart), branches spread up to 129 ps inside one region, and port
registers 38.5 ps before the spine's mean (the specification's figure is
30 ps). The tree's sizing had put the gates at about 25 ps at SS, but on the
saved database a merge lane entry's gate over 15 leaves takes 97.7, 75.4 and
60.6 ps as ``ICGx2``, ``x3`` and ``x5``, and 43.8 ps as ``ICGx6p67DC``
(one corner loaded, placement parasitics): without the DC sizes no gate
reaches the delay of the buffers it stands beside.

Routed
------

Hold at FF followed: a merge scan link from ``read_pointer[0][6]`` (ungated,
``SDFHx4``) into lane 0 entry 3 (gated, ``ICGx3``) missed by 23.5 ps at
global route and by 28.0 ps after routing and the hold ECO (flow
extraction), with the capture clock 77 ps after the launch at FF. The
launch flop has no slower flavour, so the ECO's swaps could not reach it,
and 9 endpoints stayed below its 3 ps margin.

Outcome
-------

Not signed off. ``top-20`` keeps the DC gates for every gate but the egress
bank's, which takes the fastest gate without DC on a branch of its own, so
that the branch count sets its chain.
