slice-08: pins on M4, input-register hold, SRAM clock buffers and scan port buffers
==================================================================================

The partition was rebuilt from the floorplan at ``e55d8cf`` on 8 threads,
with four changes against slice-07: partition pins on M4 alone, an HB delay
cell ahead of each input register that hold repair leaves
(``flow/common/hold_pad.tcl``), a buffer of its own at each SRAM clock pin,
port buffers at both ends of every scan chain, and a 10% slew margin in
``repair_design``. Floorplan to GDS took 58 minutes, the detailed route 35 of
them.

After the tree, 131 delay cells took the worst input hold at placement from
-27.7 ps to -0.9 ps. The repair after global route then took ten of them out
again to mend setup on the same inputs (RSZ-0059), and those registers are
the ones that miss hold after routing.

.. list-table:: Routed partition, sign-off figures
   :header-rows: 1

   * - Figure
     - slice-07
     - slice-08
   * - Router markers, shorts, DRC, LVS
     - 12, 2, 4 M6.S.1, 2 shorts
     - 0, 0, clean, clean
   * - Setup at SS
     - +1.9 ps
     - +5.1 ps
   * - Hold at FF, TT, SS
     - -23.4, -17.9, -11.6 ps (135 endpoints)
     - -19.3, -10.7, -2.3 ps (17, 10 and 9 endpoints)
   * - Clock-pin slew at TT
     - 79.2 ps (2 pins over 60)
     - 47.4 ps
   * - Port skew at SS, mean arrival
     - 9.6 ps, 309 ps
     - 25.3 ps, 309 ps
   * - Worst slew at SS
     - 320.1 ps (2 pins over 320)
     - 316.6 ps
   * - Ports without a buffer
     - 4 (``scan_out``)
     - 0
   * - Cells, SLVT share
     - 54,408, 21.2%
     - 55,041, 21.0%
   * - IR drop VDD, VSS
     - 0.88%
     - 0.79%, 0.70%
   * - Power at TT on the workload
     - 34.6 mW
     - 34.6 mW
   * - Insertion in the slow view (min, max clock tree path)
     - 234, 310 ps
     - 242, 347 ps

.. code-block:: text

    fail hold/func/FF: -0.019267 ns (at least 0), bc_data[61] to u_frontend/u_ingress/in_data[61]$_DFF_P_/D; 17 of 17913 endpoints miss
    SIGNOFF FAIL uac_slice (not signed off): 21 passed; failed: routing, drc, lvs, clocks, electrical; open: slack

The five failed checks failed only on their pending rows, under which
nothing failed any more, and the rows are removed. The next run pads the
input registers again after the repair at global route and keeps 15 ps of
setup in hand when it picks a delay cell.
