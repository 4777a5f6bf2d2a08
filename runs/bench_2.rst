Directed bench cases for starvation, resets and the header prior
================================================================

Five cases came from reading the specification against the requirements
(starvation under one column pair, a clear inside a run of forwarded
updates, both resets at minimum length across a PRIOR write, the staged
release against a waiting write, and the prior of a header that waits). Each
became a directed case in an existing run, because the bench already has the
twelve runs that sign-off allows. We ran them first on the RTL as it stood,
with the bench built by the sign-off command line of Verilator in our own
folder, and then the whole bench with ``signoff run signoff/ilmenite_occ.toml
--only design,bench``.

Before the change
-----------------

Three cases passed and two failed.

- ``reset_together`` (seed 9, core cycle 687). A PRIOR write was registered
  at a ``reg_clk`` edge and both resets fell 0.3 ns later, with the host
  lowering ``reg_req`` one edge into its reset. The core left its 8-cycle
  reset while the request was still high and made the write::

      BENCH FAIL PRIOR 6c3993d8 after both resets at their minimum lengths, 0.30 ns after a PRIOR write was registered, expected 0

  The register side drops a registered request only at its second edge in
  reset, up to 20 ns after the reset falls. The core minimum is now 24
  cycles (22.2 ns at 1.08 GHz, 21.4 ns at 1.12 GHz), which keeps the core in
  reset until it sees the request low. The RTL is unchanged (finding R17).

- ``recycle`` (seed 3, core cycle 29270). PRIOR was written while a header
  waited behind a 128-slab recycle. The scheduler took the header after the
  write and latched the new value, where the reference model takes PRIOR at
  the header's transfer::

      BENCH FAIL readout (226,449) at cycle 29261: got tuser 10 low 2dd2c33c2dd2c33c2dd2c33c2dd2c33c ...
      newest expectation low 4b1eb4e14b1eb4e14b1eb4e14b1eb4e1

  The input stage now stores PRIOR in the unused delta bits of lane 0 of a
  header beat at its transfer, and the scheduler takes the prior from there
  (finding R19). This adds a 32-bit select at the top and no register.

The other three passed unchanged. ``pauses`` reads one column pair in every
cycle while 40 updates go to other words of its SRAM, and the longest
``upd_tready`` stall was 46 cycles against a bound of 160, so the two pauses
three cycles apart let a reading update issue (R11). ``clears`` runs forwarded
updates to one word on both sides of a one-slab header in every bank, and
STATUS showed the recycle done within 160 cycles (R14). ``reset_register``
moved the core release across the arrival of a waiting PRIOR write in
half-cycle steps, and every write landed, because the access needs both
reset stages released (R18).

As a check that the first two cases can fail, we built a copy of the RTL
with a single starvation pulse and without the stall of updates behind a
writing clear. ``pauses`` then failed at core cycle 9954 on a readout that
missed a starved update, and ``clears`` failed at core cycle 1836 on a
readout. The copy was not kept.

After the change
----------------

::

    PASS  design       14 of 14 items passed, 14 s
    PASS  bench        17 of 17 items passed, 154 s
    figures: bench_sustained_rate=3.7782 bench_cycles=18139 bench_same_word_rate=1.0817

==================  =====================  =====================
run                 before                 after
==================  =====================  =====================
``pauses``          pass, stall 46         pass, stall 46
``clears``          pass                   pass
``reset_together``  fail at 0.3 ns         pass
``reset_register``  pass                   pass
``recycle``         fail, prior B read     pass
sustained rate      3.7899                 3.7782
same-word rate      1.1245                 1.0817
bench run time      9.4 s                  13.7 s
==================  =====================  =====================

The sustained rate stays above the 3.5 of the specification. Its small drop
and that of the same-word rate come from the longer reset at startup. The
drivers draw a random number in every cycle from before the reset, so every
stream after it moves, while neither run uses the changed logic in a way that
bears on the rate.

Mutants
-------

The first mutant run of the top on the new bench kept survivor 3 of the
earlier record (``ready`` stuck at 1 in the clear writes of one SRAM of
``u_bank_1``). It had been caught before only by chance timing. The run
``clears`` now ends a backlog on one update to a slab word in each SRAM of
every bank, right ahead of the clear command, so that a clear writing before
the update's write-back leaves the wrong word. It also holds a clear under
readouts of one column pair in every bank and reads STATUS 160 cycles after
the header. The bank configuration ran only ``+test=workload`` and failed its
bars (25 of 30 and 13 of 20). It now runs the twelve runs of the top.

::

    ilmenite_occ  PASS  mutants  2 of 2 items passed, 530 s   30 of 30 caught, 19 of 20 (1 proved equivalent)
    occ_bank      PASS  mutants  2 of 2 items passed, 390 s   28 of 30 caught, 17 of 20

Survivor 92 of the top (``state == ISSUE`` stuck at 1) is the one the
earlier record explains as changing no output. The bank keeps five: three
clock-gate enables forced open (6, 31, 108), which only cost power, a
stuck bit in the clear's wait count (92), which moves the starvation pulse by
a few cycles, and ``rsp_valid`` reset to 1 (100), which is seen only while
the top is in reset. The four-state simulation passed.

Not checked here: the new core minimum in gate-level simulation, and the
four-state simulation's own reset length, which is set in its testbench.
