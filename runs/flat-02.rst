flat-02: flat timing of slice-13 and top-15
===========================================

``scripts/flat_timing.sh --jobs 2`` at ``b456d7e`` with the flow's final
netlists and SPEFs of both levels (``6_final.v`` and ``6_final.spef`` of
``base_eco``, one RC set for both corners), the top's SDC of each mode with
propagated clocks, SS for setup and hold and FF for hold. Every driver was
annotated. A first try took the sign-off command's netlist and SPEFs by
default, and left 403,900 drivers unannotated, since the names did not
match. The script failed that try on its own annotation check, and it was
stopped.

The port delays count from the register nearest the mean of all 73,511
registers (744.6 ps at SS, 501.8 ps at FF), while the top's own sign-off
takes the mean of the spine's 3,695 (778.5 and 534.3 ps). The partitions'
registers sit about 34 ps earlier than the spine's at SS, because the top
balances each partition to the 364 ps of ``max_clock_tree_path`` in its
view, and the mean of its registers is 321 ps. So the egress outputs miss
setup here, and ``out_ready`` misses hold by more than at the top alone.


Results
-------

=====  ======  =====  ========  ========  =================
Mode   Corner  Check  WNS (ps)  TNS (ps)  Failing endpoints
=====  ======  =====  ========  ========  =================
func   SS      setup  -28.94    -186.42   20
func   SS      hold   -89.86    -4801.39  180
func   FF      hold   -99.32    -9245.04  349
shift  SS      setup  5487.33   0.00      0
shift  SS      hold   -89.86    -4801.39  180
shift  FF      hold   -99.32    -9243.91  348
=====  ======  =====  ========  ========  =================

Worst path through each bus at each partition pin, slack in ps.

func SS setup:

=========  =======  =======  =======  =======  =======  =======  =======  =======
Bus        slice 0  slice 1  slice 2  slice 3  slice 4  slice 5  slice 6  slice 7
=========  =======  =======  =======  =======  =======  =======  =======  =======
broadcast  511.2    509.9    509.9    501.6    513.1    512.7    501.6    500.5
return     338.0    303.3    523.6    497.9    588.7    601.4    601.0    641.3
credit     272.1    383.3    383.8    334.4    480.3    505.6    563.2    584.9
reset      65.8     65.5     308.5    311.7    394.9    446.4    243.4    192.8
scan_in    600.2    607.7    554.5    533.2    579.1    594.1    526.5    520.7
scan_out   478.2    445.7    667.7    694.8    618.4    594.8    656.6    677.0
=========  =======  =======  =======  =======  =======  =======  =======  =======

func SS hold:

=========  =======  =======  =======  =======  =======  =======  =======  =======
Bus        slice 0  slice 1  slice 2  slice 3  slice 4  slice 5  slice 6  slice 7
=========  =======  =======  =======  =======  =======  =======  =======  =======
broadcast  81.5     83.4     168.3    170.4    153.8    141.6    155.3    155.6
return     183.1    243.5    88.3     78.5     43.0     28.7     23.1     24.4
credit     393.5    298.9    334.4    373.8    254.2    231.5    175.8    161.2
reset      540.8    541.8    391.2    391.3    320.1    270.7    444.6    493.0
scan_in    60.4     66.0     146.3    152.4    132.6    123.4    157.7    159.6
scan_out   196.2    205.0    30.3     29.7     95.1     131.4    42.6     23.3
=========  =======  =======  =======  =======  =======  =======  =======  =======

func FF hold:

=========  =======  =======  =======  =======  =======  =======  =======  =======
Bus        slice 0  slice 1  slice 2  slice 3  slice 4  slice 5  slice 6  slice 7
=========  =======  =======  =======  =======  =======  =======  =======  =======
broadcast  48.4     50.2     62.8     62.6     78.1     66.8     54.1     54.4
return     75.6     118.7    55.4     48.0     -0.1     -0.3     -0.7     -6.1
credit     277.5    206.3    202.2    230.8    147.8    130.6    80.1     62.3
reset      403.3    404.6    227.8    224.4    180.6    157.9    263.5    285.8
scan_in    43.3     59.6     58.9     57.9     72.6     61.2     67.9     65.7
scan_out   42.2     35.3     -4.9     -2.9     0.1      27.0     -4.4     -5.2

Every bus meets setup at every copy, with 65 ps or more (the reset) to
spare. Hold at FF fails on the return bus of slices 4 to 7 (-6.1 ps at
worst, slice 7) and on ``scan_out`` of slices 2, 3, 6 and 7 (-5.2 ps at
worst). Both buses are launched inside the partition, whose registers run some
34 ps ahead of the spine's here, so the spine's capture registers see the
data that much early. Balancing each partition to the mean arrival of its
own registers, and not to its latest, would take that offset out of every
bus. The mode ``shift`` gives the same hold figures.
