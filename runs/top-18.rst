top-18: the egress bank on a clock gate (stopped in detailed routing)
=====================================================================

In ``top-17`` the only timing miss was ``out_ready`` into the egress bank:
setup -69.6 ps at SS on 103 endpoints. The pin reached a select at each of
the 133 bank flops through a buffer tree, about 250 ps at SS against a
window of about 210 ps. This run, at ``61cc63b``'s parent with the RTL
change below only (``make top-views`` on the views of ``slice-14``), put
the bank's load enable on a clock gate:

* ``u_egress/u_bank_gate``, a ``uac_clock_gate`` in place of the buffer
  that drives the bank's leaves, enabled by ``out_ready | ~out_valid |
  ~rst_n``; the bank flops take the fresh beat whenever the gate lets the
  clock through, so ``out_ready`` reaches one enable pin through two gates.
* The skid control (``skid_write``, ``skid_read``, ``skid_count`` and
  ``lane_ready``) was unchanged and still took ``out_ready`` through four
  gate levels.

Bench, coverage and mutants passed on it (``signoff run --only
design,bench,coverage,mutants``: mutants 96.7% and 95%, as before).

After global route (the flow's parasitics, SS):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - top-17
     - top-18
   * - Setup, worst and total, after the tree's repair
     - -45.9 ps, -1,799 ps
     - -23.0 ps, -42.8 ps
   * - Bank gate enable ``u_bank_gate/u_cell/ENA``
     - (no gate)
     - +2.2 ps, with ``ICGx6p67DC``
   * - ``lane_ready``
     - 
     - -5.9 ps
   * - ``skid_count[1]``
     - 
     - +0.1 ps

The gate's path was 69 ps of logic (input buffer, NOR2, NAND2), but the
tree had sized the gate as ``ICGx6p67DC``, whose enable setup at SS is 74
to 94 ps against 44 to 54 ps for the gates without DC (Liberty, SEQ LVT SS,
setup_rising on ENA). The one DRC marker of ``top-17`` had also lain over an
``ICGx6p67DC``. The run was stopped in detailed routing, and ``top-19``
took both causes out: no DC gate in the top tree, and the skid control's
next state built for both values of ``out_ready`` from registers, with
``out_ready`` selecting between them in a kept module
(``uac_egress_select``).
