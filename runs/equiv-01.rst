equiv-01: every compare point of the partition proved
=====================================================

In release 1.1 (``clean-03``) the sign-off ``rtl`` check, which compares the
final netlist with the RTL, passed at the partition with this note::

  not a full proof: 24 of 26679 compare points rest on 20000 random cycles
  (u_backend.u_allocator.partial[2], u_backend.u_allocator.partial[3],
  u_backend.u_allocator.partial[4] and 21 more)

Its list of points (``rtl/points.txt`` of the run) names three groups and one
register that only the RTL has:

.. list-table::
   :header-rows: 1

   * - Points
     - Logic
     - Cause
   * - ``u_allocator.partial[2..6]`` (bits 2 to 6 of the first partial sum)
     - sum of eight 4-bit widths
     - The cone reads only ``count``, which synthesis names ``width``, so it
       is cut at registers on both sides. Synthesis maps the sum as one
       carry-save tree and ABC's delay script restructures it, so the proof
       finds no internal node of the netlist equal to one of the RTL's.
       With the conflict limit raised from 3,000 to 100,000 the same five
       bits prove in 17 s, so they are equal, but beyond the check's effort.
   * - ``u_estimator.square_i[13..22]``, ``square_q[18..22]``
     - 15-bit squares, sums of fifteen rows
     - The same, for a flat 15-row sum.
   * - ``u_ring_writer.queue_words[0,1,7,8]`` (bits 1:0 of both slots)
     - a group's word count, ``12 x PRBs``
     - The count is a multiple of four, so synthesis removed the parser's
       ``decide_words[1:0]`` and ``accept_words[1:0]`` as constant
       registers and drives the queue's low bits from a tie cell. In the
       RTL ``accept_words[1:0]`` is a register that is zero only after its
       first load, and with no partner in the netlist the queue's next state
       cannot be proved from matching start states.
   * - ``u_parser.decide_used[0]``, only in the RTL
     - ring space test
     - Redundant for the same reason (the result of
       ``decide_used + words + 3 <= 256`` does not depend on bit 0), so
       synthesis dropped it. It is no compare point, and ``room_ok`` and
       every register behind it prove.

Attempts
--------

The plan's levers were taken in order. Each attempt was judged first with
a module-level miter of the netlist against the RTL in ABC at the check's
conflict limit, with registers cut, which left exactly the check's points
undecided on the release netlist. These are development measurements, not
sign-off figures.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cells after synthesis
     - Undecided (partial, square bits)
   * - Release 1.1
     - 50,439
     - 5, 15
   * - Registers keep their names: nothing to gain, since the cones of the
       first two groups are cut on both sides and the third group's
       registers are constants that synthesis removes rightly
     -
     -
   * - Without the Kogge-Stone carry map (``SYNTH_OPERATIONS_ARGS``)
     - 50,482
     - 4, 15
   * - The kit's adder map (``FAx1``, ``HAxp5`` kept)
     - 49,796
     - 5, 15
   * - ``ABC_AREA = 1``
     - 55,917
     - 4, 16
   * - Pairwise sums behind ``keep`` wires in the RTL
     - 53,053
     - 0, 15
   * - Carry-save tree with ``keep`` on every level
     - 56,445
     - 0, 0 (5,739 buffers on kept wires)
   * - Carry-save tree written out, no ``keep`` (adopted)
     - 50,600
     - 0, 0

No synthesis setting closes the squares, since ``alumacc`` builds one flat
sum of the rows behind any kept wire. The RTL therefore writes each sum as
its carry-save tree of 3:2 compressors (8, 6, 4 and 3 rows for a partial
sum, 15, 10, 7, 5, 4 and 3 for a square) and one adder, which synthesis
keeps in a form that the proof follows. The ring writer queues only bits
6:2 of the word count. Every register keeps its function and its cycle.
The new allocator was proved equal to the old one in ABC (all 760 outputs),
the new square was compared with the old one over all 32,768 magnitudes
(and seen to differ in 12,288 when the tree was broken on purpose), and the
ring writer is equal at the slice ports because ``accept`` follows the load
of ``decide_words`` that zeroes bits 1:0.

Result
------

``signoff run signoff/uac_slice.toml --only rtl`` on a placed netlist of the
new RTL (with the spare clusters in) passed with no note of random cycles, in
99 s against 1,747 s in release 1.1::

  PASS  rtl          6 of 6 items passed, 99 s
    outputs   66 of 66 outputs proved equal to the RTL
    registers 8797 of 8797 registers' next states proved equal to the RTL
    clocks    8712 of 8712 registers' clocks and edges proved equal to the RTL
    resets    8712 of 8712 registers' resets and sets proved equal to the RTL
    macros    417 of 417 macro inputs proved equal to the RTL
        note: compared only with scan_en = 0
        note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]

``design`` and ``bench`` passed on the new RTL with unchanged figures
(``bench_cycles`` 104,360, 8 cycles a subcarrier, 66 allocation cycles, no
lost group). At placement (ideal clock, placement parasitics) the squares
keep 110.0 and 165.1 ps at SS (130.2 and 149.7 ps before), the partial sums
347.3 ps (351.5) and the queue 437.7 ps (463.6), so the partition's margin
stays on its scan port path. ``decide_used[0]`` is still listed as a
register only the RTL has.

Icarus form
-----------

The four-state run of CI stopped on the first form of the trees, because
Icarus does not read array parameters::

  FAIL Icarus build, first error: rtl/slice/uac_slice_allocator.sv:79: sorry: unpacked array parameters are not supported yet.

Packed array parameters fail the same way, and a function in the loop
bounds is not unrolled by ``read_slang`` (``unroll limit of 4000
exhausted``). Commit ``612d2c0`` takes the row counts from a vector
parameter, a nibble a level, reads the widths through a flat copy and
returns the last two rows by concatenation. The four-state run passes, and
on a placed netlist of that RTL (4 threads, ``build/dev``) the ``rtl`` check
proved 8,793 of 8,793 register next states, 66 outputs and 417 macro inputs
in 131 s, with no note of random cycles. Synthesis gave 50,449 cells against
50,600 for the first form, since ABC follows the order of its input.
``design``, ``bench``, ``coverage`` (709 points) and ``mutants`` passed on
it, with the section loader's busy flag the only survivor.
