UAC interface
=============

The UAC takes one 128-bit ingress bus from the low-PHY FFT and gives one
128-bit egress bus of two 64-bit lanes to the fronthaul MAC. Everything the DU
configures arrives in-band on the ingress bus as typed packets. This document
gives every port, packet, section and status field, and the outcome wherever
two requests can meet on one resource. It is written so that a testbench can
be built from it without reading the RTL.

All ports are synchronous to the rising edge of ``clk``. Bit 0 is the least
significant bit of every field, and a field written ``[a:b]`` sits in bits
``a`` down to ``b`` of the word named.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``clk``
     - 1
     - in
     - The only clock, 1.0 GHz in the functional mode
   * - ``rst_n``
     - 1
     - in
     - Synchronous reset, active low, see `Reset`_
   * - ``in_valid``
     - 1
     - in
     - An ingress beat is present. There is no ready: every beat is taken
   * - ``in_tag``
     - 3
     - in
     - Slice tag of the beat. Slice ``t`` serves tag ``t``
   * - ``in_data``
     - 128
     - in
     - Beat contents
   * - ``out_valid``
     - 1
     - out
     - At least one lane carries a word. Equal to ``out_keep[0] | out_keep[1]``
   * - ``out_keep``
     - 2
     - out
     - ``out_keep[k]`` is set when lane ``k`` carries a word
   * - ``out_last``
     - 2
     - out
     - ``out_last[k]`` marks the last word of a section on lane ``k``
   * - ``out_data``
     - 128
     - out
     - Lane 0 in ``[63:0]``, lane 1 in ``[127:64]``
   * - ``out_ready``
     - 1
     - in
     - The MAC takes the beat. A beat moves at an edge where ``out_valid`` and
       ``out_ready`` are both 1
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable, 0 in the functional mode
   * - ``scan_in``
     - 36
     - in
     - Scan chain inputs, chains ``4s`` to ``4s+3`` in slice ``s``, 32 to 35 in
       the spine
   * - ``scan_out``
     - 36
     - out
     - Scan chain outputs, numbered as ``scan_in``

While ``out_valid`` is 1 and ``out_ready`` is 0, ``out_valid``, ``out_keep``,
``out_last`` and ``out_data`` hold their values. ``out_valid`` never falls
without a transfer. An output lane word whose ``out_keep`` bit is 0 is zero,
and its ``out_last`` bit is 0.

Ingress packets
---------------

Each tag carries its own stream of packets, and the streams of different tags
are independent. A packet is one header beat followed by ``length`` payload
beats of the same tag. Beats of other tags may come between them. A tag
carries at most one beat in eight cycles in normal operation. Faster beats are
taken into the slice's input FIFO, which is described under `Errors and
limits`_.

Header beat
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[127:124]``
     - Type
   * - ``[123:112]``
     - Length, the number of payload beats
   * - ``[111:96]``
     - Sync word, ``16'hC35A``
   * - ``[95:16]``
     - Type fields, below. Unused bits must be sent as 0 and are ignored
   * - ``[15:0]``
     - Check, the XOR of the seven halfwords ``[127:112]`` to ``[31:16]``

A beat is a good header when its sync word matches, its check matches, and
its type's rule below holds. Types that the UAC does not know (0 and 8 to 15)
are good headers when sync and check match, whatever the length, and are
skipped.

.. list-table::
   :header-rows: 1

   * - Type
     - Code
     - Fields
     - Rule for a good header
   * - SYMBOL
     - 1
     - ``[95:88]`` symbol number, ``[87:79]`` start PRB, ``[78:70]`` PRB count
     - count from 1 to 273, start plus count at most 273, length equal to
       12 times count
   * - ROT_LOAD
     - 2
     - ``[95:90]`` group
     - group at most 34, length 2
   * - PRM_LOAD
     - 3
     - ``[95:90]`` group
     - group at most 34, length 2
   * - BUDGET
     - 4
     - ``[95:87]`` budget ``B``
     - length 0
   * - COMMIT
     - 5
     - none
     - length 0
   * - STATUS_REQ
     - 6
     - none
     - length 0
   * - SPINE_CFG
     - 7
     - none
     - length 1

Parsing and hunting
~~~~~~~~~~~~~~~~~~~

Each slice parses its own tag's stream. A parser is either locked or hunting.
After reset it hunts. While hunting, it tests every beat of its tag as a
header. A beat that is not a good header is dropped and counted in
``hunt_beats``. A good header locks the parser and is acted on. While locked,
the parser takes a header, then its ``length`` payload beats, then expects the
next header. It counts payload beats by the header's length only, so a packet
sent short takes the following beats, headers included, as its payload. The
payload beats of a skipped packet are not counted. The check covers the
unused header bits as sent, and nonzero unused bits do not make a header bad.
A header that fails its type's rule while the parser is hunting counts only
in ``hunt_beats``. A beat in a header position that is not a good header is counted
in ``bad_headers`` and in ``hunt_beats``, and the parser hunts again from the
next beat. Configuration is acted on only by a locked parser, and a packet is
acted on only once it is complete, with the one exception of SYMBOL, whose
samples are used as they arrive.

Packet types
~~~~~~~~~~~~

SYMBOL
   Payload is 12 sample beats for each PRB, PRBs in increasing order starting
   at the start PRB, subcarriers 0 to 11 within a PRB. Antenna ``a`` of the
   column has I in ``[32a+31:32a+16]`` and Q in ``[32a+15:32a]``, both signed
   16-bit.

ROT_LOAD
   Two payload beats hold the 4x4 complex rotation matrix of one group. Take
   the 256-bit value ``{beat1, beat0}``. Entry ``M[r][c]`` (output component
   ``r``, antenna ``c``) is the halfword ``k = 4r + c`` at ``[16k+15:16k]``,
   with the signed 8-bit real part in its upper byte and the signed 8-bit
   imaginary part in its lower byte. The value 64 stands for 1.0.

PRM_LOAD
   Two payload beats hold the per-PRB parameters of one group. Take
   ``{beat1, beat0}``. Byte ``j`` at ``[8j+7:8j]`` belongs to component-PRB
   ``j = 4p + r`` (PRB ``p`` of the group, component ``r``). Its upper nibble
   is the exponent offset (0 to 15) and its lower nibble the width floor
   (0 to 15).

BUDGET
   The group budget ``B`` in bits of width. Values above 384 are taken as 384.

COMMIT
   Makes the loads received since the previous COMMIT active, see
   `Configuration banks`_.

STATUS_REQ
   Asks for a status section, see `Status section`_.

SPINE_CFG
   One payload beat. ``[127:112]`` is the eAxC base of this tag's sections.
   The rest of the beat is reserved. The value is taken by the slice and
   applies to every group whose first sample comes after the packet. After
   reset the eAxC base is 0.

Groups
~~~~~~

A group is the PRBs of one SYMBOL packet that share ``PRB div 8``. Group
``g`` of a full 273-PRB symbol holds PRBs ``8g`` to ``8g+7``, so a full symbol
has 34 groups of eight PRBs and group 34 of one PRB. A SYMBOL that starts at
PRB 5 with 10 PRBs has group 0 with PRBs 5 to 7 and group 1 with PRBs 8 to 14.
A group never spans two SYMBOL packets.

In a group, ``p0`` is the PRB offset of its first PRB within the eight
(``first PRB mod 8``) and ``n`` its number of PRBs. Component-PRBs
``j = 4p + r`` with ``p0 <= p < p0 + n`` are present, the others absent.

Configuration banks
~~~~~~~~~~~~~~~~~~~

Each slice keeps, for each of the 35 groups and each of the rotation and
parameter memories, an active bank bit, a loaded bit and a valid bit. The
budget has an active and a shadow register with its own loaded bit.

* ROT_LOAD or PRM_LOAD of group ``g`` writes the bank that is not active for
  ``g`` and sets ``g``'s loaded bit for that memory. A second load of the same
  group before COMMIT overwrites the first.
* BUDGET writes the shadow budget and sets its loaded bit.
* COMMIT flips the active bank of every group whose loaded bit is set, sets
  its valid bit, and clears the loaded bits. If the budget was loaded, the
  shadow budget becomes active. Groups that were not loaded keep the
  configuration they had.
* A load right after COMMIT writes the bank that has just become inactive, so
  it can never reach the committed set.
* The budget also has a valid bit, which COMMIT sets when the budget was
  loaded.
* Reset clears the bank, loaded and valid bits and the budget's loaded and
  valid bits. Memory contents are not cleared, but a group is coded only
  once its matrix, its parameters and the budget have each been committed
  since reset.

A group is coded with the matrix, floors, offsets, budget and eAxC base that
are active when its first sample is parsed. COMMIT is handled in stream order,
so it takes effect for every group whose first sample follows it, and never
for a group already started. A group whose configuration is not valid is
dropped without a section and counted in ``unconfigured_groups``.

Coding
------

This is the arithmetic that the reference model and the RTL share. All values
are integers.

Rotation
   For each subcarrier, rotated component ``r`` is
   ``y[r] = sat16((S + 32) >>> 6)`` separately for the real and imaginary
   parts, where ``S = sum over c of M[r][c] * x[c]`` in full precision
   (complex product, ``re = mr*xr - mi*xi``, ``im = mr*xi + mi*xr``),
   ``>>>`` is an arithmetic shift and ``sat16`` clamps to -32768..32767.

Power and peak
   For each present component-PRB, ``P`` is the sum over its 12 subcarriers of
   ``I*I + Q*Q`` of the rotated samples, and ``L = bitlen(P)`` (0 for ``P`` = 0,
   otherwise ``floor(log2 P) + 1``). The peak ``m`` is the largest of
   ``v < 0 ? -v - 1 : v`` over the 24 values ``v`` (I and Q of 12
   subcarriers).

Allocation
   The group budget is ``Bg = floor(B * n / 8)``. Every present
   component-PRB starts at its width floor. If the floors add up to more than
   ``Bg``, the widths stay at the floors and ``floors_over_budget`` counts the
   group. Only groups that are coded are counted. Such a group is sized by
   its floors, so its section can exceed the size that ``Bg`` implies, up to
   184 words after the header. Otherwise
   ``Bg`` minus the sum of floors steps follow. In each step
   the present component-PRB with the highest priority
   ``L + offset - 2 * width`` among those with width below 15 gains one bit,
   the lowest ``j`` winning a tie. Allocation stops early when every present
   component-PRB is at 15. Absent component-PRBs have width 0.

Exponent
   For width ``w`` from 1 to 15, the exponent is
   ``e = max(0, bitlen(m) - (w - 1))``. For width 0 it is 0.

Quantization
   Each I and Q value ``v`` of a component-PRB of width ``w > 0`` becomes
   ``q = clamp((v + h) >>> e)`` with ``h = 2^(e-1)`` for ``e > 0`` and 0
   otherwise, clamped to ``-2^(w-1) .. 2^(w-1) - 1``, and sent as ``w`` bits in
   two's complement. The sum ``v + h`` is formed without wrap (17 bits), so a
   value near full scale rounds up and then clamps (32767 at width 15 becomes
   16383).

Sections
--------

Each slice turns each group into one section. A section is a run of 64-bit
words on one egress lane, the first of which is the header word.

.. list-table::
   :header-rows: 1

   * - Kind
     - Code
     - Words after the header
   * - DATA
     - 1
     - four side-information words, then the payload
   * - LOST
     - 2
     - none
   * - STATUS
     - 3
     - two counter words

Header word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - DATA
     - LOST
     - STATUS
   * - ``[63:60]``
     - 1
     - 2
     - 3
   * - ``[59:48]``
     - words after the header, ``4 + ceil(24 * sum(width) / 64)``
     - 0
     - 2
   * - ``[47:32]``
     - eAxC id
     - eAxC id
     - eAxC id
   * - ``[31:24]``
     - symbol number
     - symbol of the first lost group
     - 0
   * - ``[23:18]``
     - group
     - first lost group
     - 0
   * - ``[17:15]``
     - ``p0``
     - 0
     - 0
   * - ``[14:11]``
     - ``n``
     - 0
     - 0
   * - ``[10:9]``
     - 0
     - 0
     - 0
   * - ``[8:0]``
     - ``Bg``
     - number of groups lost in the run, 511 for a longer run
     - 0

The eAxC id on the egress is the slice's eAxC base plus the slice index,
modulo 2^16. A DATA section takes the base of its group, a LOST section the
base of the accepted group that carries the run, and a STATUS section the
base that is active when the section is built.

Side information and payload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Side-information word ``k`` (0 to 3) holds component-PRBs ``8k`` to
``8k+7``, most significant byte first: component-PRB ``8k+i`` is at
``[63-8i:56-8i]``, exponent in the upper nibble and width in the lower.
Absent component-PRBs read 0.

The payload is one bit stream, filled most significant bit first. For each
present PRB in increasing order, for each subcarrier 0 to 11, for each
component 0 to 3, the I value and then the Q value of that component-PRB are
appended as ``width`` bits each. The stream is cut into 64-bit words, its
first bit in bit 63 of the first word, and the last word is padded with
zeros.

Status section
~~~~~~~~~~~~~~

STATUS_REQ sets a request that is served after the section the slice is
building or sending, so the status section never splits another section, and
never comes between a LOST section and the DATA section that follows it. A
second request before the first is served is merged with it. A request is
served when the header word of its status section is built, and a later
request asks for a new section. The status section is built once the last
word of the section ahead of it is in the slice's eight-word output FIFO, so
``sections`` may not yet count that section. A group's LOST and DATA sections
are being built from the cycle in which its widths leave the allocator, and a
request that comes earlier is served ahead of them. The counters are read
when the status section is built. To read settled values, send STATUS_REQ
when the slice is idle.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Counter
   * - 0
     - ``[63:48]``
     - ``unconfigured_groups``
   * - 0
     - ``[47:32]``
     - ``floors_over_budget``
   * - 0
     - ``[31:16]``
     - ``input_overflows``
   * - 0
     - ``[15:0]``
     - ``lost_groups``
   * - 1
     - ``[63:48]``
     - ``bad_headers``
   * - 1
     - ``[47:32]``
     - ``hunt_beats``
   * - 1
     - ``[31:16]``
     - ``alloc_cycles_max``
   * - 1
     - ``[15:0]``
     - ``sections``

Every counter is 16 bits, counts up from 0 after reset and stops at 65535.
``alloc_cycles_max`` is the largest number of cycles that one allocation has
taken, from the cycle in which the allocator takes up the group, its
estimates complete and the previous group's widths taken, to the cycle in
which its widths are ready. It is an implementation figure and is
not predicted by the reference model. ``sections`` counts a DATA or LOST
section when its last word leaves the slice.

Egress
------

The egress carries two lanes. Each lane carries whole sections, one at a
time, so no word of another section comes between the words of a section on
its lane. A lane can carry no word (``out_keep[k]`` at 0) in beats inside a
section. A section starts on whichever lane is free first, and the two lanes
move together, so two sections of the same slice can leave in either order. A
DU matches sections by their header fields, not by their order. A slice
builds its sections in stream order, and its sections are given lanes in that
order.

Partition ports
---------------

Each slice ``u_sliceS`` connects to the spine only through these ports, all
on its spine-facing edge. Every input is registered at the slice's pins and
every output comes from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``clk``, ``rst_n``
     - 1
     - in
     - Clock, and the reset already pipelined by the spine
   * - ``bc_valid``, ``bc_data``
     - 1, 128
     - in
     - The slice's own ingress beats, tag already decoded
   * - ``ret_valid``, ``ret_last``, ``ret_data``
     - 1, 1, 64
     - out
     - Section words toward the merge
   * - ``ret_credit``
     - 1
     - in
     - Credit pulses from the merge
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 4, 4
     - in, in, out
     - Scan

The return bus carries each section as its header word (the descriptor)
followed by the words after it. The descriptor is the header word of
`Header word`_ with the slice's eAxC base in ``[47:32]``. The merge adds the
slice index when it writes the header to a lane. ``ret_last`` is set on the
last word of each section, which for LOST is the descriptor itself.

Credits work as follows.

1. After reset the slice holds one descriptor credit, for its descriptor
   slot in the merge.
2. Sending a descriptor uses the descriptor credit.
3. The merge grants the descriptor a lane, and its first ``ret_credit`` pulse
   after the descriptor returns the descriptor credit.
4. The merge then sends exactly as many further pulses as the descriptor's
   word count, each against a free entry of the lane's buffer. Each pulse lets
   the slice send one word.
5. The slice sends the next descriptor only after the last word of the
   section. A pulse is never owed from one section to the next.

Without contention, a word takes four cycles from the slice's output register
to the egress register, and a beat takes four cycles from the ingress port to
the slice's input register, for every slice.

Errors and limits
-----------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Counter
   * - A beat in a header position that is not a good header
     - The parser hunts from the next beat
     - ``bad_headers``, ``hunt_beats``
   * - A beat that arrives while hunting and is not a good header
     - Dropped
     - ``hunt_beats``
   * - A group whose matrix, parameters or budget have not been committed since
       reset
     - Dropped, no section. It neither ends nor joins a run of lost groups
     - ``unconfigured_groups``
   * - Floors that add up to more than ``Bg``
     - Widths stay at the floors
     - ``floors_over_budget``
   * - A beat that finds the slice's input FIFO (eight beats) full
     - The beat is dropped. The parser meets the drop at its place in the
       stream: the beats before it are used normally, and from the next beat
       on the parser hunts, counting each beat in ``hunt_beats`` until a good
       header. A group already started is finished with zero samples in place
       of those not received, and keeps its section. A configuration packet
       abandoned this way is not acted on
     - ``input_overflows``, one count per dropped beat. A dropped beat counts
       in no other counter
   * - A group whose first sample finds too little room in the SMP ring for all
       of its words, or three earlier groups of its slice still waiting for
       the allocator
     - The whole group is dropped. Consecutive dropped groups form one run,
       which is sent as one LOST section just ahead of the next accepted
       group's DATA section. The SMP ring holds 256 words, and a group takes
       3 + 12n of them. A group's words are freed as its section is built:
       the header and parameter words with its DATA header word, and each
       sample word as it is read for packing. A group without payload frees
       all of its sample words at once, with its last side-information word
     - ``lost_groups``

A run of lost groups that is still open, because no group has been accepted
since, is visible only in ``lost_groups`` until the next group is accepted.

Reset
-----

``rst_n`` is synchronous and active low. It must be held low for at least 16
consecutive cycles. A reset clears every control register of the spine and of
all eight slices: parsers hunt, FIFOs, stations, lane buffers and the egress
register are empty, credits return to their start values, configuration bank
and loaded bits are cleared, counters are 0 and the eAxC base is 0. It does
not clear the SRAMs.

``in_valid`` is ignored in every cycle in which ``rst_n`` is 0. The first
ingress beat that is taken is the one presented in the first cycle in which
``rst_n`` is 1, and it may be a header.

The reset reaches the egress through the spine's reset pipeline, three
registers from the south pins to the north end, and the egress register bank
clears one edge later. ``out_valid`` can therefore stay 1 at the first four
edges that sample ``rst_n`` low, and a transfer at one of those edges is a
normal transfer of a word of a section that the reset then cuts. From the
fifth such edge on, ``out_valid`` is 0, and it stays 0 until the first
section built after reset. With the minimum reset of 16 cycles, the egress is
empty for at least 12 cycles before ``rst_n`` rises.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A configuration write and a group's read of the same memory in one cycle
     - The write goes first. A group that starts right after a load reads the
       new word, if that load was committed
   * - COMMIT while groups are in flight
     - Groups already started keep their configuration. COMMIT applies from
       the next group's first sample
   * - ROT_LOAD or PRM_LOAD right after COMMIT
     - Written to the inactive bank, no effect until the next COMMIT
   * - SPINE_CFG while groups of the same tag are in flight
     - Groups already started keep their eAxC base
   * - Two descriptors waiting for a lane
     - The oldest descriptor is granted first. Descriptors that arrived in the
       same cycle are granted in round-robin order of slice index
   * - Both lanes free and one descriptor waiting
     - Lane 0 is taken
   * - A ring write that finds the ring full
     - Cannot happen: a group's room is checked and reserved at its first
       sample
   * - STATUS_REQ while a section is being built or sent
     - The status section follows that section
   * - ``rst_n`` falling in the middle of a packet or a section
     - The packet and the section are lost. After reset the parser hunts,
       and the egress starts with a new header word. Sections built before
       the reset may be cut or missing, and nothing configured before it is
       used after it

Size
----

The tables give the cells of each unit after synthesis at 1.0 GHz and SS,
with the flow's own settings. The flow keeps every module through synthesis,
so each unit has a count of its own. Clock gates count with the unit that
holds them, and each SRAM counts as one cell beside its read register. The
partition instances are black boxes at the top and are left out of its
count. The tables are written by ``scripts/unit_cells.sh``, which runs the
synthesis stage of each level into a folder of its own and adds up its
report by module.

.. Tables written by scripts/unit_cells.sh from the synthesis reports of both levels.
.. The spare rows below each flow's count come from the placement stage, not from the script.

.. list-table:: Partition cells after synthesis, LANES = 2
   :header-rows: 1

   * - Unit
     - Module
     - Instances
     - Cells
     - Share
   * - Pin register and input FIFO
     - ``uac_slice_ingress``
     - 1
     - 3,828
     - 7.6%
   * - Parser
     - ``uac_slice_parser``
     - 1
     - 1,653
     - 3.3%
   * - Configuration banks and memory ports
     - ``uac_slice_config``
     - 1
     - 2,175
     - 4.3%
   * - Rotation array, sample buffer and coefficients
     - ``uac_slice_rotator``
     - 1
     - 2,895
     - 5.7%
   * - Rotation lane
     - ``uac_slice_rotation_lane``
     - 2
     - 9,522
     - 18.9%
   * - Estimator
     - ``uac_slice_estimator``
     - 1
     - 4,061
     - 8.1%
   * - Ring writer
     - ``uac_slice_ring_writer``
     - 1
     - 1,257
     - 2.5%
   * - Estimate buffers
     - ``uac_slice_estimates``
     - 1
     - 3,011
     - 6.0%
   * - Allocator
     - ``uac_slice_allocator``
     - 1
     - 5,711
     - 11.3%
   * - Section builder and ring reader
     - ``uac_slice_section``
     - 1
     - 3,883
     - 7.7%
   * - Quantizer
     - ``uac_slice_quantizer``
     - 1
     - 3,629
     - 7.2%
   * - Packer
     - ``uac_slice_packer``
     - 1
     - 4,933
     - 9.8%
   * - Output FIFO and credits
     - ``uac_slice_return``
     - 1
     - 1,953
     - 3.9%
   * - Memory macro and read register
     - ``uac_sram``
     - 3
     - 1,632
     - 3.2%
   * - Front-end glue
     - ``uac_slice_frontend``
     - 1
     - 128
     - 0.3%
   * - Back-end glue
     - ``uac_slice_backend``
     - 1
     - 146
     - 0.3%
   * - Partition glue
     - ``uac_slice``
     - 1
     - 25
     - 0.0%
   * - Total
     -
     -
     - 50,442
     -
   * - Flow's count
     -
     -
     - 50,442
     -
   * - Spare cells, added after global placement
     - ``spare_*``
     - 40 clusters
     - 760
     - 1.5%

.. list-table:: Spine cells after synthesis, without the 8 partition instances
   :header-rows: 1

   * - Unit
     - Module
     - Instances
     - Cells
     - Share
   * - Reset pipeline
     - ``uac_reset_pipeline``
     - 1
     - 6
     - 0.1%
   * - Ingress register
     - ``uac_ingress``
     - 1
     - 265
     - 2.5%
   * - Trunk station
     - ``uac_trunk_station``
     - 1
     - 264
     - 2.5%
   * - Pair tap
     - ``uac_pair_tap``
     - 4
     - 1,063
     - 9.9%
   * - Scan station
     - ``uac_scan_station``
     - 5
     - 256
     - 2.4%
   * - Return station
     - ``uac_return_station``
     - 8
     - 1,072
     - 10.0%
   * - Section merge
     - ``uac_merge``
     - 1
     - 6,455
     - 60.3%
   * - Egress bank and skid buffer
     - ``uac_egress``
     - 1
     - 1,316
     - 12.3%
   * - Egress select
     - ``uac_egress_select``
     - 1
     - 11
     - 0.1%
   * - Spine glue
     - ``uac``
     - 1
     - 5
     - 0.0%
   * - Total
     -
     -
     - 10,713
     -
   * - Flow's count
     -
     -
     - 10,713
     -
   * - Spare cells, added after global placement
     - ``spare_*``
     - 60 clusters
     - 1,140
     - 10.6%

Each level's total is the count that the flow reports for the same RTL. The
spine came to 11,451 cells before the egress bank took its load enable from
a clock gate (``top-18``), which replaced a select at each of the 133 bank
flops.

The spare cells are not in the synthesized netlist. The flow adds them in
clusters of 19 after global placement, as the integration notes describe, so
their row stands below the flow's count and its share is taken against the
synthesized total.

The first plan estimated a partition at 24,000 cells and the spine at
10,000, and its allocator by search at 5,500. Synthesis gives 50,442 and
11,451, so the plan now counts on about 50,000 cells for the partition and
11,500 for the spine. The allocator is the only unit with an estimate of its
own, and the other units were counted only in the level's total, so for them
the list says what makes each one large:

* The allocator exceeds its 5,500 by about 4% (5,711 cells), because every
  search step works out the width of all 32 component-PRBs at the trial
  threshold and adds them up, and 763 flops hold each component-PRB's
  reach, floor, count and peak.
* The two rotation lanes (4,761 cells each) are the largest unit, because
  each holds the three real multipliers of a complex product of a 16-bit
  sample by an 8-bit coefficient, split by coefficient nibble, and the
  accumulator of a four-term complex sum.
* The rotation array around them (2,895 cells) is mostly registers: 917 flops
  for the two-entry sample buffer and the double-buffered 4x4 coefficient
  matrix.
* The estimator (4,061 cells) squares and sums I and Q of four components
  over each PRB and keeps their peaks, with 808 XOR and adder cells.
* The estimate buffers (3,011 cells) are three buffers of 32 estimates, 994
  flops.
* The pin register and input FIFO (3,828 cells) hold nine beats of 128 bits,
  1,195 flops, and test each beat as a header on its way in.
* The packer (4,933 cells) joins eight fields of up to 15 bits into one chunk
  and places it behind the bits it holds, which takes wide shifters.
* The quantizer (3,629 cells) rounds, shifts and saturates eight fields a
  cycle, all in shifters and comparators.
* The section builder and ring reader (3,883 cells) hold the result buffer
  of widths and exponents and count the payload bits, 595 flops.
* The output FIFO (1,953 cells) holds eight 65-bit words, 607 flops.
* The configuration unit (2,175 cells) keeps the bank, loaded and valid bits
  of every group and both budgets, 551 flops.
* Each memory wrapper (544 cells) is its macro and a 128-bit read register
  with its enable.
* The parser (1,653 cells) and the ring writer (1,257 cells) are mostly
  control, with 273 and 205 flops.
* At the top the section merge (6,469 cells) is more than half the spine,
  because it holds eight 64-bit descriptor slots and two lane buffers of
  eight 65-bit entries, 1,842 flops.
* The egress bank and its skid buffer (1,316 cells) hold the output beat
  and two skid entries, 402 flops.
* The pair taps, return stations, trunk station and ingress register are a
  register stage each on their bus, about two cells a bit.
