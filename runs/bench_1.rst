First bench runs on the RTL
===========================

Run ``bench-1``: ``signoff run signoff/ilmenite_occ.toml --only
lock,design,bench`` on the RTL of commit 0c89335 with the bench of commit
88a7609. Seven of the ten runs passed and three failed.

- ``reset_alone`` (seed 8, core cycle 546) and ``reset_together`` (seed 9,
  core cycle 572): ``rdo_tvalid`` was 1 at the second edge of a core reset,
  with ``rdo_tready`` at 1, so a beat could be taken from a buffer in reset.
  The valid register now resets on the early stage of the core reset, one
  edge ahead of the buffer behind it.
- ``readout`` (seed 4, core cycle 915): ``rdq_tready`` stayed low for 7
  cycles with ``rdo_tready`` held at 1, where the interface allowed pauses of
  two cycles. Both banks of a readout pair reported starvation and their
  pauses joined. The interface now lets pauses join and bounds them at 16
  cycles (finding R15), and the bench asserts that bound.

Run ``bench-2`` on commit fa9446d: every run passed.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 13 s
    PASS  bench        15 of 15 items passed, 121 s
    figures: bench_sustained_rate=3.7899 bench_cycles=18117 bench_same_word_rate=1.1245

The sustained rate of 3.79 updates per cycle meets the specification's 3.5.
The same-word rate counts updates accepted at the input over the run, and
the queue absorbs part of a run, so it reads above one a cycle.
