mutants-01: the allocator's floors compare at the ports
=======================================================

The fault ``floors_fit_ge`` takes ``total > budget_reg`` in the allocator's
``FLOORS`` state as ``>=``. It passed every run of the sign-off bench and
CI, since it changes only the payload length of a group whose floors add up
to exactly ``Bg``, and only when ``left`` is not 0. Every searched group
leaves ``left`` at 0, and no case had such a group as a slice's first one.
The fix was a test, not an RTL change: the ``reset`` case gives every
slice such a first group, and ``tests/port_mutants`` requires both
``reset`` runs to fail on the mutant and pass on the RTL.

``tests/port_mutants/run.sh`` with ``JOBS=4``, on the files of ``bf8386a``, which
adds the test and gives the ``reset`` case's first groups floors that fill
their budget exactly. Each build took 172 to 185 s. The script then ran
every listed run as it stood in the design file, from the random start
state only.

On ``designs/uac.json`` the control runs pass and both runs of the mutant
fail (the first six ``ERROR`` lines of each are printed):

.. code-block:: text

   PASS sources of designs/uac.json, 32 files
   PASS control build of the bench, Verilator 5.046, 172 s
   PASS control +case=reset +initial_reset=16 +random_start +verilator+rand+reset+2 +verilator+seed+21: 15857 cycles, 7337 beats, 2 resets, 5251 words, 75 sections seen (4 cut, 0 LOST), 78 expected, 0 missing, 32 status, errors 0, exit 0, ...
   PASS control +case=reset +ready=random +seed=7 +reset_junk +initial_reset=16 +random_start +verilator+rand+reset+2 +verilator+seed+22: 15857 cycles, 7337 beats, 2 resets, 5251 words, 75 sections seen (4 cut, 0 LOST), 78 expected, 0 missing, 32 status, errors 0, exit 0, ...
   PASS floors_fit_ge: build of the bench with rtl/slice/uac_slice_allocator.sv patched, Verilator 5.046, 185 s
   PASS floors_fit_ge caught by +case=reset +initial_reset=16 ... +verilator+seed+21: 19793 cycles, 7337 beats, 2 resets, 2717 words, 37 sections seen (4 cut, 0 LOST), 78 expected, 28 missing, 16 status, errors 34, exit 1, ...
     ERROR cycle 2108: slice 0 section 0 (kind 1 symbol 0 group 0, optional) on lane 0, word 0: expected 1094050000004180 seen 1041050000004180
     ERROR cycle 2108: slice 1 section 1 (kind 1 symbol 0 group 0, optional) on lane 1, word 0: expected 1094050100004180 seen 106f050100004180
     ERROR cycle 3183: section on lane 0 with header 10c1000401004060 has 41 words, its header gives 194
     ERROR cycle 3183: slice 4 section 9 (kind 1 symbol 1 group 0) on lane 0, word 0: expected 1028000401004060 seen 10c1000401004060
     ERROR cycle 9713: slice 5 section 13 (kind 1 symbol 1 group 0) on lane 0, word 0: expected 104c0605010040c0 seen 10230605010040c0
     ERROR cycle 9713: slice 6 section 10 (kind 1 symbol 1 group 0) on lane 1, word 0: expected 1070000601004120 seen 101d000601004120
   PASS floors_fit_ge caught by +case=reset +ready=random +seed=7 +reset_junk ... +verilator+seed+22: 19793 cycles, 7337 beats, 2 resets, 3134 words, 40 sections seen (4 cut, 0 LOST), 78 expected, 27 missing, 16 status, errors 39, exit 1, ...
   7 passed, 0 failed

The word count of the DATA header (bits 59 to 48) is wrong in the first
group of each slice: 148 words (4 side words and 144 payload words at
``Bg`` = 384) expected, and 65, 111 and others seen. A shorter or longer
section then puts the lanes out of step, and the runs fail further on too.
On ``designs/uac_eco.json`` (after ``make eco-rtl``) the result is the same
in kind, 7 passed and 0 failed, with 35 and 31 errors in the two runs; there
the section builder counts the payload words from the same wrong figure, and
in the first run the lanes fall so far out of step that the bench takes a
word inside a section for the header of a LOST section.

Failure check: the same script run with ``ROOT`` set to a checkout of the
commit before the test (``71238cd``, whose ``reset`` case has no such first
group) and the test's patch and list reports the mutant as a survivor
and fails, as sign-off's bench and CI did:

.. code-block:: text

   PASS control build of the bench, Verilator 5.046, 187 s
   ...
   FAIL floors_fit_ge survives +case=reset +initial_reset=16 ... +verilator+seed+21: 15857 cycles, 7337 beats, 2 resets, 5251 words, 75 sections seen (4 cut, 0 LOST), 78 expected, 0 missing, 32 status, errors 0, exit 0, ...
   FAIL floors_fit_ge survives +case=reset +ready=random +seed=7 +reset_junk ... +verilator+seed+22: 15857 cycles, 7337 beats, 2 resets, 5251 words, 75 sections seen (4 cut, 0 LOST), 78 expected, 0 missing, 32 status, errors 0, exit 0, ...
   5 passed, 2 failed

A probe bound into every allocator for this record, outside the
repository and not kept, ran all eleven runs of ``designs/uac.json``'s
sign-off bench on the unchanged RTL. All passed, and ``left`` was 0 in
each of the 2,095 cycles in which a searched group went from ``WALK`` to
``DONE``. Groups whose floors fill their budget exactly were already in
the ``short`` and ``errors`` runs (2 and 16), each after a searched group
of its slice, which is why the mutant passed them; the two ``reset`` runs
now have 10 each, 8 of them first groups.


Left open by this run: the catch rests on the random start state, and the
reason given then, that the fault shows only in a slice's first allocation
after power-up, was not complete. A reset between ``TIES`` and the end of a
walk leaves ``left`` at the bits not yet handed out. mutants-02 adds that
stimulus.
