UAC integration notes
=====================

The UAC comes to the chip as one hard block, ``uac``. Inside it, eight
copies of the hardened partition ``uac_slice`` stand in four mirrored pairs
around a spine that carries the ingress broadcast north to the pairs and the
section returns to a merge and the egress bank at the north edge. The chip
sees only the top's ports: one clock, one synchronous reset, the ingress
from the low-PHY FFT on the south edge, the two-lane egress toward the
fronthaul MAC on the north edge, and 36 scan chains. What those ports carry
is specified in the interface specification. This note covers what the chip
needs to place, power, clock, reset, test and time the block, and how a
metal-only fix takes its spare cells.

Figures that only a flow run can give (insertion delay, slack, IR drop, cell
count) are kept in the run records, see ``runs/README.rst``. The figures
below are those of release 1.2, signed off by one clean ``make signoff``
(run ``clean-09``), unless a figure names another run. Release 1.3, signed
off by run ``clean-10``, changes only the partition's M1 to M4; its clock
and port figures equal ``clean-09``'s, its power is within 0.1 mW of them,
and the figures that moved are given with ``clean-10`` in the sections on
the fix and on margins by path class.

Deliverables
------------

Both levels are delivered from their routed databases after the ECO stage
(``make slice-eco``, ``make top-eco``), through the final stage. That
stage swaps cells one threshold-voltage flavor slower for hold and faster
for slew, with no new routing. The views
are written one corner a session, because with several corners loaded every
Liberty view takes the slow clock-to-output. The top is built with the
partition's views, so ``make slice-views`` comes before ``make top-views``.
``make signoff`` builds both in that order from a clean checkout and then
runs the sign-off command and the project's own checks.

.. list-table:: Views of the top, ``make top-views``, in ``build/flow/uac/views/``
   :header-rows: 1

   * - File
     - Contents
   * - ``uac.gds``
     - Assembled layout, with the partition's GDS merged into each of the
       eight instances
   * - ``uac.lef``
     - Abstract, with every layer that the block uses blocked over the whole
       outline
   * - ``uac_slow.lib``, ``uac_typ.lib``, ``uac_fast.lib``
     - Timing models of the functional mode at the kit's SS, TT and FF
       corners, from the extracted layout
   * - ``uac.v``
     - Netlist, with ``u_slice0`` to ``u_slice7`` as instances of
       ``uac_slice``
   * - ``uac.spef``
     - Parasitics of the top's own nets
   * - ``uac.sdc``
     - The functional constraints, ``constraints/uac_func.sdc``
   * - ``uac_slow.sdc`` and the other corners
     - The same constraints without ``set_driving_cell``, as the models were
       written from them

.. list-table:: Views of the partition, ``make slice-views``, in ``build/flow/uac_slice/views/base/``
   :header-rows: 1

   * - File
     - Contents
   * - ``uac_slice.gds``, ``uac_slice.lef``
     - Layout and abstract, 103.68 x 207.36 um
   * - ``uac_slice_slow.lib``, ``uac_slice_typ.lib``, ``uac_slice_fast.lib``
     - Timing models of the functional mode, the views that the top was
       built with
   * - ``uac_slice.v``, ``uac_slice.spef``
     - Netlist and parasitics, needed only for flat timing
   * - ``uac_slice.sdc``
     - ``constraints/uac_slice_func.sdc`` without ``set_driving_cell``

The partition's views are already inside the top's GDS and netlist. The chip
needs them only to time the block flat. The port budgets of the partition
are derived in ``doc/budgets.rst`` and the spine buses in
``doc/bus_plan.rst``. Flat timing writes its reports and verdict under
``build/flat/``, and the sign-off command writes its reports under
``build/signoff/uac/`` and ``build/signoff/uac_slice/``.

Outline and pins
----------------

The die is 253.84 x 963.90 um, north up, with the core inset by 1.08 um. It
follows from the partition's fixed outline of 103.68 x 207.36 um. Across,
it holds two partitions, the 40 um spine and 3.24 um at each side. Up, it
holds four pairs with 8.64 um between them, 25.92 um in the south for the
ingress registers, a strip of 60.48 um for the merge above the last pair,
and 22.14 um for the egress bank at the north edge. The block routes its
signals on M2 to M7 and its power mesh on M8 and M9, all over the die, so the
chip routes nothing across it.

Every signal pin but the clock lies within the spine's span of its edge,
36 um wide and centred on the die's vertical centre line (x 108.92 to
144.92 um), where the pin placer puts it on M5 or M7. The clock pin is on
M6 near the middle of the west edge, in the channel between pairs 1 and 2
(y 453.57 um, channel 449.28 to 457.92 um). ``in_data`` and ``out_data`` are placed as
groups in bit order, so the FFT and the MAC see the bus in order across the
edge. The partitions' own signal and clock pins all lie on their
spine-facing edge, on M4, and ``doc/bus_plan.rst`` gives their heights.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Edge
   * - ``clk``
     - 1
     - in
     - West, M6, y 453.57 um
   * - ``rst_n``
     - 1
     - in
     - South
   * - ``in_valid``, ``in_tag``, ``in_data``
     - 1, 3, 128
     - in
     - South
   * - ``scan_en``, ``scan_in``
     - 1, 36
     - in
     - South
   * - ``scan_out``
     - 36
     - out
     - South
   * - ``out_valid``, ``out_keep``, ``out_last``, ``out_data``
     - 1, 2, 2, 128
     - out
     - North
   * - ``out_ready``
     - 1
     - in
     - North

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and its power pins are
its M9 straps. They run north-south over the whole die, 1.6 um wide, with
each net every 8.64 um. Below them an M8 mesh of the same pitch, M7 straps
every 10.8 um and the spine's M1 and M2 rails carry the supply down, and the
M7 straps land on the partitions' M6 supply pins.

The top is analysed with a bump pattern as its power sources. The pads are
16 um on a 40 um grid, centred on the die, with ``VDD`` and ``VSS`` in a
checkerboard. Each bump feeds the M9 straps of its own net that lie under the
pad, at three points 5 um apart along each strap. ``make top-bumps`` reads
the floorplan database and writes the pattern to ``signoff/uac_bumps.toml``
with ``scripts/bumps.py``, which stops if a bump lands on no strap of its
net. On this die the grid is 6 columns by 24 rows. The chip's bumps over the
block should be at least this dense, or the top's IR figure no longer holds.

The static IR drop limit is 3% in all, split as 2.0% at the top and 1.0%
inside a partition, with 3 mW for each SRAM. The figures are in the run
records.

Clock
-----

There is one clock, ``clk``, at 1.0 GHz in the functional mode and 100 MHz
in scan shift. The FFT and the MAC run on the same clock, every port is
synchronous to its rising edge, and the block holds no synchronizer.

The clock enters on M6 at the west pin and runs east along the channel
between pairs 1 and 2, through two buffers, to a root buffer on the spine's
centre line. Clock nets above the leaves route on M6 and M7 only, so the
entry runs on M6 and the trunk on M7. From there a trunk of ``BUFx24`` buffers, 127 um apart, is
folded into a binary tree on the centre line, so that its four taps (y 72,
326, 581 and 835 um) lie the same wire and the same three stages from the
root. Each partition pair takes its ``clk`` pins from the tap of its
height through one buffer, and each partition carries its own tree. That
tree is built by query (``flow/slice/clock_tree.tcl``): a fold of SLVT
``BUFx24`` buffers from the pin, counted levels, and a copy of each clock
gate for every leaf group that it clocks, so that gated and ungated
registers see the same depth. The
spine's registers reach the same time through a counted chain of the
partition's own tree buffer (``BUFx24_ASAP7_75t_L``) at the head of each
branch, then a branch driver and a leaf buffer. The spine's clock gates
stand in place of branch drivers, and the gates, the branch buffers and
the leaf buffers are each sized to one delay. No delay cell is used in the
tree. ``flow/top/clock_tree.tcl`` builds it, and ``make top-clock-report``
prints the arrivals by branch and corner.

Every figure below is the mean arrival at the registers, counted from the
``clk`` pin with no source latency. The partition's own figure is counted
from its ``clk`` pin and written beside its views
(``uac_slice_mean_arrival_<corner>.txt``), and the top joins each partition
with it. The chip clocks the ``clk`` pin ahead of its own registers by the
block's figure at each corner, which the top's views also carry
(``uac_mean_arrival_<corner>.txt``). The Liberty models hold only the
earliest and latest clock paths, which are not the figure to balance to.

.. list-table:: Mean register arrival after ``clk``
   :header-rows: 1

   * - Level
     - SS
     - TT
     - FF
   * - ``uac``, spine registers
     - 498.8 ps
     - 391.0 ps
     - 332.8 ps
   * - ``uac``, partitions' registers
     - 491.9 ps
     - 395.9 ps
     - 345.1 ps
   * - ``uac_slice``, from its own ``clk`` pin
     - 187.7 ps
     - 150.5 ps
     - 130.7 ps

The figures are from the routed databases of release 1.2 (run
``clean-09``) with the flow's extraction (``make top-clock-report
TOP_CLOCK_STAGE=6_final``, and the partition's views). The sign-off command reports the top's mean at
the same registers, counted from a port behind the SDC's driving cell, and
the partition's own mean from behind the same driving cell.

Registers on port paths sit -14.4 to +27.9 ps from the mean at SS, -10.7 to
+22.3 ps at TT and -8.6 to +18.6 ps at FF (``clean-09``), inside the plan's
30 ps. A clock balance step after routing adds a tree buffer to any branch
that routing left early (three south branches in ``top-21``, none in
``top-23`` and ``clean-09``). The mean arrival meets the plan's budget of
550 ps at SS.

Reset
-----

``rst_n`` is synchronous and active low, and must be held low for at least
16 consecutive cycles. It is timed like any other input (500 ps of input
delay in the functional mode), so the chip must drive it from its own reset
synchronizer on ``clk``. Inside the block it passes a pipeline of three
registers from the south pins to the north end, and a slice leaves reset at
the edge that loads the first beat after reset.

.. list-table:: Reset sequence
   :header-rows: 1

   * - Cycle
     - Behaviour
   * - ``rst_n`` low
     - ``in_valid`` is ignored
   * - First four edges that sample ``rst_n`` low
     - ``out_valid`` can still be 1, and a transfer there is a normal word
       of a section that the reset cuts
   * - From the fifth such edge
     - ``out_valid`` is 0 until the first section built after reset. With
       the minimum reset the egress is empty for at least 12 cycles before
       ``rst_n`` rises
   * - First cycle with ``rst_n`` high
     - The beat presented in it is taken, and may be a header

Reset clears every control register of the spine and the slices but not the
SRAMs. A group is coded only once its matrix, its parameters and the budget
have each been committed since reset, so the DU must load and commit them
again after every reset. Groups that arrive before that are dropped and
counted in ``unconfigured_groups``.

Scan
----

Scan is full scan, with 36 chains and one ``scan_en`` for all of them.
Chain ``4s + c`` runs through chain ``c`` of ``u_slice<s>`` for ``s`` from 0
to 7, and chains 32 to 35 lie in the spine. Shift runs at 100 MHz with
``scan_en`` at 1. Every chain starts and ends among the registers at the
south pins.

A slice chain passes two registers in the spine on its way in (one at the
south pins, one in its pair tap) and two on its way out. These four
registers do not invert and shift in both modes, so the test program must
take them as two head and two tail pipeline stages. The scan flops have only
an inverted output, so every chain inverts when its length is odd.

.. list-table:: Chain lengths, from the scan shift test on the placed databases
   :header-rows: 1

   * - Chains
     - Flops in the partition
     - Shift cycles from ``scan_in`` to ``scan_out``
     - Output
   * - 0 to 31
     - 2,181
     - 2,185
     - inverted
   * - 32, 33, 34, 35
     -
     - 891, 892, 891, 893
     - inverted, as sent, inverted, inverted

The lengths come from ``tests/scan/README.rst``, where every chain also
shifted with the partition's hold buffers in place. The stitch reports
(``scan_chains.txt`` beside each database) give the order of the flops. The
SRAMs have no test port and are not covered by scan. Clock gates take their
test enable from ``scan_en``.

Port budgets
------------

Port delays count from the mean clock arrival at the block's registers, not
from the ``clk`` pin. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs
see 10 fF. The figures are the chip's side of each cycle, and the block
keeps the rest.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Max delay (ps)
     - Min delay (ps)
     - Left inside the block (ps)
   * - ``in_valid``, ``in_tag``, ``in_data``
     - func
     - 450 in
     - 0
     - 550
   * - ``out_valid``, ``out_keep``, ``out_last``, ``out_data``
     - func
     - 650 out
     - 0
     - 350
   * - ``out_ready``
     - func
     - 650 in
     - 0
     - 350
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - func
     - 500 in
     - 0
     - 500
   * - ``scan_out``
     - func
     - 500 out
     - 0
     - 500
   * - every port
     - shift
     - 4,000
     - 0
     - 6,000

The ingress gets the shorter delay because the FFT sits next to the south
edge, and the egress the longer one because the MAC framer is across the
fronthaul corner.
``out_ready`` drives the enable of the clock gate over the 133 egress bank
flops, through the input buffer and two gates, and selects the next state of
the five skid-control flops in a module of its own, since a registered ready
loses or repeats beats. This path has the narrowest window of the block. Its
650 ps of input delay count from the register at the mean clock arrival, and
the gate's enable is checked at the gate's clock pin, one gate and one leaf
ahead of the bank. In release 1.2 (run ``clean-09``) it meets setup at SS
with 29.8 ps to spare (into the enable of the bank's clock gate; 35.4 ps
into ``skid_write`` in release 1.1) and hold at every corner, so the MAC may
give ``out_ready`` as late as the 650 ps of the port budget.

The MAC must also keep ``out_ready`` high often enough for the SMP rings to
drain. At the line rate with B = 384 a slice starts a group every 1,046
cycles, and the eight sections of a group take about 650 cycles of the two
lanes with ``out_ready`` high. A ring holds the group being written and the
one being sent with 58 words to spare, so groups are lost, and reported in
LOST sections, once ``out_ready`` stays low for too much of any 1,046
cycles. In the testbench a low stretch of 380 cycles in every 1,046 lost no
group at any of 150 phases, and one of 390 lost groups at 84 of them. Its
stall run holds random ``out_ready`` to at most 360 low cycles in any 1,046
and sees no loss, which is the figure we give the MAC.

Timing the block in the chip
----------------------------

The block has two modes. The functional mode runs ``clk`` at 1.0 ns with
``scan_en`` held at 0 by case analysis, and the shift mode runs it at 10 ns
with ``scan_en`` at 1. Their constraints are ``constraints/uac_func.sdc``
and ``constraints/uac_shift.sdc``, and the partition's are
``constraints/uac_slice_func.sdc`` and ``constraints/uac_slice_shift.sdc``.
All four use 30 ps of setup and 10 ps of hold uncertainty and 5% early and
late derates on cells and nets. The partition's SDCs double the derate on
the SRAM, which has only a typical view.

The only timing exception in any of the four SDCs is the case analysis on
``scan_en`` that selects the mode. There are no false paths, multicycle
paths, clock groups or disabled arcs.

The SDCs take the reference of their port delays from ``at_mean_arrival``
of the sign-off environment (``/opt/signoff/sdc.tcl``). It gives
``-clock clk`` before the clock tree is built and adds the register at the
mean arrival as ``-reference_pin`` after it. A chip environment without it
must give the same reference, or every port budget moves by the insertion
delay.

For timing at the chip level, ``uac_<corner>.lib`` stands for the block.
These models hold only the functional mode's boundary arcs. The paths inside
the block are covered by each level's own sign-off, and the shift mode is
timed from the netlists.

To time across both levels, the block is timed flat in OpenSTA with each
copy's parasitics read by path. ``make flat`` runs ``scripts/flat_timing.sh``
on the flow's final netlists and parasitics of both levels, for both modes,
with setup and hold at SS, TT and FF, and writes its reports by instance
and bus under ``build/flat/``.

1. Read the Liberty files of one corner, with the flavours that the
   netlists use and the SRAM's view.
2. Read ``uac_slice.v`` and ``uac.v``, and link ``uac``.
3. Read ``uac.spef``.
4. Read ``uac_slice.spef`` once for each copy, with ``-path u_slice0`` to
   ``-path u_slice7``, after setting the path divider from the file's
   ``*DIVIDER`` line.
5. Check with ``report_parasitic_annotation`` that every driver is
   annotated.
6. Read the SDC of the mode, propagate the clock, and set the 10% derate
   on ``fakeram_256x128``, which the top's SDC leaves out.

The top's SPEF must be read first. A partition's net that reaches a pin is
then added to the top net's network, whereas a top SPEF read later replaces
the whole network and drops the partition's side. ASAP7 has one set of
extraction rules, so one SPEF of each level serves every corner.
``scripts/flat_timing.sh`` also reports the worst path through every bus at
the pins of all eight copies, and it fails on a violation, an unannotated
driver, a cell without a Liberty view or a report it cannot read. Its
figures are in the run records.

Spare cells
-----------

From release 1.2 both levels carry spare cells in their base layers, so
that a fix found late can be made in metal only. They stand in clusters of
19 cells. The flow
creates each cluster as one group after global placement, so legalization,
the clock tree, repair, scan stitching and fill all see it. The spare cells
are in the hand-off netlists and layouts like any other cell.

.. list-table:: Cells of one cluster
   :header-rows: 1

   * - Cell
     - Master
     - Count
     - Use
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - Holds every gate input and both flops' data inputs low, through the
       cluster's net ``spare_<row>_<column>_low``
   * - ``inv_0``, ``inv_1``
     - ``INVx2_ASAP7_75t_R``
     - 2
     - Inversion, for example of a spare flop's ``QN``
   * - ``buf_0``, ``buf_1``
     - ``BUFx2_ASAP7_75t_R``
     - 2
     - Buffering
   * - ``nand2_0``, ``nand2_1``
     - ``NAND2xp5_ASAP7_75t_R``
     - 2
     - Two-input logic
   * - ``nor2_0``, ``nor2_1``
     - ``NOR2xp67_ASAP7_75t_R``
     - 2
     - Two-input logic, or an inverter with one input left low
   * - ``aoi22_0``, ``aoi22_1``
     - ``AOI22xp5_ASAP7_75t_R``
     - 2
     - AND-OR-invert, such as a multiplexer with an inverter, or a NAND2
       with one pair left low
   * - ``oai22_0``, ``oai22_1``
     - ``OAI22xp5_ASAP7_75t_R``
     - 2
     - OR-AND-invert, or a NAND2 with one input of each pair left low
   * - ``xor2_0``
     - ``XOR2xp5_ASAP7_75t_R``
     - 1
     - Comparison and parity, or a buffer with one input left low
   * - ``hold2_0``
     - ``HB2xp67_ASAP7_75t_R``
     - 1
     - Hold delay, about 28 ps at FF and 54 ps at SS
   * - ``hold4_0``
     - ``HB4xp67_ASAP7_75t_R``
     - 1
     - Hold delay, about 45 ps at FF and 88 ps at SS
   * - ``fast_0``
     - ``BUFx4_ASAP7_75t_L``
     - 1
     - Fast driver (LVT) for the slew of a long or heavily loaded net
   * - ``flop_0``, ``flop_1``
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - Register, the design's own scan flop; repair may give it a larger
       drive (``SDFHx2`` or ``SDFHx3``, still RVT) where it drives a long scan
       link
   * - Total
     -
     - 19
     -

The hold delays are those of the kit's RVT Liberty for a rising output, at
20 ps of input slew into 1.44 fF.

The gates have their inputs on the tie net and their outputs open. The tie
cell, the gates and the tie net are ``dont_touch``, so repair neither removes
nor resizes them. Each spare flop has its data input on the tie net, its scan
enable on ``scan_en`` and its clock on ``clk``. The flops are left free,
since a ``dont_touch`` flop would stop the tree builder, which puts them on
ungated leaves. Scan stitching puts them on the chains of their level, where
their ``QN`` drives only the next flop's scan input.

Counts and cost
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Spare flops
     - Cell area
   * - ``uac_slice``, each copy
     - 40
     - 760
     - 80
     - 83.4 um2
   * - ``uac``, the spine
     - 60
     - 1,140
     - 120
     - 125.1 um2
   * - The whole block
     - 380
     - 7,220
     - 760
     - 792.3 um2

In the partition the spares come to about 1.4% of the 55,178 cells of the
routed partition of release 1.2, 1.0% of its 7,953 um2 of cell area and
0.4% of its core. The outline, the pins and every limit stay as they are.
At the top they come to about 5.1% of the 22,526 cells of the routed spine
of release 1.2 and 3.8% of its 3,292.7 um2 of cell area. Each of the
partition's four chains grows by 20 flops, from 2,181 in release 1.1 to
2,200, and each of the spine's by about 30, from 891 to 893 to 921 or 922
(runs ``slice-19`` and ``top-24``, and release 1.2).

Where they are
~~~~~~~~~~~~~~

The partition's clusters are placed in its own coordinates, with the spine
edge at x = 0 and the SRAM row along the north edge, as the design plan draws
the east copy.

.. list-table:: Cluster centres in the partition
   :header-rows: 1

   * - Group
     - Clusters
     - Centres (um)
   * - Grid over the core
     - 34
     - x 10.37 + 20.74 ``c`` for columns ``c`` = 0 to 4, and y 10.61 +
       20.68 ``r`` for rows ``r`` = 0 to 9. Rows 6 to 9 (y 134.70 and up)
       have only column 0, because their other points fall on an SRAM or in
       an enclosed pin channel
   * - Enclosed SRAM pin channels
     - 4
     - x 54.04 (between the SMP and PRM memories) and 81.56 (between the PRM
       and ROT memories), each at y 144.07 and 186.07
   * - ``bc_*`` pins
     - 1
     - x 2.16, at the middle of the ``bc_*`` pins (about y 70)
   * - ``ret_*`` pins
     - 1
     - x 2.16, at the middle of the ``ret_*`` pins (about y 126)

At the top, 15 clusters stand at the stations, each inside its station's
placement group: the ingress register, the trunk station, the four pair
taps, the eight return stations and the egress bank. 26 stand in lines at
mid-height across the bands and channels whose rows cross the whole core:
four in the south band, four in each of the three channels between pairs,
six in the merge strip and four in the north band. The other 19 stand on the
spine's centre line between the stations, no two clusters near it more than
40 um apart in height. The design plan derives these places from the reach
of an ECO, which is 25 um in the partition and 40 um at the top from any row
that holds design cells.

Every cell of a cluster is named ``spare_<row>_<column>_<cell>``. Here
``row`` and ``column`` are the y and x of the centre that the flow gave the
cluster, in whole micrometres from the origin of the level that holds it, and
``cell`` is the name in the cluster table. Legalization moves the cells by a
few micrometres at most. For example, ``spare_114_52_aoi22_0`` is the first
AOI22 of the partition's cluster at x 51.84, y 114.02 um, just south of the
channel between the SMP and PRM memories.

In the top each partition's clusters keep their names under the partition's
instance. For ``u_slice<s>`` in pair ``p``, a cluster lies at
y = 25.92 + 216 ``p`` + ``row``, and at x = 146.88 + ``column`` for the east
copies (odd ``s``) or x = 106.92 - ``column`` for the mirrored west copies
(even ``s``). So ``u_slice4/spare_114_52_aoi22_0`` lies near x 54.9,
y 571.9 um of the top. The spine's own clusters are named from the top's
origin. Each level's flow lists its clusters, with their kind and exact
centre, in ``spares.txt`` among its reports
(``build/flow/uac_slice/reports/asap7/uac_slice/base/`` and
``build/flow/uac/reports/asap7/uac/base/``).

Taking a spare in an ECO
~~~~~~~~~~~~~~~~~~~~~~~~

An ECO on the base layers of release 1.2 changes wires and vias only. Every
cell stays in its place with its master and its flavour.

* A spare flop is taken by rewiring its data input and its output only. Its
  ``D`` moves from the tie net to the new logic, and the new loads join
  ``QN``, which is inverted (a spare ``INVx2`` gives the true value). Its
  clock stays on ``clk``, its scan enable on ``scan_en``, and the flop stays
  in its chain. Because it sits on an ungated leaf, a register that needs a
  load enable gets it as a feedback multiplexer on ``D`` (an ``AOI22xp5``
  and an ``INVx2``). A flop is never moved onto a clock gate's leaf net.
* A spare gate is taken by moving the inputs that the fix uses from the tie
  net to their signals and connecting its output. An input left on the tie
  net stays low, so the gate is chosen to work with it, as the cluster table
  shows.
* Hold is closed with the cluster's ``HB2xp67`` and ``HB4xp67``, in series
  if needed (about 73 ps at FF), and with spare ``BUFx2``. Slew is closed
  with the LVT ``BUFx4`` and by rewiring. A flavour swap, a resize or a new
  hold cell changes the base layers, so the flavour swaps of the flow's own
  ECO stage must not run on a metal-only change.
* OpenDB refuses to connect or disconnect a pin of a ``dont_touch`` cell
  (``ODB-0369``, ``ODB-0370``) or a pin on a ``dont_touch`` net
  (``ODB-0372``, ``ODB-0373``). An ECO script therefore clears the flag on
  the cells and the tie net that it rewires, and sets it again on whatever
  stays spare.

The ECO's own sign-off configuration names the release 1.2 database in its
``[frozen]`` table and keeps ``base_layers``, which fails on any cell added,
removed, moved or resized.

The section builder's fix (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 changes one behaviour of release 1.2. A group whose payload ends
exactly on a 64-bit word boundary ahead of PRBs at width 0 now gets
``out_last`` on its final payload word, and the slice goes on to its next
section. Every other section leaves with the same words in the same cycles.
The fix is a patch of the section builder (``eco/uac_slice_section.patch``)
and was made on release 1.2's routed partition in metal only. The base
layers of both levels, the top's whole layout, the pins, the port budgets
and the clock structure are those of release 1.2.

The section builder now keeps a count of the payload words still to leave.
It is loaded from the allocation with the result buffer and counts down on
each emitted word, and the word that leaves it at 0 carries ``last``.
``PAYLOAD`` ends with release 1.2's last word, or once every read of the
group is done and the count is 0, so that the reads of PRBs at width 0 that
follow the last word still belong to their group. The count has 8 bits. Its
upper half borrows from a flag that holds "lower half at 0" a cycle ahead,
because ``chunk_emit`` comes late in the cycle and the spare gates are
slow.

.. list-table:: Spare cells that the fix takes (runs ``eco-01`` and ``clean-10``, the same cells)
   :header-rows: 1

   * - Cluster
     - Cells taken
   * - ``spare_114_31``, ``spare_114_10``, ``spare_93_31``, ``spare_93_10``
     - 15, 14, 13 and 13, with two count bits each
   * - ``spare_135_10``, ``spare_73_31``
     - 10 and 6, the flag in ``spare_73_31``
   * - ``spare_93_52``, ``spare_114_52``, ``spare_155_10``, ``spare_73_10``
     - 5, 3, 3 and 3

The fix takes 85 of the partition's 760 spare cells: 9 scan flops, 20
inverters, 12 ``NAND2``, 13 ``NOR2``, 14 ``AOI22``, 10 ``OAI22``, 4
``XOR2``, one ``BUFx2`` and two LVT ``BUFx4``. The spare flops stay on their
ungated leaves and in their chains. Of the 40 clusters, 30 are untouched, so
675 cells remain, but the clusters along the west edge from y 70 to 160 um
are used. A later ECO in that part of the back end reaches the nearest whole
cluster up to 38 um away, against 23 um before. The top's 1,140 spare cells
are all untouched.

Only M1 to M4 and V1 to V3 change, on 108 nets: the fix's own nets, the
nets it taps (``chunk_emit``, ``chunk_last``, the state register's
``PAYLOAD`` bit, ``all_read``, ``allocator_take`` and ``allocated_words``),
the used clusters' tie nets and the scan links of the used flops. Every other
net keeps its wiring exactly, and M5 and above are release 1.2's. The DU
needs no setting for the fix.

Margins by path class
---------------------

Sign-off gives each level one worst slack per mode and corner, and that path
need not be one that the mode uses. The tables below split the margins by
class of path, so the chip team can see what each mode really leaves. The
functional classes are true in the functional mode and the scan links in
shift. We also give the scan links as the functional mode times them,
because the worst path of a level in that mode can be one of them (the
partition's in release 1.1, the top's in release 1.2).

The classes are found by endpoint and start point. A register is any flop
or clock gate of the level (a clock gate's enable counts as a register
input). The scan links are the paths into the scan input (SI) of every scan
flop, into the spine's scan stations, which shift through D in both modes,
and into a partition's ``scan_in`` pins, and the paths from ``scan_in`` and
to ``scan_out``. Every other path is a functional one. At the partition the
macros are the three SRAMs, and at the top they are the eight partitions,
timed by their Liberty views. No path runs from an input straight to an
output at either level.

``make timing-classes`` writes the tables to
``build/timing_classes/uac_slice.txt`` and ``uac.txt`` from the sign-off
folders, with the full path of every figure beside them. It times setup at
SS and hold at FF in both modes as sign-off does, on the same database,
parasitics, libraries and SDC, and fails unless its worst slack of each
mode and corner equals sign-off's and falls in one of the classes. ``make
timing-classes-eco`` does the same for the sign-off runs of release 1.3's
configurations, ``uac_slice_eco`` and ``uac_eco``. The figures below are
those of release 1.3 (run ``clean-10``), and
``scripts/timing_class_tables.py`` writes the two tables from its reports.
Register names are given without the synthesis suffix.

Release 1.2's figures (run ``clean-09``) differ from them by less than
1 ps in every class. In the partition the largest changes are the setup
from register to register, +29.40 ps then, the hold from input to register,
+2.02 ps then, and the hold into ``scan_out``, +46.67 ps then. Its worst
hold on a scan link from flop to flop was +7.09 ps, from
``u_smp_mem/read_data[32]`` to ``u_frontend/u_parser/decide_p0[1]``; it is
now a link from a spare flop that the fix took. At the top no figure moved
by more than 0.6 ps.

.. list-table:: ``uac_slice``, setup at SS and hold at FF (ps), run ``clean-10``
   :header-rows: 1

   * - Class
     - Mode
     - Setup
     - Worst setup path
     - Hold
     - Worst hold path
   * - Register to register
     - func
     - +28.95
     - ``u_backend/u_estimates/read_select[0]`` to ``u_backend/u_allocator/g_half[1].reach_held[5]``
     - +6.29
     - ``u_frontend/u_estimator/estimate_power[20]`` to ``u_backend/u_estimates/g_buffer[2].g_prb[5].power_held[20]``
   * - Input to register
     - func
     - +33.37
     - ``bc_data[55]`` to ``u_frontend/u_ingress/in_data[55]``
     - +1.46
     - ``bc_data[14]`` to ``u_frontend/u_ingress/in_data[14]``
   * - Register to output
     - func
     - +52.38
     - ``u_backend/u_return/ret_data[4]`` to ``ret_data[4]``
     - +50.48
     - ``u_backend/u_return/ret_last`` to ``ret_last``
   * - Into the SRAMs
     - func
     - +316.99
     - ``u_frontend/u_ring_writer/smp_write_address[5]`` to ``u_smp_mem/u_macro/addr_in[5]``
     - +29.03
     - ``u_frontend/u_config/write_data[9]`` to ``u_prm_mem/u_macro/wd_in[9]``
   * - Out of the SRAMs
     - func
     - +609.12
     - ``u_prm_mem/u_macro/rd_out[83]`` to ``u_prm_mem/read_data[83]``
     - +196.26
     - ``u_prm_mem/u_macro/rd_out[4]`` to ``u_prm_mem/read_data[4]``
   * - Scan link, flop to flop
     - shift
     - +9,630.83
     - ``u_frontend/u_ring_writer/smp_write_data[12]`` to ``u_frontend/u_config/eaxc_base[5]``
     - +7.30
     - ``spare_155_10_flop_1`` to ``u_backend/u_return/g_entry[2].held[44]``
   * - Scan link from ``scan_in``
     - shift
     - +5,299.39
     - ``scan_in[2]`` to ``u_frontend/u_ingress/in_data[47]``
     - +7.89
     - ``scan_in[0]`` to ``u_backend/u_quantizer/field[18]``
   * - Scan link to ``scan_out``
     - shift
     - +5,284.75
     - ``u_frontend/u_ingress/in_data[41]`` to ``scan_out[1]``
     - +47.54
     - ``u_backend/u_return/ret_data[20]`` to ``scan_out[2]``
   * - Scan link, flop to flop
     - func, not used
     - +630.83
     - as in shift
     - +7.30
     - as in shift
   * - Scan link from ``scan_in``
     - func, not used
     - +49.39
     - as in shift
     - +7.89
     - as in shift
   * - Scan link to ``scan_out``
     - func, not used
     - +34.75
     - as in shift
     - +47.54
     - as in shift

Sign-off's worst setup of the partition, +28.95 ps in the functional mode,
is a functional path from register to register, from the estimates' read
select into the allocator. The scan link from ``scan_in[2]``, the worst path
of release 1.1 with +4.07 ps as the functional mode timed it, now has
+49.39 ps there. The worst hold, +1.46 ps on ``bc_data[14]`` into the
ingress register, is a functional path and the same in both modes.

.. list-table:: ``uac``, setup at SS and hold at FF (ps), run ``clean-10``
   :header-rows: 1

   * - Class
     - Mode
     - Setup
     - Worst setup path
     - Hold
     - Worst hold path
   * - Register to register
     - func
     - +89.54
     - ``u_merge/read_pointer[0][5]`` to ``u_merge/lane_data[116]``
     - +1.89
     - ``u_trunk/beat_data[89]`` to ``u_tap1/bc_data[89]``
   * - Input to register
     - func
     - +29.77
     - ``out_ready`` to the enable of ``u_egress/u_bank_gate``
     - +10.93
     - ``in_data[96]`` to ``u_ingress/beat_data[96]``
   * - Register to output
     - func
     - +68.58
     - ``u_egress/out_data[27]`` to ``out_data[27]``
     - +59.78
     - ``u_egress/out_data[113]`` to ``out_data[113]``
   * - Into the partitions
     - func
     - +353.51
     - ``u_return1/slice_credit`` to ``u_slice1/ret_credit``
     - +47.29
     - ``u_tap0/bc_data[64]`` to ``u_slice1/bc_data[64]``
   * - Out of the partitions
     - func
     - +309.19
     - ``u_slice0/ret_data[13]`` to ``u_return0/merge_data[13]``
     - +47.43
     - ``u_slice7/ret_last`` to ``u_return7/merge_last``
   * - Scan link, flop to flop
     - shift
     - +9,026.92
     - ``u_scan_south/slice_scan_in[25]`` to ``u_tap3/u_scan/slice_scan_in[1]``
     - +4.39
     - ``u_merge/receiving[0]`` to ``u_merge/older[0][23]``
   * - Scan link from ``scan_in``
     - shift
     - +5,644.47
     - ``scan_in[20]`` to ``u_scan_south/slice_scan_in[20]``
     - +11.86
     - ``scan_in[29]`` to ``u_scan_south/slice_scan_in[29]``
   * - Scan link to ``scan_out``
     - shift
     - +5,778.25
     - ``u_ingress/beat_data[48]`` to ``scan_out[33]``
     - +54.51
     - ``u_scan_south/pin_scan_out[27]`` to ``scan_out[27]``
   * - Scan link, flop to flop
     - func, not used
     - +26.92
     - as in shift
     - +4.39
     - as in shift
   * - Scan link from ``scan_in``
     - func, not used
     - +144.47
     - as in shift
     - +11.86
     - as in shift
   * - Scan link to ``scan_out``
     - func, not used
     - +278.25
     - as in shift
     - +54.51
     - as in shift

At the top the worst setup of the functional mode, +26.92 ps, is a scan
link between two scan stations (``u_scan_south`` to ``u_tap3/u_scan``),
which that mode times but does not use; the worst path that the mode uses
is ``out_ready`` into the enable of the egress bank's clock gate, with
+29.77 ps. The worst hold, +1.89 ps, is the broadcast link from the trunk
station into tap 1, a path from register to register whose capture branch
is gated, and the same in both modes. The paths that cross between the
levels are covered by flat timing, whose figures are in the run records.

The timer does not block the scan input of a scan flop while ``scan_en``
is at 0. The kit's ``SDFHx1`` gives SI one setup and one hold check with
``when : "(D * SE)"``, one with ``when : "(!D * SE)"`` and one with no
condition. OpenSTA's case analysis turns off a conditioned check whose
condition is 0, and the unconditioned one only where another condition on
the same pins is 1, so with SE at 0 the unconditioned check stays (and D
keeps its own in shift the same way). The functional figures of the scan
links are therefore pessimism, since no value is taken through SI while
``scan_en`` is 0, and we leave them timed rather than add an exception
without a proof. Note also that neither mode times ``scan_en`` itself,
because both hold it by case analysis.

Known limits
------------

* In release 1.2 a slice stops when a group's payload ends exactly on a
  64-bit word boundary and the group's last present PRBs code at width 0,
  because the last word leaves without ``out_last``. Release 1.3 fixes this
  in metal only (see the section on the fix above), and needs no setting
  from the DU.
* Release 1.0 (``clean-02``, stock partition tree) has a mean clock
  arrival of 637.9 ps at SS, 614.2 ps at SS in its views, against the
  plan's 550 ps. Release 1.1 (``clean-03``) meets it with 489.4 ps, and
  release 1.2 (``clean-09``) with 498.8 ps.
* The partitions' registers run 12.3 ps behind the spine's at FF and 4.9 ps
  at TT, and 6.9 ps ahead at SS (release 1.2), because their own trees slow down less
  from FF to SS than the spine's chains. Flat timing covers the buses across
  that offset.
* The SRAM has a typical view only. Every slack through it is an estimate,
  with a 10% derate in place of a corner.
* The Liberty models are of the functional mode only, and hold boundary arcs
  only.
* ``uac.sdc`` keeps ``set_driving_cell``, while ``uac_slice.sdc`` and the
  per-corner SDCs of both levels leave it out.
* The SRAMs are covered by no test. There is no memory test port and no
  capture-mode constraint set. Only shift has been simulated, at zero delay,
  and hold in shift is left to static timing because the chains have no
  lockup latches.
* The chain lengths were measured on placed databases. The scan shift test
  passes on the routed ones of release 1.2 (``clean-09``).
