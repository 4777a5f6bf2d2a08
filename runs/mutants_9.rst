Full output buffer in the readout test
======================================

The mutant draw at queue depth 16 (``mutants-8``, record Queue depth from
rate and cost) left one survivor in the bars' first group:

.. code-block:: text

   note: survivor 2 (all): rtl/occ_read_gather.sv:248: u_read_gather.slot_push stuck at 1 as the condition of 'slot_push ? write_slot : '0', in the logic of u_read_gather.slot_write

We ran ``signoff run signoff/ilmenite_occ.toml --only design,bench,mutants
-j 2`` again on commit 94c6f43, before any change, and the same draw gave
the same two survivors (29 of 30 and 19 of 20, 874 s).

Cause
-----

With the write enable stuck on, the slot under the write pointer loads the
OR bus on every edge. That is harmless while the slot is free. Once all
eight slots hold a beat, the write pointer has come round to the read
pointer, so the oldest stored beat (the third of the ten) is replaced. No
response arrives while the buffer is full, because the read check holds ten
requests at most, and the OR bus then carries zeros, or the prior where the
last readout had it substituted.

The only case that filled the buffer was in ``readout``. It held
``rdo_tready`` at 0 under 30 readouts of random columns, and most of those
columns had never been updated. The overwritten beat was then zero before
and after, so the reference model saw a correct beat.

New check
---------

The full-buffer case of ``readout`` (commit 0aa1018) now works on sixteen
column pairs inside the window. Every voxel of both words of each pair gets
a random delta, and the case waits until the block is quiet. The bench then
asks the reference model for the settled words and fails unless every word
differs from zero and from the same word of the next pair, which is the
pair read after it. A slot that is written over, lost or read twice
therefore shows in the data.

Each of four rounds queues the pairs in turn, holds ``rdo_tready`` at 0
until ten readouts are taken and all ten beats have arrived, waits eight
more cycles and checks that ``rdq_tready`` is 0. It fails if fewer than ten
readouts are taken. It then drives ``rdo_tready`` with a repeating pattern
while the remaining readouts go on, so the slots drain and fill again in
turn.

=====  ========  ===============  ==========================================
round  readouts  release pattern  effect
=====  ========  ===============  ==========================================
1      24        held at 1        the buffer drains while beats still arrive
2      40        1, 0             half rate, the buffer refills to ten
3      40        1, 0, 0, 0       quarter rate
4      40        three 1, nine 0  bursts after long holds
=====  ========  ===============  ==========================================

The case replaces the 30 random readouts. ``readout`` grows from 7,318 to
8,409 core cycles and from 3,157 to 3,271 readouts checked (seed 4).

Checks on bad inputs
--------------------

All in scratch copies, built with the Verilator command line of the bench
check and not committed.

- The mutant applied by hand (line 248 of the read gather changed to
  ``1'b1 ? write_slot : '0``) fails ``readout`` at seeds 1, 2, 3 and 4,
  each time on a readout with all-zero data. At seed 4:

  .. code-block:: text

     BENCH FAIL readout (10,121) at cycle 3276: got tuser 00 low 00000000000000000000000000000000 high 00000000000000000000000000000000; newest expectation low 1a91cee34f6c7be14ff7d9e92b219077 (version 4 of 4, floor 0), high 5aed1780e051c7c8f68ed58fac55fdc7 (version 4 of 4, floor 0); origins 0 to 0

- The same bench on the unchanged RTL passes at seeds 1 to 4.
- With the deltas of the pairs set to zero, the bench fails before the
  first readout: ``word 0 of pair 0 reads 0000...0000, zero or as in the
  next pair, so a lost beat would not show``.
- With nine readouts queued in a round, it fails with ``9 readouts taken
  with rdo_tready held at 0, fewer than the 10 beats of the output
  buffer``.

Sign-off
--------

``signoff run signoff/ilmenite_occ.toml --only design,bench,mutants -j 2``
on commit 0aa1018 (runs ``bench-8`` and ``mutants-9``):

.. code-block:: text

   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        17 of 17 items passed, 264 s
   PASS  mutants      2 of 2 items passed, 822 s
           note: survivor 93 (control): rtl/occ_recycle_sched.sv:177: 'state == ISSUE' stuck at 1, in the logic of u_alloc.command_valid
   figures: bench_sustained_rate=3.7782 bench_cycles=18139 bench_same_word_rate=1.0579

The draw is the same as before, and only the row of mutant 2 changed in
mutants.csv. It is now caught by ``test=readout,seed=4``.

================================  ==================  ==================
check                             before (94c6f43)    after (0aa1018)
================================  ==================  ==================
bench                             17 of 17, 279 s     17 of 17, 264 s
mutants, all                      29 of 30            30 of 30
mutants, control                  19 of 20            19 of 20
survivors                         2 and 93            93
================================  ==================  ==================

Survivor 93 is the term ``state == ISSUE`` of the recycle scheduler, which
changes no output (record Mutants).

Not run
-------

- Coverage and gatesim were not run, and neither was the bank's
  configuration, which runs the same bench on the eight banks.
- The draw with ``--seed 2`` was not run again.
- We did not try which of the four rounds catches the mutant when run
  alone.
