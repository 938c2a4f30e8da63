slice-11: SRAM inputs padded at global route, slew repaired after the last delay cell
=====================================================================================

Built from synthesis at ``1be1bdc`` on 8 threads. Global route padded the
input pins of the three SRAMs (``fakeram_256x128``, all but the clock) to
35 ps of hold (``pad_macro_hold`` in ``flow/common/hold_pad.tcl``), and its
``repair_design`` ran with 20% slew and capacitance margins after the last
delay cell went in. The detailed route ended with no violation; the hold ECO
was off.

``signoff run signoff/uac_slice.toml`` ended ``SIGNOFF OPEN``:

.. code-block:: text

    fail hold/func/FF: -2.3 ps on 3 endpoints, scan_in[0] through the hold pad (HB3xp67) to the first flop's SI
    fail slew/func/SS: 333 ps (at most 320) on 4 pins in u_config, behind two HB4xp67_R hold buffers that drive 50 um

Setup +15.2 ps at SS, and the SRAM data inputs that slice-10 missed by
13.4 ps at FF met hold. Routing, DRC, LVS, clocks and IR passed. The scan
shift test on this database: 5 passed, 0 failed.

Fix that followed (``6ac599c``): the routed database goes through an ECO of
flavor swaps, slower for the three hold endpoints and faster for the two
drivers behind the slew misses, with no new routing (``slice-12``).
