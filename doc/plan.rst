UAC design plan
===============

The UAC compresses the uplink of a 32T32R radio unit between the low-PHY FFT
and the fronthaul MAC. Each four-antenna column is rotated onto its principal
components, the energy of each component is measured per PRB, a bit budget is
spent on the components that carry energy, and the result is sent as
block-floating-point sections. The chip part is built in ASAP7 at 1.0 GHz as
two levels: eight copies of one hardened partition, ``uac_slice``, one per
column, around a spine, ``uac``, that broadcasts the ingress and merges the
sections onto a two-lane egress.

The ports, packets, sections and every rule that a testbench checks are in
the interface specification. This plan explains how the design meets its
rates, where each part sits, and how the sizes and margins were chosen.

Data flow
---------

A beat enters at the south edge, is registered at the pins, and travels up
the spine through a trunk station, halfway to the northernmost tap, to the tap
of its pair. The pair tap decodes the tag and drives the slice's
``bc_valid``. Every slice sees the beat four cycles after the port.

Inside the slice the beat passes the pin register and an eight-beat input
FIFO to the parser. Configuration beats are handled in one cycle. Samples go
to the rotation array, which takes one subcarrier every ``16 / LANES`` cycles
(8 with two lanes). Rotated samples are written to the SMP ring and summed per
component and PRB by the estimator. When a group's last PRB is done, the
allocator finds the widths that spending the budget one bit at a time would
give, and the quantizer and packer read the group back from the ring and emit 64-bit words against
credits from the merge.

Each slice's words return through one station to the merge, which has a
strip of its own across the die between the last pair and the egress bank.
The merge gives each waiting section a lane, two lanes in all, and the egress
register bank at the north pins sends both lanes together under
``out_ready``.

.. list-table:: Slice pipeline
   :header-rows: 1

   * - Unit
     - Work
     - Rate
   * - Pin register and input FIFO
     - Registers ``bc_*``, holds eight beats, flags a gap after a drop
     - One beat a cycle
   * - Parser and configuration
     - Sync, check and hunting, per-group bank bits, memory writes
     - One beat a cycle
   * - Rotation array
     - ``LANES`` complex multiply-accumulate lanes, 4x4 matrix per group
     - One subcarrier every ``16 / LANES`` cycles
   * - Estimator
     - Energy as a bit length and peak, per component and PRB
     - Follows the rotation
   * - Ring writer
     - Group header word, two PRM words, samples, room check, lost runs
     - One write every 8 cycles
   * - Allocator
     - Greedy widths by a search for the priority of the last bit spent
     - One group at a time, in the time that `Allocator`_ gives
   * - Quantizer and packer
     - Exponent, round and saturate, pack most significant bit first
     - One subcarrier and at most one word a cycle
   * - Return
     - Output FIFO and credits
     - One word a cycle

Rates and schedule
------------------

At 100 MHz and 30 kHz subcarrier spacing a symbol carries 273 PRBs, 3,276
subcarriers, in about 35.7 us, so each tag brings one subcarrier every 10.9
cycles and the eight tags load the ingress bus to 73%. A slice with two lanes
takes one every 8 cycles, which leaves 27% of headroom for headers and
configuration beats.

A full group of eight PRBs is 96 subcarriers. At the line rate it arrives in
1,046 cycles, and at the tag's maximum rate in 768.

.. list-table:: Group schedule at B = 384
   :header-rows: 1

   * - Item
     - Cycles
   * - Group arrival at the line rate
     - 1,046
   * - Group arrival at one beat in 8 cycles
     - 768
   * - Allocation, search and hand-out of tied bits, from the group's last
       parameter word to its widths (`Allocator`_)
     - 61
   * - One section, 1 + 4 + 144 words
     - 149
   * - Eight sections on two lanes
     - 596

The allocation of group ``g`` runs while group ``g + 1`` arrives, and its
packing overlaps the allocation of ``g + 1`` because the widths are
double-buffered.

Allocator
~~~~~~~~~

The function is the greedy rule: the budget is spent one bit at a time on the
present component-PRB of highest priority ``L + offset - 2 * width``, lowest
index on a tie. Because a component-PRB's priority drops by exactly 2 with
every bit it gains, the greedy rule spends the bits in order of falling
priority, and every bit at one priority level is taken before any bit of a
lower level. So the result is fixed by the priority ``T`` of the last bit
spent. The allocator finds ``T`` by a binary search over the priority range,
counting for each trial the bits that priorities above it would take, then
hands out the bits at exactly ``T`` in index order until the budget is spent.
Floors, the cap of 15 and absent component-PRBs enter the counts directly.

We first built the plan's one-step-a-cycle allocator with a pairwise
comparison matrix. It met the slow corner with 44 ps to spare but took 418
cycles a group and 16,300 cells, and at one beat in 8 cycles on every tag
the third and fourth pairs of slices started their sections after the
next-but-one group had arrived, which then found no ring room and was lost
(56 groups in the burst run). The search gives the same widths with 5,500
cells. Its unit bench compares it with the step-by-step
rule on 3,011 random groups with ties, caps, floors above the budget and
absent PRBs. The egress needs 596 of every 1,046 cycles at the line rate,
and 596 of every 768 at the maximum rate, so the lanes keep up in both cases.

The allocator's time is counted from the cycle in which the group's second
parameter word comes out of the SMP ring to the cycle in which its widths are
ready. It is fixed by the state machine at 61 cycles: 3 for the floors, 21 for
the seven search steps of 3 cycles, 4 for the widths at and below the
threshold, 32 for the walk that hands out the tied bits in index order, and the
cycle that enters the done state. When the floors alone exceed ``Bg`` the
widths are ready 4 cycles after the parameter word. The status counter
``alloc_cycles_max`` counts from an earlier cycle, the one in which the loader
starts reading the group's header and parameter words from the ring, once the
group's estimates are complete and the allocator has handed its previous
widths on. Granted at once, the three reads bring the second parameter word 5
cycles later, so the counter reads 61 + 5 = 66 (the workload run of the
sign-off bench in ``clean-10``). Ring writes go ahead of these reads, so the
counter reads one more for every cycle in which a write holds a read up, and
a run of writes, such as the zero words that pad a group cut by an input
overflow, can hold them up for many cycles.

SMP ring
~~~~~~~~

A group takes 3 + 12n words of the ring: its header word, two PRM words and
one word per subcarrier. A full group is 99 words. At the line rate one group
is being written while the previous one waits for allocation and packing, so
the ring holds two groups, 198 words, at its peak. The 256-word ring
therefore has room for two full groups and the start of a third, and a group
starts only when all of its words fit. At one beat in 8 cycles on every tag
the next-but-one group's first sample comes 768 cycles after a group's last
sample. In that time the group's estimates complete, the loader and the
allocator take 66 cycles on the measure of ``alloc_cycles_max``, and the
eight sections take 596 cycles on two lanes, which leaves 106 cycles for the
estimates to complete and for the words to pass the return path. When the
egress stalls for long, the third group finds no room and is lost.

Credits
~~~~~~~

Each lane buffer holds eight words. A credit leaves the merge, passes one
station and the slice's pin register, the slice sends the word from its
output register, and the word passes the return station into the lane
buffer. That round trip is about six cycles, so eight credits let a lane move
one word every cycle.

Floorplan
---------

The die is 253.84 x 963.90 um, north up, with the core inset by 1.08 um. It
is built around the partition's outline, which was fixed at RTL freeze. The
spine runs north-south in the middle, and the eight partitions stand in four
mirrored pairs beside it, pair 0 in the south. Even slices are on the west
side (orientation ``MY``) and odd slices on the east (``R0``), so the pins of
every partition face the spine.

.. list-table:: Die and spine
   :header-rows: 1

   * - Item
     - Figure
     - Rule
   * - Die width
     - 253.84 um
     - Two partitions, the 40 um spine, and 3.24 um at each side for the core
       inset and the row halo of 2.16 um
   * - Spine
     - x 106.92 to 146.88 um
     - The east copies start 20 um east of the die's centre line, rounded
       to the 1.728 um grid that the site and every vertical track share,
       and the west copies mirror them
   * - Pair gap
     - 8.64 um
     - The least common multiple of the row height and the M4 and M6 track
       pitches, so every partition sits on a row and its pins on the top's
       tracks. This is also the channel that the clock entry runs in, between
       pairs 1 and 2
   * - Pairs
     - Lower edge of pair ``p`` at 25.92 + 216 ``p`` um
     - Four partitions and three gaps, 855.36 um
   * - South band
     - 25.92 um
     - Ingress register, first reset stage and the slice chains' south scan
       stage, at the south pins
   * - Merge strip
     - 60.48 um, y 881.28 to 941.76 um, across the whole core
     - Section merge, between pair 3 and the egress bank
   * - North band
     - 22.14 um
     - Egress bank at the north pins
   * - Die height
     - 963.90 um
     - 25.92 + 855.36 + 60.48 + 22.14 um

The first plan had a die of about 240 x 765 um. It grew with the partition,
whose first synthesis gave about twice the estimated cells, and with the
merge strip. The merge was first planned inside the spine, where its crossbar
overflowed vertically by some 24,000 tracks at global route, and a strip of
25.92 um still overflowed. The bus plan gives the position of every station,
the stations' fences and the hops between them.

Partition
~~~~~~~~~

The partition is 103.68 x 207.36 um, twice as high as wide, with the long
west edge on the spine. The outline script chose it from the synthesized
netlist at 52% utilization, in steps of 4.32 um across, and the flow now
keeps it fixed (``SLICE_OUTLINE``). At the floorplan it holds 6,637.5 um2 of
cells and 4,213.4 um2 of SRAM in a core of 21,443 um2, 50.6%. The rows run
from 0.27 to 207.09 um, one row short of the outline at each end, so that the
outer M1 rails stay inside it.

We draw the east copy, with the spine on its west edge at x = 0. The three
SRAMs stand in a row along the north edge, in orientation ``R0`` with their
pins on the west side, on M4. Each one sits 0.288 um below the north edge so
that its pins land on the M4 tracks. The SMP memory is nearest the spine
because it carries the most traffic, and the ROT memory is flush with the
east edge. A channel of 10.8 um on the west side of each macro holds its read
register and the hold buffers that the macro pins need.

.. list-table:: SRAM positions in the east copy
   :header-rows: 1

   * - Macro
     - x (um)
     - y (um)
     - Pin channel on its west side (x, um)
   * - ``u_smp_mem``
     - 31.92 to 48.64
     - 123.07 to 207.07
     - 21.12 to 31.92, open to the logic area
   * - ``u_prm_mem``
     - 59.44 to 76.16
     - 123.07 to 207.07
     - 48.64 to 59.44, enclosed by the SMP and PRM memories
   * - ``u_rot_mem``
     - 86.96 to 103.68
     - 123.07 to 207.07
     - 76.16 to 86.96, enclosed by the PRM and ROT memories

Each macro keeps a row halo of 1.08 um. The logic fills the outline south of
the SRAM row, about 123 um of its height, and the strip west of the SMP
memory, which its open channel joins. The ``bc_*`` pins sit on the lower half
of the spine edge, next to the input register, and the ``ret_*`` pins sit
level with the lowest of the SMP memory's read pins, which occupy the lower
37 um of the macro. The bus plan gives every pin height. The west copies are
the same layout mirrored in x, so both copies of a pair have their pins at
the same heights.

The first plan drew the partition at about 86.4 x 172.8 um from the
estimate of 24,000 cells. Synthesis gave about 50,000, and the outline above
is what the outline script made of that netlist.

Partitions route on M1 to M6. The spine routes its signals up to M7, which may
cross the partitions, and M8 and M9 carry power.

Spare cells
~~~~~~~~~~~

Both levels carry clusters of spare cells in their base layers, so that a late
fix can be made in metal only. A cluster is 19 cells, placed as one group
after global placement and before scan stitching and the clock tree, so that
legalization, the tree, repair and stitching all see it. The integration
notes list its cells and say how an ECO takes them. Every row that holds
design cells must lie, at every point, within 25 um of a cluster in the
partition and within 40 um at the top. Rows with no design cell are not
counted.

The partition has 40 clusters, 760 cells:

* 34 on a grid of 5 columns and 10 rows over the core (``SPARE_PITCH`` of
  20.7 um, which makes each grid cell 20.74 x 20.68 um), with a cluster at
  the centre of every grid cell. No point of a grid cell is more than half
  its diagonal, 14.6 um, from its cluster. The 16 grid points that fall on an
  SRAM with its halo, or in an enclosed pin channel, get no cluster. All of
  them lie in the four northern rows.
* Two in each of the two enclosed pin channels, at a quarter and three
  quarters of the 84 um SRAM height (x 54.04 and 81.56 um, y 144.07 and
  186.07 um). One cluster at mid-height would leave the channel's ends 42 um
  away. With two, no point of the channel is more than about 21 um away.
* One just inside the spine edge at the middle of the ``bc_*`` pins, and one
  at the middle of the ``ret_*`` pins, for fixes on the port paths.

The open channel west of the SMP memory and the strip beside it are covered
by the grid's first column, at x 10.37 um. The farthest rows there end at the
SMP memory's halo, about 23 um from the nearest cluster.

At the top, a cluster stands at each of the 15 stations (the ingress
register, the trunk station, the four pair taps, the eight return stations
and the egress bank), inside the station's placement group, since the
station fences stay exclusive through detailed placement. The bands and channels whose rows cross the whole core
get a line of clusters at mid-height, one at the middle of each equal share
of the core's width. The south band, the three channels between pairs and
the north band take five shares of 50.3 um, and the merge strip takes six of
41.9 um, since its fence is 58.6 um tall. The middle share of five falls on
the spine and is left to the spine's clusters. A point of those rows is then
at most about 28 um from a cluster in the bands and channels and 35 um in the
merge strip (half a share along the row, and half the band's height across).
Along the spine, clusters on its centre line fill in between the stations so
that no two clusters within 20 um of the centre line are more than 40 um
apart in height, and a point at the spine's edge is at most about 28 um from
one. That makes 60 clusters, 1,140 cells: 15 at the stations, 26 in the bands
and channels and 19 along the spine.

The spare flops are the design's own scan flop, so each partition's four
chains take its 80 spare flops, and the top's 120 join only the top's own
chains 32 to 35. The spares add no SLVT cell.

Clocking
--------

There is one clock, ``clk``. It enters on M6 at the west edge, in the channel
between pairs 1 and 2 (y 449.28 to 457.92 um, 28 um south of the die's
middle), and runs east along that channel to a root in the spine. From there
a trunk on M7 is folded north and south into a binary tree, so that its four
taps, one at each pair, are the same wire and buffers from the root. Each tap
feeds the two partitions' ``clk`` pins and the spine registers nearby. The
partition's flow writes the mean arrival of its registers at SS, TT and FF
beside its views, and the top joins each partition at the time that puts that
mean on the spine registers' mean. The mean arrival at the registers of both
levels must be at most 550 ps after ``clk`` at SS, and registers on port paths
sit within 30 ps of the mean arrival.

The functional mode runs ``clk`` at 1.0 ns with ``scan_en`` at 0. The shift
mode runs it at 10 ns with ``scan_en`` at 1.

Reset
-----

``rst_n`` is synchronous and active low. The spine registers it at the south
pins and carries it up with the broadcast, one stage shorter than the data, so
a slice leaves reset at the edge that loads the first beat after reset. The
minimum of 16 cycles covers the reset pipeline and every station, buffer and
credit in flight between the spine and the slices.

Test
----

Scan is full scan, with four chains inside each partition and four in the
spine, stitched by location after placement. The SRAMs have no test port and
are not covered by scan. Clock gates use the kit's ICG with its test enable on
``scan_en``.

Each slice chain is registered on its way through the spine, in the same way
as the data buses. ``scan_in[4s+c]`` passes a register at the south pins and a
second one in the tap of the slice's pair, which drives ``scan_in[c]`` of
``u_slice<s>``. On the way back, ``scan_out[c]`` passes a register in the tap
and one at the south pins, which drives ``scan_out[4s+c]``. The scan inputs of
the scan flops are timed in the functional mode too, and without these
registers the route from the south pins to the northern pairs does not fit in
the 500 ps of a top port. Every slice gets the same stages, so each slice
chain is two bits longer at each end when seen from the pins, and the ATPG
tool takes them as two head and two tail pipeline stages. The stages shift
through their D input in both modes, so they must stay off the spine's own
chains.

Power
-----

The partitions use an M1 and M2 rail grid with M5 and M6 straps and supply
pins on M6. The spine adds M7 connections to the partitions and an M8 and M9
mesh fed from a bump pattern. The static IR drop limit of 3% is shared, 1.0%
inside a partition and 2.0% at the spine, with 3 mW for each SRAM.
