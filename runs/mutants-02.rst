mutants-02: a reset inside the allocator's walk
===============================================

mutants-01 left the catch of ``floors_fit_ge`` resting on the power-up
state, on the grounds that the fault shows only in a slice's first
allocation after power-up. That was not the whole cause. ``left`` has no
reset, and a reset between ``TIES`` and the end of the walk returns the
state machine to ``IDLE`` with ``left`` at the bits not yet handed out. The
first group after it whose floors add up to exactly ``Bg`` then takes its
payload length from that value, whatever the power-up state was.

The fix is in the stimulus and the test. The ``reset`` case gets a third
stretch: group 5 on every tag with all 32 component-PRBs tied at ``B`` =
383, so the walk hands out 31 bits one a cycle, the tags 16 cycles apart,
a reset 87 cycles after the middle of the last samples of tags 3 and 4, and
then group 7 with floors that fill ``B`` = 384 as every slice's first group.
The case's earlier lines and expected words are unchanged (the old files
are a prefix of the new ones, except the old end line). ``tests/port_mutants``
now also makes every listed run from an all-zero power-up state
(``+verilator+rand+reset+0``, without ``+random_start``), where the control
must pass and the mutant must fail.

``tests/port_mutants/run.sh`` with ``JOBS=4`` (``JOBS=3`` for the failure
check), on the files of ``b9b5082``, which gives the
``reset`` case its third reset and the test its zero-state runs. Each build
took 126 to 133 s. Lines are cut at the summary's end.

On ``designs/uac.json`` the control passes in all four runs and the mutant
fails in all four (the first two or four ``ERROR`` lines of each are
printed):

.. code-block:: text

   PASS control +case=reset +initial_reset=16 +random_start +verilator+rand+reset+2 +verilator+seed+21: 22499 cycles, 9033 beats, 3 resets, 6519 words, 101 sections seen (6 cut, 0 LOST), 110 expected, 0 missing, 48 status, errors 0, exit 0, ...
   PASS control +case=reset +initial_reset=16 +verilator+seed+21 +verilator+rand+reset+0: 22499 cycles, ... 110 expected, 0 missing, 48 status, errors 0, exit 0, ...
   PASS control +case=reset +ready=random +seed=7 +reset_junk +initial_reset=16 +random_start +verilator+rand+reset+2 +verilator+seed+22: 22499 cycles, ... errors 0, exit 0, ...
   PASS control +case=reset +ready=random +seed=7 +reset_junk +initial_reset=16 +verilator+seed+22 +verilator+rand+reset+0: 22499 cycles, ... errors 0, exit 0, ...
   PASS floors_fit_ge caught by +case=reset +initial_reset=16 +random_start +verilator+rand+reset+2 +verilator+seed+21: 26435 cycles, 9033 beats, 3 resets, 3481 words, 42 sections seen (6 cut, 0 LOST), 110 expected, 49 missing, 16 status, errors 57, exit 1, ...
     ERROR cycle 2108: slice 0 section 0 (kind 1 symbol 0 group 0, optional) on lane 0, word 0: expected 1094050000004180 seen 1041050000004180
     ERROR cycle 2108: slice 1 section 1 (kind 1 symbol 0 group 0, optional) on lane 1, word 0: expected 1094050100004180 seen 106f050100004180
   PASS floors_fit_ge caught by +case=reset +initial_reset=16 +verilator+seed+21 +verilator+rand+reset+0: 26435 cycles, 9033 beats, 3 resets, 6015 words, 80 sections seen (6 cut, 0 LOST), 110 expected, 21 missing, 32 status, errors 23, exit 1, ...
     ERROR cycle 26435: lane 0 ends inside a section after 142 words, header 108d0004031c4180
     ERROR cycle 26435: lane 1 ends inside a section after 147 words, header 10920003031c4180
     ERROR cycle 26435: slice 0 section 94 (kind 3 symbol 0 group 0) never seen
     ERROR cycle 26435: slice 0 section 102 (kind 3 symbol 0 group 0) never seen
   PASS floors_fit_ge caught by +case=reset +ready=random +seed=7 +reset_junk +initial_reset=16 +random_start +verilator+rand+reset+2 +verilator+seed+22: 26435 cycles, ... 110 expected, 48 missing, ...
     ERROR cycle 1410: section on lane 1 with header 10c1050100004180 has 149 words, its header gives 194
     ERROR cycle 1410: slice 1 section 1 (kind 1 symbol 0 group 0, optional) on lane 1, word 0: expected 1094050100004180 seen 10c1050100004180
   PASS floors_fit_ge caught by +case=reset +ready=random +seed=7 +reset_junk +initial_reset=16 +verilator+seed+22 +verilator+rand+reset+0: 26435 cycles, ... 80 sections seen (6 cut, 0 LOST), 110 expected, 21 missing, 32 status, errors 23, exit 1, ...
     ERROR cycle 26435: lane 0 ends inside a section after 142 words, header 108d0004031c4180
     ERROR cycle 26435: lane 1 ends inside a section after 147 words, header 10920003031c4180
   11 passed, 0 failed

From the random start state, the first errors are the wrong word counts of
the first groups after power-up, as before the third reset was added. From
the all-zero state those groups are right, and the errors come from the
third reset: group 7's sections of slices 4 and 3 give 141 and 146 words
after the header (``0x08d`` and ``0x092`` in bits 59 to 48) in place of 148,
the lanes stop inside them, and the bench reports them at the end of the
run with every section after them as never seen. On
``designs/uac_eco.json`` (after ``make eco-rtl``) the result is 11 passed
and 0 failed too; there the zero-state runs fail on the headers themselves:

.. code-block:: text

   PASS floors_fit_ge caught by +case=reset +initial_reset=16 +verilator+seed+21 +verilator+rand+reset+0: 26435 cycles, 9033 beats, 3 resets, 6512 words, 102 sections seen (6 cut, 0 LOST), 110 expected, 4 missing, 44 status, errors 13, exit 1, ...
     ERROR cycle 18488: slice 3 section 89 (kind 1 symbol 3 group 7) on lane 1, word 0: expected 10940003031c4180 seen 10920003031c4180
     ERROR cycle 18637: slice 4 section 90 (kind 1 symbol 3 group 7) on lane 1, word 0: expected 10940004031c4180 seen 108d0004031c4180

Failure check: the same script, with ``ROOT`` set to a checkout of the
commit before the third reset (``83351be``), runs the ``reset`` case with
its power-up exact-fit groups only. The control passes its four runs and
the mutant is caught in the two random-start runs, but survives both
zero-state runs, so the test fails:

.. code-block:: text

   FAIL floors_fit_ge survives +case=reset +initial_reset=16 +verilator+seed+21 +verilator+rand+reset+0: 15857 cycles, 7337 beats, 2 resets, 5251 words, 75 sections seen (4 cut, 0 LOST), 78 expected, 0 missing, 32 status, errors 0, exit 0, ...
   FAIL floors_fit_ge survives +case=reset +ready=random +seed=7 +reset_junk +initial_reset=16 +verilator+seed+22 +verilator+rand+reset+0: 15857 cycles, 7337 beats, 2 resets, 5251 words, 75 sections seen (4 cut, 0 LOST), 78 expected, 0 missing, 32 status, errors 0, exit 0, ...
   9 passed, 2 failed

A probe bound into every allocator (outside the repository, not kept) ran
on the unchanged RTL in both ``reset`` runs and both zero-state variants,
and on the mutant in the two zero-state variants. In all six, when the third reset
reached the slices, slice 3 was in ``WALK`` with ``left`` at 7 and slice 4
in ``WALK`` with ``left`` at 22. Slices 0 to 2 and 7 were in ``IDLE`` and
slices 5 and 6 in ``SEARCH``, all with ``left`` at 0. A first trial with
the reset 17 cycles earlier (``RESET_WALK_DELAY`` = 70) found slices 2 and
3 in ``WALK`` with ``left`` at 8 and 24, and the delay was moved so that the
reset falls between the walks of slices 3 and 4.


.. list-table:: The ``reset`` runs, before and after
   :header-rows: 1

   * - Design file and ``reset`` case
     - Random start, control / mutant
     - All-zero start, control / mutant
   * - ``designs/uac.json``, ``83351be``'s case
     - pass / caught
     - pass / survives
   * - ``designs/uac.json``, this record's case
     - pass / caught
     - pass / caught
   * - ``designs/uac_eco.json``, this record's case
     - pass / caught
     - pass / caught

The sign-off bench runs the longer ``reset`` case at both levels. On this
record's files, ``signoff run --only lock,design,bench,coverage,mutants``
passed for ``uac`` (lines 100%, branches 100%, mutants 96.7% against a
control of 95%) and for ``uac_slice`` (100%, 100%, 100% and 95%), the same
figures as release 1.3's, and ``--only lock,design,bench`` passed for
``uac_eco`` and ``uac_slice_eco``.

CI passed 35 of 35 checks on a clean clone of ``b9b5082`` in 23 minutes,
with the test's step printing the same 11 passes on ``designs/uac.json``.

Not run: the netlists, and a full sign-off of either level; the layouts and
release 1.3's figures are unchanged, since no RTL, constraint or flow file
changed.
