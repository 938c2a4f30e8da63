Slice port budgets
==================

Every ``uac_slice`` input is registered at its pin and every output comes from
a register, so a slice port path holds one port buffer, a few microns of wire
and one flip-flop. The spine side of the same cycle holds a station register
and a repeated route across the spine. We therefore give the spine most of
the cycle and keep only what the pin register needs inside the slice. The
budgets below are the input and output delays in ``constraints/uac_slice_func.sdc``
and ``constraints/uac_slice_shift.sdc``, and the same figures stand as the
slice's ``[[timing.port]]`` entries in ``signoff/uac_slice.toml``.

A port delay counts from the mean clock arrival at the slice's registers
(``at_mean_arrival clk``), so the delay is the part of the cycle that the
spine uses from that edge to the slice pin, or from the slice pin to its own
capture edge. All figures are at the slow corner (SS, 0.63 V, 100 C) with the
5% late derate, and the clock has 30 ps of setup uncertainty.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Ports
     - Spine hop
     - Mode
     - Max delay (ps)
     - Min delay (ps)
   * - ``bc_valid``, ``bc_data``
     - pair tap register to slice input register
     - func, shift
     - 750
     - 0
   * - ``ret_valid``, ``ret_last``, ``ret_data``
     - slice output register to return station
     - func, shift
     - 750
     - 0
   * - ``ret_credit``
     - credit station to slice input register
     - func, shift
     - 750
     - 0
   * - ``rst_n``
     - slice reset stage (``u_reset``'s ``slice_rst_n``, one register in the
       middle of the core that drives all eight slices) to the slice's reset
       register
     - func, shift
     - 750
     - 0
   * - ``scan_in``, ``scan_out``
     - scan station in the pair tap to the slice's first or from its last
       chain flop
     - func
     - 750
     - 0
   * - ``scan_en``
     - south pins through the spine, unregistered
     - func
     - 750
     - 0
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - as above
     - shift
     - 4,500
     - 0

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs see 10 fF, the first
repeater of the spine route and a short stub. ``scan_en`` is held at 0 in
func and at 1 in shift by case analysis, so its delay only matters once a
mode leaves it free.

What the slice keeps
--------------------

The slice keeps 250 ps of every cycle at a functional port. The figures come
from the kit's SS Liberty for RVT cells, which are slower than the LVT cells
that the flow prefers, with the scan flop that replaces every register.

.. list-table::
   :header-rows: 1

   * - Input path (``bc_data`` to the pin register)
     - ps
   * - Port buffer, ``BUFx4``
     - 33
   * - Hold buffers, two ``BUFx2``
     - 56
   * - Wire to the pin register
     - 5
   * - Setup of ``SDFHx1``
     - 40
   * - Pin register clocked up to 30 ps ahead of the mean
     - 30
   * - Setup uncertainty
     - 30
   * - Total, against 250
     - 194

The hold buffers are there because the minimum input delay is 0. At the fast
corner the port buffer gives 17 ps, while the register needs 10 ps of hold
uncertainty plus up to 30 ps of late clock, so the flow adds about 23 ps
there, which costs about 56 ps at the slow corner.

.. list-table::
   :header-rows: 1

   * - Output path (output register to ``ret_data``)
     - ps
   * - Clock to output of ``SDFHx1``
     - 71
   * - Output buffer into 10 fF, ``BUFx4``
     - 63
   * - Wire from the output register
     - 5
   * - Output register clocked up to 30 ps after the mean
     - 30
   * - Setup uncertainty
     - 30
   * - Total, against 250
     - 199

Both paths keep about 50 ps in hand, which covers a pin register that stands
a few tens of microns from its pin. The 30 ps window around the mean arrival is the
plan's limit for registers on port paths, so the slice's clock tree must hold
it for the budget to stand.

What the spine uses
-------------------

The spine routes its buses on M7 with repeaters. With ``BUFx8_ASAP7_75t_R``
every 150 um, the kit's M7 resistance and capacitance give about 0.6 ps/um at
the slow corner (90 ps a stage), and ``BUFx12f`` gives about 0.46 ps/um. We
plan with 0.6 ps/um.

.. list-table::
   :header-rows: 1

   * - Hop
     - Route (um)
     - Spine delay (ps)
     - Budget (ps)
   * - Pair tap to ``bc_*`` pins of both slices of the pair
     - 100
     - 190
     - 750
   * - Return station to ``ret_credit`` of slice 0
     - 390
     - 340
     - 750
   * - ``ret_*`` pins of slice 0 to its return station, halfway to the merge
     - 390
     - 305
     - 750

The tap hop counts the tap register's clock to output (71 ps), 30 ps of
clock skew against the slice's mean, one fan-out buffer (30 ps) and about
100 um of route from the middle of the spine to the farthest ``bc_*`` pin on
the lower half of the slice's spine edge. The return hop counts the route
from the pins of slice 0, level with its SMP memory, to a station halfway to
the merge strip north of pair 3 (about 378 um up the spine and up to 14 um
across), plus the station's setup (40 ps) and 30 ps of skew. The
clock-to-output of the slice's own register is already in the slice's share.
The credit leaves the same station on the way down, so its hop counts the
station's clock-to-output, 30 ps of skew and the same route. Slice 0 has the
longest of these hops, because the stations halve each slice's route to the
merge.

With 750 ps a return station can stand more than 1,000 um from the slice's
pins, farther than the height of the die, so the bus plan can place each station
where it keeps the four-cycle count equal for all eight slices without
touching the budget.

Scan ports
~~~~~~~~~~

The scan ports are timed in func too, because ``SDFHx1`` has an
unconditioned check on ``SI``. At the top the south pins have only 500 ps,
which leaves 250 ps for a route of about 400 um, and the scan pins of pairs 2
and 3 stand about 460 to 810 um from the south edge. So each slice chain is
registered twice in the spine, once at the south pins and once in its pair
tap, in both directions, like the data buses. The register in the pair tap drives the
slice's ``scan_in`` and takes its ``scan_out``, a hop as short as that of
``bc_data``, so the slice gives these ports the ordinary 750 ps and the
chains start and end at flops beside the pins.

In shift the slice keeps the 4,500 ps that the first plan gave the
unregistered route, which is far more than the hop from the pair tap needs.
``scan_en`` stays unregistered. It is held by case analysis in both modes,
so its delay is not timed.

Check at placement
------------------

The first placed slice (108 x 216 um, scan stitched) was timed with these
budgets at SS, with an ideal clock and parasitics estimated from placement.
Every port group meets its budget. The ``scan_out`` paths keep 33 ps, about
the 30 ps that the clock tree may add, so the chains must keep ending at flops
beside their pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Worst setup slack (ps)
   * - ``bc_valid``, ``bc_data``
     - 118
   * - ``ret_credit``
     - 134
   * - ``rst_n``
     - 150
   * - ``scan_in``
     - 107
   * - ``ret_valid``, ``ret_last``, ``ret_data``
     - 53
   * - ``scan_out``
     - 33

The slice came out larger than the first plan's 86.4 x 172.8 um and was
fixed at 103.68 x 207.36 um, and the merge has since moved into its own strip
north of pair 3. That gives slice 0 the return hop of 390 um and 305 ps in the
table above, still far inside its 750 ps. These are estimates before the clock tree and routing, and the
slow-corner view of the SRAM is its typical one with 10% derate.

Hold at the fast corner
-----------------------

Every slice port has a minimum delay of 0 ps in both modes. The spine may
then change a pin at the mean clock edge itself, which bounds any hop from
below, since a real hop adds at least its station's clock-to-output and its
route. At FF the hold check of an input sees only the port buffer against the
pin register's hold time, the 10 ps of hold uncertainty and the clock
derates. The input delay is launched from the mean arrival with the early 5%
derate and captured with the late 5%, so on the 200 ps or so of tree that the
slice has at FF the two clock paths start some 20 ps apart. On the worst
``bc_data`` path of run ``slice-06`` these terms add up to about 50 ps, and
the resized port buffer (``HB3xp67``, 25 ps at FF) leaves -23.8 ps, although
the pin register sits within 14 ps of the mean. The miss therefore comes from
the derates and not from the register's place on the tree.

Three steps cover it. Hold repair after the clock tree and at global route
may use the HB delay cells (``HB1xp67`` to ``HB4xp67``), which stay free after
synthesis, and one of them replaces three or four ``BUFx2``; the repair keeps
a margin of 10 ps (``HOLD_SLACK_MARGIN``). Where that repair gives up on an
input path (RSZ-0064), ``flow/common/hold_pad.tcl`` puts one HB cell at the
input register's D pin, sized to the hold it lacks, after the tree and again
after global route, and only where the path keeps 15 ps of setup beyond the
cell's own cost at SS. The SRAM inputs get the same at global route with a
margin of 35 ps against the macro's own 50 ps hold check: at FF the flow's
global-route estimate put 24 ps more delay on an SRAM data path than the
sign-off extraction after routing (run ``slice-10``, 10.2 ps in the flow and
-13.4 ps at sign-off), and these paths have over 100 ps of setup to spare.
Slew is repaired once more after the last delay cell is in, since one hold
buffer of run ``slice-10`` drove 50 um of wire. On an input path one HB cell
takes the place of the two hold buffers in the table above, which brings the
total to about 210 ps of the 250 ps, so the slice's share still holds.

The ECO on the routed database (``make slice-eco``, ``flow/slice/eco.mk``,
``flow/common/eco_hold.tcl``) swaps threshold-voltage flavors only, so it
reroutes nothing. After its own extraction, each endpoint under 3 ps of hold
gets the cells that drive it alone swapped one flavor slower (SLVT to LVT to
RVT) while setup keeps 5 ps, and each driver whose load pins sit within 5% of
the 320 ps slew limit at SS is swapped one flavor faster while hold keeps its
3 ps. On the database of run ``slice-11`` it swapped 37 drivers for hold, most
of them input-register delay cells, and two ``HB4xp67`` hold buffers for slew.

At the top the HB cells stay barred, because on a net with several loads an
HB cell's slow edge costs more setup than it gives hold. Hold repair there
uses ``BUFx2`` (about 10 ps of hold at FF and 25 ps of setup at SS each) with
a margin of 15 ps, since sign-off read hold 23 ps worse than the flow on the
return stations' scan links of run ``top-11``. Flat timing at FF then
replaces the 0 ps bound with the real spine hop on the other side of every
slice pin. The figures of each run and of the flat run are in the run
records, see ``runs/README.rst``.

Since run ``top-16`` the top's clock is built as a structure (see
``doc/integration.rst``), and each partition joins it at its registers'
mean arrival from its own pin (289.1 ps at SS, 224.5 ps at TT, 188.0 ps at
FF, written beside its views). On the routed ``top-20`` the partitions'
registers sit 6.1 ps ahead of the spine's at SS and 10.0 ps behind at FF,
and flat timing (``flat-04``) leaves every slice pin at least 14.7 ps of
hold at FF and 298 ps of setup at SS, so the 0 ps bound above holds with
room at every copy. The flow's repair after global route put in 119 hold
buffers in ``top-20``. On
``top-20`` the flow's own extraction read the worst hold at 0.4 ps and
sign-off at 1.2 ps, so the 15 ps margin of the top's repair is more than
the difference between the two, and it is kept until a run shows a path where they part further.
