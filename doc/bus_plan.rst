Spine bus plan
==============

The spine is a 40 um wide column of registers and wires between the two rows of
partitions. It carries the ingress broadcast up to the four pair taps, the
eight returns up to the section merge, the credits back down to the slices,
the reset, the slices' scan chains and the egress at the north edge. Every bus
is cut into register-to-register hops by stations, so that no hop depends on
where a slice sits, and every slice sees the same number of stages. The merge
no longer sits in the spine. It has a strip of its own across the whole die
between the last pair and the egress bank, because in the spine its crossbar
overflowed vertically by some 24,000 tracks at global route.

The floorplan is made by query from the partition's abstract, so its figures
move with the partition's outline and pins. The positions below are those that
``flow/top/floorplan.tcl`` prints for the fixed outline of 103.68 x 207.36 um
(``make top-floorplan``), and the hop lengths follow from them. Repeaters,
layers as routed and slack come from the routed top. The proof of this plan is
flat timing with extracted parasitics across both levels at every instance
(``scripts/flat_timing.sh``), whose figures are recorded in the run records, see
``runs/README.rst``.

Floorplan
---------

The partitions stand in four pairs, pair 0 in the south, with even slices west
in orientation ``MY`` and odd slices east in ``R0``. The pins of every
partition therefore face the spine.

.. list-table:: Floorplan rules and figures
   :header-rows: 1

   * - Item
     - Rule
     - Figure
   * - Pair gap
     - 8.64 um, the least common multiple of the row height (0.27 um) and the
       M4 and M6 track pitches (0.048 and 0.064 um), so that every partition
       sits on a row and its pins on the top's tracks
     - pair ``p`` from 25.92 + 216 ``p`` um
   * - Die width
     - two partitions, a 40 um spine, and 3.24 um at each side for the core
       inset (1.08 um) and the row halo (2.16 um)
     - 253.84 um
   * - Die height
     - four pairs, three gaps, 25.92 um in the south, the merge strip
       (``MERGE_STRIP`` in ``flow/top/layout.mk``) and 22.14 um in the north
     - 963.90 um
   * - Merge strip
     - the whole core width between the top of pair 3 and the egress bank
     - 60.48 um, y 881.55 to 939.60 um
   * - East partitions
     - spine centre plus 20 um, on the 1.728 um grid that the site and all
       vertical tracks share
     - x 146.88 to 250.56 um
   * - West partitions
     - mirror image of the east copies about the spine's centre line, on the
       site grid
     - x 3.24 to 106.92 um
   * - Spine
     - between the partitions, with a row halo of 2.16 um at each edge
     - x 106.92 to 146.88 um, 39.96 um

A first merge strip of 25.92 um still overflowed at global route, and the strip
was widened to 60.48 um.

A partition's ``bc_*`` pins lie 63.6 to 90.7 um above its lower edge, its
``ret_*`` pins 123.2 to 129.4 um, ``ret_credit`` at 129.5 um, ``rst_n`` at
103.7 um and its scan pins between 8.1 and 134.8 um (release 1.2, runs
``clean-07`` and ``clean-09``, whose LEFs are equal; the
pin placer follows the netlist, and release 1.1 had 52.1 to 88.0 um,
123.2 to 132.5 um, 132.6 um and 3.3 to 134.8 um). Both copies of a pair
share these heights, since ``MY`` mirrors only in x.

The station fences are exclusive placement regions. Inside the spine they use
three strips: the west strip (x 109.6 to 120.4 um) for the even slices' return
stations and the slice reset stage, the centre strip (x 122.6 to 131.2 um) for
the broadcast stations, and the east strip (x 133.4 to 144.2 um) for the odd
slices' return stations. The south and egress fences span all three, and the
merge fence spans the core.

Stations
--------

.. list-table:: Station positions (fence, y in um)
   :header-rows: 1

   * - Station
     - Unit
     - Strip
     - y
     - Rule
   * - Ingress register, first reset stage, south scan stage
     - ``u_ingress``, ``u_reset``, ``u_scan_south``
     - whole spine
     - 1.1 to 9.5
     - At the south pins
   * - Trunk station
     - ``u_trunk``
     - centre
     - 361.0 to 383.7
     - Halfway from the south end of the core to tap 3
   * - Pair taps 0 to 3, with their scan stages
     - ``u_tap0`` to ``u_tap3``
     - centre
     - 78.0 to 113.7, then every 216 um
     - Spanning the pair's ``bc_*`` pins
   * - Slice reset stage
     - ``u_reset``
     - west
     - 481.4 to 482.5
     - Middle of the core
   * - Return stations, pairs 0 to 3
     - ``u_return0`` to ``u_return7``
     - west (even), east (odd)
     - 527.6 to 536.8, then every 108 um
     - Halfway from the slice's ``ret_*`` pins to the merge strip's centre
       line (910.6)
   * - Section merge
     - ``u_merge``
     - merge strip
     - 881.6 to 939.6
     - Between pair 3 and the egress bank
   * - Egress bank, north reset stage
     - ``u_egress``, ``u_reset``
     - whole spine
     - 939.9 to 962.8
     - At the ``out_*`` and ``out_ready`` pins

The trunk station is not at the die's centre (482 um) but about 110 um further
south. That way the two hops of the ingress path are equal (367 and 372 um)
instead of 477 and 262 um. The tap flops line up with their pins.

Each return station halves its slice's route to the merge. The stations of
the two copies of a pair stand at the same height, 108 um apart from pair to
pair, and the longest return hop is that of pair 0 (378 um each way).

Layers
------

Partitions route on M1 to M6 and the top on M2 to M7, while M8 and M9 carry
the top's power mesh. The top's pins at the south and north edges are on M5
and M7. The partitions' signal and clock pins are on M4 along their spine
edge, and their only M6 pins are the supply pins.

The top's M7 power straps run over the whole die, 0.544 um wide in pairs
0.8 um apart at a pitch of 10.8 um, and land on the partitions' M6 supply
pins. Their offset is computed from the die so that the gap between two strap
pairs, 8.9 um or 139 M7 tracks, lies on the spine's centre line above the
centre strip. The M8 and M9 straps (1.6 um at 8.64 um) carry no signals.
Inside the spine the M1 and M2 rails follow the rows.

The first plan put the broadcast on M7 in that gap, the returns and credits
on M5, the reset on M7 and the scan routes on M5. The flow binds no net to a
layer, and the global router puts the long vertical runs on M3 and M5 (the
broadcast takes under 2% of its vertical wire on M7). Every bus meets setup
at every copy on those layers in flat timing, so the plan no longer keeps
the M7 lane. The gap on the centre line carries the clock's trunk. The table
below gives each hop's wire by layer and its repeaters as routed. It is
written by ``scripts/bus_layers.py`` (``make bus-layers``) from the routed
top of run ``top-17``.

.. Written by scripts/bus_layers.py from 6_final.odb. Run it again rather than edit this table.

Repeaters are the buffers and inverters between the two registers of a hop. The inverter on a flop's QN output
belongs to the register and is not counted.

.. list-table:: Spine buses as routed
   :header-rows: 1

   * - Bus
     - Hop
     - Nets
     - M2 (um)
     - M3 (um)
     - M4 (um)
     - M5 (um)
     - M6 (um)
     - M7 (um)
     - Vertical on planned layer
     - Repeaters a path, mean
     - Repeaters a path, max
   * - broadcast
     - in_* pins to ingress register
     - 132
     - 1,515.5
     - 2,010.5
     - 1,831.8
     - 1,193.6
     - 476.4
     - 572.9
     - 15.2% on M7
     - 7.96
     - 9
   * - broadcast
     - ingress register to trunk station
     - 132
     - 3,560.4
     - 40,306.5
     - 1,261.9
     - 9,268.3
     - 62.0
     - 570.2
     - 1.1% on M7
     - 3.49
     - 6
   * - broadcast
     - trunk station to pair taps
     - 132
     - 6,436.8
     - 75,513.9
     - 1,336.6
     - 9,770.9
     - 16.9
     - 194.5
     - 0.2% on M7
     - 3.85
     - 9
   * - broadcast
     - pair tap to bc_* pins
     - 520
     - 1,834.0
     - 5,097.6
     - 21,006.8
     - 68.6
     - 8.0
     - 0.0
     - 0.0% on M7
     - 0.00
     - 0
   * - broadcast
     - all hops
     - 916
     - 13,346.9
     - 122,928.6
     - 25,437.0
     - 20,301.3
     - 563.2
     - 1,337.6
     - 0.9% on M7
     - 1.96
     - 9
   * - return
     - ret_* pins to return station
     - 528
     - 4,863.3
     - 102,591.1
     - 2,805.1
     - 11,658.8
     - 0.0
     - 0.0
     - 10.2% on M5
     - 1.76
     - 5
   * - return
     - return station to merge
     - 528
     - 10,358.6
     - 88,746.6
     - 2,790.5
     - 19,025.9
     - 31.1
     - 13.4
     - 17.7% on M5
     - 2.01
     - 5
   * - return
     - all hops
     - 1,056
     - 15,221.9
     - 191,337.7
     - 5,595.6
     - 30,684.7
     - 31.1
     - 13.4
     - 13.8% on M5
     - 1.95
     - 5
   * - credit
     - merge to return station
     - 8
     - 150.8
     - 1,216.7
     - 24.9
     - 400.4
     - 0.0
     - 0.0
     - 24.8% on M5
     - 1.62
     - 3
   * - credit
     - return station to ret_credit pin
     - 8
     - 40.8
     - 1,069.6
     - 25.6
     - 1,107.1
     - 0.0
     - 0.0
     - 50.9% on M5
     - 0.50
     - 2
   * - credit
     - all hops
     - 16
     - 191.6
     - 2,286.3
     - 50.5
     - 1,507.5
     - 0.0
     - 0.0
     - 39.7% on M5
     - 1.06
     - 3
   * - reset
     - rst_n pin to first stage and ingress register
     - 1
     - 17.8
     - 22.9
     - 1.5
     - 0.2
     - 1.9
     - 0.0
     - 0.2% on M7
     - 7.50
     - 8
   * - reset
     - first stage to slice stage
     - 1
     - 45.0
     - 481.7
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0% on M7
     - 9.00
     - 9
   * - reset
     - slice stage to rst_n pins and north stage
     - 1
     - 37.2
     - 1,078.6
     - 170.8
     - 211.9
     - 0.0
     - 0.0
     - 0.0% on M7
     - 3.22
     - 8
   * - reset
     - north stage to merge and egress bank
     - 1
     - 92.0
     - 152.4
     - 39.4
     - 40.8
     - 0.0
     - 0.0
     - 0.0% on M7
     - 4.77
     - 7
   * - reset
     - all hops
     - 4
     - 192.0
     - 1,735.6
     - 211.7
     - 252.8
     - 1.9
     - 0.0
     - 0.0% on M7
     - 4.74
     - 9
   * - scan
     - scan pins and south scan stage, both ways
     - 64
     - 600.9
     - 631.9
     - 683.9
     - 298.4
     - 168.0
     - 76.2
     - 29.6% on M5
     - 4.48
     - 9
   * - scan
     - south scan stage and tap scan stages, both ways
     - 64
     - 2,017.1
     - 21,861.6
     - 409.1
     - 4,193.6
     - 9.2
     - 197.8
     - 16.0% on M5
     - 4.06
     - 10
   * - scan
     - tap scan stage and scan pins of the slices, both ways
     - 64
     - 598.7
     - 1,906.0
     - 486.8
     - 80.3
     - 0.0
     - 0.0
     - 4.0% on M5
     - 0.02
     - 1
   * - scan
     - all hops
     - 192
     - 3,216.6
     - 24,399.5
     - 1,579.8
     - 4,572.3
     - 177.3
     - 274.0
     - 15.6% on M5
     - 2.85
     - 10
   * - egress
     - merge lanes to egress bank
     - 132
     - 602.4
     - 2,529.7
     - 136.7
     - 68.7
     - 0.0
     - 0.0
     - not planned
     - 0.77
     - 4
   * - egress
     - registered ready to merge
     - 1
     - 25.7
     - 60.2
     - 8.8
     - 17.6
     - 0.0
     - 0.0
     - not planned
     - 1.43
     - 2
   * - egress
     - out_ready pin to egress bank
     - 1
     - 39.5
     - 11.9
     - 20.3
     - 24.3
     - 43.6
     - 5.3
     - not planned
     - 2.36
     - 3
   * - egress
     - egress bank to out_* pins
     - 133
     - 2,183.6
     - 1,167.3
     - 3,377.2
     - 418.8
     - 1,790.9
     - 230.4
     - not planned
     - 1.00
     - 1
   * - egress
     - all hops
     - 267
     - 2,851.2
     - 3,769.1
     - 3,543.0
     - 529.3
     - 1,834.5
     - 235.8
     - not planned
     - 0.87
     - 4

Repeaters
---------

With ``BUFx8_ASAP7_75t_R`` every 150 um, the kit's M7 gives about 0.6 ps/um at
the slow corner (``doc/budgets.rst``). A spine hop from one station to the
next has about 830 ps for its route after clock-to-output, setup, uncertainty
and skew, which is some 1,380 um, so every hop below fits with room. The
counts in the tables are those of one buffer every 150 um. The flow's design
and timing repair insert the real ones, and the routed database holds them.

Buses
-----

Broadcast
~~~~~~~~~

The broadcast is 132 wires, the 128 data bits and 3-bit tag of the
requirements' 131-bit broadcast plus its valid. Each pair tap decodes the tag
into one ``bc_valid`` for each of its slices and drives one ``bc_data`` for
both.

.. list-table::
   :header-rows: 1

   * - Hop
     - Length (um)
     - Repeaters
   * - ``in_*`` pins to ingress register
     - 5
     - port buffer
   * - Ingress register to trunk station
     - 367
     - 2
   * - Trunk station to taps 0 to 3, one net tree per bit
     - 276, 60, 156, 372
     - 1, 0, 1, 2
   * - Tap to both slices' ``bc_*`` pins
     - 16 to 24 across, under 4 north-south
     - none

Returns
~~~~~~~

Each slice returns 66 wires (``ret_valid``, ``ret_last`` and 64 data bits).

.. list-table::
   :header-rows: 1

   * - Hop
     - Length (um), pairs 0 to 3
     - Repeaters
   * - ``ret_*`` pins to return station
     - 378, 270, 162, 54, plus 3 to 14 across
     - 2, 1, 1, 0
   * - Return station to the merge strip's centre line
     - 378, 270, 162, 54, plus up to 125 across the strip
     - 2 or 3, 1 or 2, 1, 0 or 1

Credits
~~~~~~~

Each slice has one credit wire. It leaves the merge's ``ret_credit`` register
and passes the same return station as the slice's words, in the other
direction.

.. list-table::
   :header-rows: 1

   * - Hop
     - Length (um), pairs 0 to 3
     - Repeaters
   * - Merge to return station
     - as the second return hop
     - as the second return hop
   * - Return station to ``ret_credit`` pin
     - 378, 270, 162, 54, plus 3 to 14 across
     - 2, 1, 1, 0

Reset
~~~~~

.. list-table::
   :header-rows: 1

   * - Hop
     - Length (um)
     - Repeaters
   * - ``rst_n`` pin to first stage and ingress register
     - 5
     - port buffer
   * - First stage to slice stage
     - 477
     - 3
   * - Slice stage to the eight ``rst_n`` pins, one tree
     - 352, 136, 80, 296 (pairs 0 to 3), plus 3 to 30 across the spine
     - 2, 1, 0, 2
   * - Slice stage to north stage
     - 469
     - 3
   * - North stage to merge and egress bank
     - up to 60 north-south and 125 across the merge strip
     - 1

Scan
~~~~

The 32 slice chains run 32 wires each way between the south pins and the
taps. The spine's own chains 32 to 35 start and end among the flops south of
the partitions and have no long hop.

.. list-table::
   :header-rows: 1

   * - Hop
     - Length (um)
     - Repeaters
   * - ``scan_in`` pins to south scan stage, and back to ``scan_out``
     - 5
     - port buffer
   * - South scan stage to tap scan stage, and back
     - 91, 307, 523, 739 (pairs 0 to 3)
     - 0, 2, 3, 4
   * - Tap scan stage to slice scan pins, and back
     - 20 across, up to 85 north-south
     - 0 or 1

Egress
~~~~~~

The egress bank sits right above the merge strip. Its two lanes of 65 bits
take words from the merge's lane registers, and its registered ready goes back
to the merge, each hop under 60 um north-south and up to 125 um across the
strip. ``out_ready`` drives the load enable of the 133 bank flops from its pin
through an input buffer and two gates to the enable of the clock gate over the
bank's leaves (since ``top-18``), and selects the next state of the five
skid-control flops in a kept module (``uac_egress_select``, since
``top-19``). Before, a buffer tree took it to a select at each bank flop,
which missed setup at SS. In ``top-20`` the gate sits 12 um from the pin.

Feedthrough
~~~~~~~~~~~

No bus passes through a partition. Every partition pin connects to a station
in the spine (its pair tap, its return station, the slice reset stage or the
tap's scan stage), and no partition has a pin that it passes on. The top may
route over a partition on M7, between the power straps, which uses no
partition resource and needs no pin.

Latency
-------

.. list-table:: Stages from port to slice and back
   :header-rows: 1

   * - Path
     - Registers
     - Cycles
   * - ``in_*`` to a slice's input register
     - ingress, trunk, pair tap, slice input register
     - 4
   * - Slice output register to the egress bank
     - return station, lane buffer, merge lane register, egress bank
     - 4
   * - ``rst_n`` to a slice's own reset register
     - first stage, slice stage, slice reset register
     - 3
   * - ``rst_n`` to the egress bank
     - first stage, slice stage, north stage, egress bank
     - 4
   * - ``scan_in`` to a slice chain, and back to ``scan_out``
     - south scan stage, tap scan stage
     - 2 each way

Open points
-----------

* The first reset hop (477 um), the hop from the slice stage to the north
  stage (469 um) and the return hops of pair 0 (378 um) are longer than the
  architecture's guide of about 370 um. They keep most of the cycle, and the
  flat run checks them.
* The return stations are centred on the merge strip's centre line, not on
  the lane buffers. The merge's placed cells can stand up to 125 um across
  the strip from a station's column.
