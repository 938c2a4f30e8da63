Design review
=============

The plan was reviewed against the requirements before any design work, by
readers who had no part in it and worked concrete cases through it. A second
reading of the plan found five more cases, and the project found five of its
own while writing the specification. Each row gives the failing case, the fix
that the specification now carries, and the bench run (``+case=NAME``) or
flow run that covers it. Bench runs are listed in ``designs/uac.json``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one 64-bit egress word a cycle, eight slices at the line rate and
       B = 384 need 1,192 words every 1,046 cycles, and the SMP ring
       overflowed by the sixth group.
     - high
     - Two 64-bit egress lanes, each carrying whole sections, credits per
       lane, and a packer that takes one subcarrier a cycle.
     - ``workload``, with the goal ``bench_lost_groups`` at 0
   * - R2
     - With ``out_ready`` registered at its pin, ready 1, 0, 1 lost a beat and
       ready 0, 1 sent one twice.
     - high
     - ``out_ready`` drives the load enable of the egress register bank
       directly, through the clock gate that stands over the bank's leaves
       (since ``top-18``; a select at each bank flop before), and selects
       the skid control's next state. The skid buffer and the registered
       ready face the merge.
     - ``stall`` with random ready, single-cycle dips and long stalls, and
       func timing of the ``out_ready`` path at SS
   * - R3
     - COMMIT at a symbol boundary reached the short group still in
       allocation, and a load after COMMIT wrote a bank in use.
     - high
     - A group is coded with the configuration active at its first sample,
       whose PRM words and budget go into the ring ahead of its samples.
       COMMIT is handled in stream order.
     - ``config``
   * - R4
     - A word that waited for a partner in the merge took up to 12 cycles
       against the bound of 5.
     - high
     - With two lanes no word waits for a partner. Every word takes four
       cycles from the slice output register to the port.
     - Spine latency test (``tests/latency/run.sh``), every uncontended
       word of every slice
   * - R5
     - The one-PRB group at the end of a 273-PRB symbol got the whole budget
       and sent stale ring data.
     - high
     - A group of ``n`` PRBs gets ``floor(B * n / 8)``, and absent
       component-PRBs get width 0.
     - ``short``, ``workload``
   * - R6
     - The kit's macro model ORs each write into the old word and starts at
       X, so reloads and the ring's second lap were corrupted.
     - high
     - The project's own model of ``fakeram_256x128`` overwrites, starts at X
       and gives X on a read while ``ce_in`` is low. ``uac_sram`` takes
       ``rd_out`` only after a read.
     - ``short`` (ring laps, reloads), four-state run after reset
       (``tests/four_state/run.sh``)
   * - R7
     - After a reset in mid-SYMBOL, samples were taken as headers and acted
       as configuration.
     - high
     - Headers carry a sync word and a check. A parser hunts after reset and
       after a bad header, and acts on configuration only while locked.
     - ``reset``, ``errors``
   * - R8
     - All eight slices finished allocating together, and the next group's
       widths overwrote those still being packed.
     - medium
     - The allocator's result is double-buffered and ring room is checked for
       the whole group at its first sample.
     - ``burst``, ``workload``
   * - R9
     - The locked cell limits are twice the estimates, so the size check
       would pass a slice of twice the planned size.
     - medium
     - No change to the limits. Size is held by the fixed outline at 52%
       utilization, and the counts are reported against 24,000 and 10,000
       from the first synthesis.
     - First-synthesis counts in ``runs/``, the floorplan check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Width 16 needs five bits, and four side-information words give eight
       bits to each component-PRB. One component at much higher power than
       the others reached 16, which was sent as 0.
     - high
     - Widths are capped at 15, which still allows 480 bits a group.
     - ``widths``
   * - S2
     - A slice kept the credits it had not used for one section and later
       sent words before its next section had a lane.
     - high
     - The descriptor carries the count of words that follow. The first
       pulse after a descriptor frees its slot, and the merge sends exactly
       that count of word credits.
     - ``workload``, ``stall`` (no stray or lost word)
   * - S3
     - SPINE_CFG decoded in the spine changed the headers of groups still
       waiting in the slices.
     - high
     - The slice takes the eAxC base from SPINE_CFG, stores it with each
       group in the ring and returns it in the descriptor. The spine only adds
       the slice index, so it no longer decodes packets.
     - ``config``
   * - S4
     - COMMIT after a partial update swapped whole memories, so groups that
       were not reloaded became stale or unwritten.
     - high
     - Each group has its own bank, loaded and valid bits in each memory.
       COMMIT flips only the groups loaded since the last COMMIT, and the
       budget only if it was loaded.
     - ``config``
   * - S5
     - A long egress stall drops more groups than the slice can record one
       LOST section for each.
     - medium
     - Consecutive lost groups are sent as one LOST section with the first
       group and the count, carried in the next accepted group's header word.
     - ``lost``

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A beat dropped at a full input FIFO leaves the parser one beat off, so
       it takes a sample as a header or configuration.
     - high
     - The next stored beat carries a gap flag. The parser abandons the
       packet and hunts, and a group already started is finished with zero
       samples so that its ring room and section stay whole.
     - ``overflow``
   * - P2
     - A group whose matrix or floors were never written since reset reads X
       from the macro, so widths and control outputs go unknown.
     - high
     - A group is coded only once its matrix, its parameters and the budget
       have been committed since reset. Other groups are dropped and counted.
     - ``errors``, four-state run after reset (``tests/four_state/run.sh``)
   * - P3
     - Short groups after a long allocation arrive faster than the allocator
       frees its input buffers.
     - medium
     - A group starts only when the back end has a free group slot and the
       ring has room, otherwise it is lost and reported like a ring overflow.
       At the line rate only one short group follows a full one, which the
       slots absorb.
     - ``short``, ``workload``
   * - P4
     - The plan's allocator takes one step a cycle, up to 448 cycles a group.
       At one beat in 8 cycles on every tag, eight sections then leave too
       late for the ring to take the next-but-one group, and the burst run
       lost 56 groups.
     - high
     - The allocator computes the same greedy widths by a search for the
       priority of the last bit spent, in the fixed time that the design
       plan's Allocator section gives. This changes the plan's allocator, and
       the equivalence argument is in the design plan.
     - ``burst``, ``workload`` (``alloc_cycles`` figure), the allocator's unit
       bench against the step-by-step rule
   * - P5
     - A group whose first sample finds three earlier groups of its slice
       still waiting for the allocator has no estimate buffer.
     - low
     - It is lost like a group that finds no ring room. Full groups fill the
       ring first, so this needs very short groups behind a stalled egress.
     - ``lost``

Clock revision
--------------

The first full pass (``top-15``, ``flat-02``) showed that the top's clock
tree caused most of its misses, and the revised plan builds the clock as a
structure with a budget. A review of that revision found four more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - If the partitions and the spine's leaves hang off the same taps, the
       spine registers must arrive some 330 ps after the tap to match the
       partitions' mean, which two or three leaf levels cannot give without
       padding. Left so, the slice input registers are clocked about 170 ps
       after the tap flops at FF, and hold misses by about 120 ps on 135
       inputs of every slice, in shift as well.
     - high
     - Each spine branch reaches the partitions' mean through a counted
       chain of the partition's own tree buffer at the head of the branch,
       so that one chain serves the whole branch. Delay cells are barred
       from the tree. The trunk is folded into a binary tree, so that every
       tap is the same wire and buffers from the root, and the offset
       between the levels tracks from SS to FF.
     - Top clock records (``top-16``, ``top-17``, arrival by branch and
       corner), flat timing of both routed levels at every copy, hold at SS
       and FF in func and shift on ``bc_*``, ``ret_*``, ``rst_n`` and the
       scan links (``flat-03``)
   * - C2
     - Gates at leaf level clock 2,336 of the spine's 3,695 flops (merge
       slots, lane entries, skid entries and tap data) 60 to 120 ps after
       the ungated flops. That moves the mean 38 to 76 ps away from every
       port register, which are all ungated, and costs hold on scan links
       from ungated to gated flops at FF.
     - high
     - Each gate stands where a branch buffer would drive its leaf buffers.
       The gates take the size, and the ungated branch buffers the drive,
       that gives one common delay to the leaf buffers at SS, and the spread
       is reported at SS and FF before routing.
     - Top clock records (``top-16``, ``top-17``, gated against ungated by
       corner), port skew in the clocks check at every corner
   * - C3
     - The entry was planned on M7 along the channel between pairs 1 and 2,
       but M7 runs vertically in ASAP7 and carries the top's straps there.
       The channel also lies 28 um south of the die's middle.
     - medium
     - ``clk`` is an M6 pin on the west edge inside that channel, and its
       entry runs east on M6 to the root in the spine. The trunk's legs are
       folded from the root, about 448 um south and 497 um north.
     - Floorplan check of the clock pin's edge, layer and channel
       (``scripts/check_floorplan.py``, with its bad-input test), DRC of the
       routed top (``top-17``)
   * - C4
     - The partition's Liberty view holds only the earliest and latest
       clock paths (364 ps at SS in ``slice-13``), so a join at the mean read
       from the view repeats the 34 ps offset of ``flat-02``, which missed
       hold at FF by 6.1 ps on the return bus.
     - medium
     - The partition's flow writes its registers' mean arrival at SS, TT
       and FF beside its views (``uac_slice_mean_arrival_*.txt``), and the
       top joins each partition with that figure.
     - Flat timing (``flat-03``), and the joined means of both levels in the
       top clock record (``top-17``)

Spare cells and the formal proof
--------------------------------

Release 1.2 adds clusters of spare cells to the base layers of both levels,
so that a late fix can be made in metal only, and proves every equivalence
point. Nothing else changes. The plan for it was read against the
requirements and the flow and records of release 1.1, and five cases were
found, all in the spare cells. Runs ``slice-19`` and ``top-24`` judged the
clusters at global route, ``clean-06`` routed both levels with them, and
the release run ``clean-09`` (``make signoff`` at ``e60c354``) built and
signed off both levels with them and ran every own check below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan's cluster named ``NOR2xp5``, which ASAP7 does not make (its
       NOR2 comes as ``xp33``, ``xp67``, ``x1``, ``x1p5`` and ``x2``).
       Creating that cell finds no master and stops the partition's
       placement stage, in CI as in ``make signoff``.
     - high
     - ``NOR2xp67``, and every master of the cluster is taken by name from
       the kit's LEFs. The script stops with the missing name if a master is
       not in the loaded libraries.
     - CI through the partition's placement with the clusters in (``.ci/run``
       on ``612d2c0`` and ``e60c354``), and both levels built in full in
       ``clean-09``
   * - E2
     - Spare flops of a plain type (``DFFHQNx1``) fail the full-scan item of
       the floorplan check at both levels, which takes every flop to be a
       scan flop. A flop that an ECO later took into use would also be off
       the chains.
     - high
     - The spare flops are ``SDFHx1``, with data tied low, scan enable on
       ``scan_en`` and clock on ``clk``. They are created before scan
       stitching, which puts them on the chains like any other flop, and
       the top's spare flops only on the top's own chains.
     - Floorplan check and scan shift of the placed partition's four chains
       in CI, and the ``chains`` item of the spare check
       (``scripts/check_spares.py``) on the routed levels of ``clean-06``
       and ``clean-09``, and the scan shift through all 36 routed chains in
       ``clean-09`` (38 checks passed)
   * - E3
     - An ECO flop hung by hand on the nearest leaf net lands on a gated leaf
       about half the time, since the partition has 428 gate copies against
       443 ungated leaf buffers. Such a flop loads only while an unrelated
       enable is high.
     - high
     - The spare flops are on ``clk`` when the clock tree is built, so the
       tree builder puts them on ungated leaves, and an ECO never moves a
       flop's clock.
     - The ``clock`` item of the spare check, every spare flop on an
       ungated leaf, on the routed databases of ``clean-06`` and ``clean-09``
       (80 flops in the partition, 120 at the top)
   * - E4
     - The planned counts did not meet the plan's own distances. One cluster
       on the spine axis leaves the ends of the merge strip about 126 um
       away against 40. One cluster in an 84 um enclosed SRAM channel leaves
       its far end 42 um away against 25. A station's spare placed outside
       the station's group is pushed out of its exclusive fence.
     - medium
     - Six clusters across the merge strip and a line across every other
       band and channel that spans the core, two in each enclosed channel at
       a quarter and three quarters of its height, station spares in the
       station's group, and the distance measured over the rows that hold
       design cells. The partition has 40 clusters and the top 60.
     - The ``distance`` item of the spare check on both routed levels of
       ``clean-06`` and ``clean-09`` (23.3 um in the partition against 25,
       35.4 and 35.5 um at the top against 40), which fails on a database with a cluster removed
       (``tests/spares``, in CI)
   * - E5
     - A metal-only ECO cannot close hold or slew the way the flow does,
       because a flavour swap and a new hold cell both change the base
       layers. Two spare ``BUFx2`` add only about 30 ps at FF, against the
       50 ps or so that an SRAM input needs.
     - medium
     - Every cluster carries one ``HB2xp67``, one ``HB4xp67`` and one LVT
       ``BUFx4``, and a metal-only ECO closes hold and slew with spare cells
       and wiring alone.
     - The ``clusters`` item of the spare check (both hold cells in every
       cluster) on both routed levels of ``clean-09``. The metal-only ECO of the next
       release, whose sign-off checks the base layers through its
       ``[frozen]`` table with ``base_layers``, will cover the rest. That
       ECO belongs to the next release and has not been run

The section builder's fix in metal only
---------------------------------------

Release 1.3 fixes the section builder's lost ``last`` (``zero-tail``) as an
ECO on the routed databases of release 1.2, with its spare cells and wiring
alone. The plan for it was read against the requirements, the section
builder's RTL, the flow and the own checks, and seven cases were found. Run
``eco-01`` made the fix on release 1.2's databases of ``clean-09`` and
judged it with the sign-off command's checks named below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A fix that only sets ``last`` by a count of words would end
       ``PAYLOAD`` with the last word, although the group's width-0 reads
       go on after it (``fire`` does not look at ``state``). If the next
       group's allocation already waits, as it does while ``out_ready`` is
       low, the result buffer takes its widths, the old group's remaining
       reads use them, and the next section repeats samples.
     - high
     - ``PAYLOAD`` ends on release 1.2's last word or, once every read is
       done, on a count of 0. The ``zero_tail`` case gains a group with the
       fault followed at once on its tag by a group whose allocation waits
       under a held ``out_ready``.
     - The ``zero_tail`` run of the sign-off bench in ``uac_slice_eco`` and
       ``uac_eco`` on the patched RTL and on the fixed netlists, and
       ``tests/zero_tail`` with the early-ending variant
       (``tests/zero_tail/early_end.patch``), which fails the case
   * - F2
     - Holding a word of exactly 64 bits while width-0 reads follow either
       stops the reads or changes ``fire`` and some 45 register bits, and a
       cheap test of the reads ahead sees only the PRB being read, so words
       of groups without the fault would leave later.
     - medium
     - A down-count of the payload words (8 bits, since ``result_words``
       reaches 180), loaded with the allocation and decremented on each
       emitted word. The borrow into its upper half comes from a flag kept
       a cycle ahead, so that ``chunk_emit``, which arrives late, passes two
       spare gates before a flop.
     - ``eco-01``: the compare points that changed, the spare cells used and
       the slack of the paths through the fix; ``tests/zero_tail``'s end of
       ``PAYLOAD``, which finds the section leaving ``PAYLOAD`` in the same
       cycle as in release 1.2 in all 3,685 groups of the other ten runs of
       the sign-off bench, and fails on ``reads_last`` held at 0
   * - F3
     - The spare check fails on every spare cell that the ECO takes, so
       ``make signoff`` could never pass.
     - high
     - The check takes the ECO's list of used cells (``eco_spares.txt``).
       Exactly those may differ from the spare state; every other cell and
       cluster is checked as before, and the distance to the clusters left
       whole is reported beside the checked one.
     - The spare check on the fixed partition in ``eco-01`` and its
       bad-input test (``tests/spares``), which fails on a taken cell that is
       not listed
   * - F4
     - The top's stages key on the partition's views, so handing the fixed
       views to the top rebuilds it from synthesis and reroutes it, and
       ``[frozen]`` then fails, or compares the top with itself.
     - high
     - Each ECO level works in a flow variant and a views folder of its own
       (``eco``, ``views/eco``, ``views_eco``) and reads release 1.2's
       databases without writing them. The top copies its routed database
       and merges the fixed partition's GDS.
     - ``[frozen]`` of ``uac_eco`` against release 1.2's top (no cell added,
       moved or removed, no layer changed)
   * - F5
     - Fixing a miss at the top with the top's own spares contradicts the
       keeps of its ``[frozen]`` table.
     - low
     - A miss at the top or in flat timing is fixed inside the partition's
       ECO.
     - Flat timing of the fixed levels (``make flat-eco``)
   * - F6
     - Rerouting a tapped net changes every layer that its old wire used,
       so a net with M5 or M6 segments changes those masks.
     - low
     - The layers of every candidate tap were read from release 1.2's
       layout first. Three bits of ``result_words`` run on M5, so the count
       loads from ``allocated_words`` on ``allocator_take`` instead, whose
       nets stay on M1 to M4. The routing step holds every other net as
       special wiring and fails unless the rerouted nets keep to M1 to M4.
     - ``[frozen]`` of ``uac_slice_eco`` with the layers from V4 up
   * - F7
     - The own tests that build the RTL read the base design file and
       silence duplicate modules, so a patched copy listed beside the frozen
       file would be dropped without an error.
     - low
     - Design files of the ECO's own (``designs/uac_slice_eco.json``,
       ``designs/uac_eco.json``) list the patched copy in place of the
       frozen file, and the tests take a design file and fail on a module
       defined twice.
     - ``tests/zero_tail``, failing on ``designs/uac.json`` and passing on
       ``designs/uac_eco.json``
