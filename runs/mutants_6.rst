Survivors of the second mutant draw
===================================

The second draw of the mutants check (``signoff run
signoff/ilmenite_occ.toml --only mutants --seed 2``, ``mutants-5`` in the
record Readout output buffer without hold selects) met both bars but left six mutants alive in the
top-level testbench:

.. code-block:: text

   rtl/occ_bank_clear.sv:107: '~(|readout_now)' stuck at 1 (u_bank_6.u_clear.init_step)
   rtl/occ_bank_rmw.sv:100: u_bank_6.u_rmw.forward stuck at 0 in 'forward | ~now_busy'
   rtl/ilmenite_occ.sv:282: u_core_reset.rst_late_n stuck at 1 as the condition of 'qin_valid[bank] <= 2'b00;'
   rtl/occ_bank_clear.sv:77: bit 0 of a constant inverted in 'end else if (marker) begin' (marker_age)
   rtl/occ_clock_gate.sv:14: '~rst_n' inverted (u_bank_1.u_readout.u_response_gate.open)
   rtl/occ_bank_rmw.sv:114: u_bank_7.u_rmw.port_wait stuck at 0 (wait_count)

Two of them change what the ports show and now fail the bench. The other
four change nothing that the interface specification defines, and are
kept as known weaknesses of the draw. Neither the RTL nor the draw was
changed.

=====================================  ===========================  ============================
survivor                               effect at the ports          answer
=====================================  ===========================  ============================
``forward`` stuck at 0 (bank 6)        a run to one word issues     ``same_word``: a run to one
                                       at about half a cycle        word in every bank
``port_wait`` stuck at 0 in the        an update under readouts     ``pauses``: updates under
count (bank 7)                         in every cycle never issues  readouts in every bank
``~(|readout_now)`` stuck at 1         none                         equivalent
(bank 6)
``rst_late_n`` stuck at 1 on the       none                         equivalent
slice's ``qin_valid`` reset
``~rst_n`` inverted in the response    none                         equivalent
gate (bank 1)
``marker_age`` loads 0 on a marker     a clear starts one edge      timing left free
                                       later
=====================================  ===========================  ============================

Tests added
-----------

``forward`` stuck at 0 makes a forwarded update wait for its read edge as
well, although it does not read the SRAM. In a run to one word the fourth
update then meets the write-back of the first on its SRAM, so the run
issues three updates in six cycles instead of one a cycle (specification,
section Bank partition). ``same_word`` only reported its rate, and its
bursts fall in random banks, so the one slow bank moved the figure from
1.08 to 1.02. The run now ends with 40 beats to one word in each of the
eight banks, with no readouts, and fails when the stream takes a run at
less than 0.9 lanes a cycle. The bound allows for the first cycles, in
which the queue fills at two entries a cycle. Each word is read back once
the block is quiet.

``port_wait`` stuck at 0 in the count keeps the update starvation count
of bank 7 at zero, so an update that waits behind a readout on every edge
of its SRAM never makes the bank report, and readouts are never paused
for it. ``pauses`` ran its updates under readouts in banks 2, 3, 5 and 6
only. It now runs them in all eight banks, to one SRAM and to one column
pair.

The runs are longer but stay short:

=====================  ==============  ==============
run                    cycles before   cycles after
=====================  ==============  ==============
``same_word``          4,100           5,849
``pauses``             15,288          30,784
=====================  ==============  ==============

Both took under a second of simulation in the bench check (0.18 s and
0.88 s). The bench still has twelve runs, so design.json, CI and the
sign-off configuration are unchanged.

Survivors that no test can catch
--------------------------------

- ``init_step`` without the readout term. The initial clear runs only
  after a bank reset, which also clears the bank's readout pipeline, and
  the top accepts no readout until every bank reports its initial clear
  done (``rdq_tready`` stays 0). ``readout_now`` is therefore 0 in every
  cycle in which ``init_busy`` is 1, and the term changes nothing.
- ``qin_valid`` of a slice kept out of reset. In the first cycle of the
  top's late reset the slice register can take one more lane from the
  lane bus, whose own register is cleared at that edge. The bank moves it
  into its input register at the next edge, the one at which the bank's
  own reset stage falls, and the queue is cleared at the edge after that,
  before the entry is counted. The entry is lost exactly like the others
  in flight, and the queue storage that it fills is never read before it
  is written again.
- The response gate open outside reset. The gate then loads the response
  register on every edge, but outside a response the register loads 0,
  which it already holds. In reset the original gate loads 0, and the
  mutant loads only when a response was in flight, which is when the
  register can hold a value other than 0. From a start of zeros the
  register holds the same value in both on every edge.
- ``marker_age`` loaded with 0 instead of 1. A clear command then waits
  one edge longer after the marker before its first write. The delay only
  adds margin to the rule that every readout ahead of the marker has read,
  and the prior is substituted for every word of a pending slab, so
  readouts return the same data. What moves by one cycle is the end of
  the recycle (STATUS bit 1, ``rdo_tuser`` on the slab's words and the
  next header's acceptance), and the interface gives no bound on how long
  a recycle takes.

The first three are equivalent. The tool's proof cuts out instances, which
is likely why it left them undecided. A test could kill the fourth only by
holding a recycle to its exact cycle count, which the specification does
not give.

Kills shown by hand
-------------------

Each mutant was applied by hand to a scratch copy of rtl/ (renamed copies
of the bank and of the mutated module, instantiated only where the draw
names an instance) and built with the bench check's own Verilator command.
Nothing of it is committed.

============================  ============================================  ============================================
mutant                        bench on the mutant                           bench on the RTL
============================  ============================================  ============================================
``forward`` stuck at 0,       ``same_word`` fails: "a run of 160 updates    ``same_word`` passes, every bank at 1.122
bank 6                        to one word of bank 6 is taken at 0.602 a     or 1.173 a cycle
                              cycle, below 0.90"; ``pauses`` passes
``port_wait`` stuck at 0,     ``pauses`` fails in bank 7, the eighth call   ``pauses`` passes, the longest stall 46
bank 7                        under readouts to one SRAM: a readout of      cycles in every bank (bound 160)
                              (82,117) misses an update taken more than
                              600 cycles earlier; ``same_word`` passes
============================  ============================================  ============================================

In the second kill the first check to fail is the reference model's, not
the stall bound. The update waits in the bank queue with no end while the
readouts go on, and the model takes every update as applied 600 cycles
after its transfer.

A scratch co-simulation backs the reasoning on the other four. The bench
drove the unchanged RTL and a renamed copy with the mutants side by side
from the same inputs, through all twelve runs, and compared every output
of the top (readies, valids, data and ``rdo_tuser``, the register port,
the camera bus and scan) at every falling edge of its clock, data
included while valid is 0. Both copies start from zeros, as in the bench
check.

- With the three equivalent mutants applied together (``init_step`` in
  bank 6, the ``qin_valid`` reset in every slice and the response gate in
  bank 1), the copies agree on every edge of all twelve runs.
- With ``marker_age`` loaded with 0 in every bank, they agree in seven
  runs and first differ in ``upd_tready`` or ``rdq_tready`` in
  ``recycle``, ``readout``, ``malformed``, ``random`` and ``clears``, the
  runs with recycles under traffic. The readies of the two copies differ
  from then on by a cycle, so that the shared inputs make different
  transfers in each, and later differences say nothing more. The bench
  itself passes on this mutant, which is survivor 28 of the second draw.

Sign-off checks
---------------

Both runs were made from the worktree of the branch, with ``-j 3`` and
their own output folders, on commit e5900f5, which has both tests.

.. code-block:: text

   $ signoff run signoff/ilmenite_occ.toml --only design,bench,coverage,mutants -j 3 --out build/signoff_tb
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        17 of 17 items passed, 337 s
   PASS  coverage     3 of 3 items passed, 342 s
   PASS  mutants      2 of 2 items passed, 759 s
           note: survivor 93 (control): rtl/occ_recycle_sched.sv:177: 'state == ISSUE' stuck at 1, in the logic of u_alloc.command_valid
   SIGNOFF PARTIAL ilmenite_occ (not signed off): 4 passed; not run: lock, gatesim, ...

   $ signoff run signoff/ilmenite_occ.toml --only mutants --seed 2 -j 3 --out build/signoff_tb_seed2
   PASS  mutants      2 of 2 items passed, 684 s
           note: survivor 0 (all): rtl/occ_bank_clear.sv:107: '~(|readout_now)' stuck at 1, in the logic of u_bank_6.u_clear.init_step
           note: survivor 26 (all): rtl/ilmenite_occ.sv:282: u_core_reset.rst_late_n stuck at 1 as the condition of 'qin_valid[bank] <= 2'b00;', in the logic of qin_valid
           note: survivor 28 (all): rtl/occ_bank_clear.sv:77: bit 0 of a constant inverted in 'end else if (marker) begin', in the logic of u_bank_7.u_clear.marker_age (Yosys's $mux, pin B, bit 0 of 3)
           note: survivor 93 (control): rtl/occ_clock_gate.sv:14: '~rst_n' inverted, in the logic of u_bank_1.u_readout.u_response_gate.open
   SIGNOFF PARTIAL ilmenite_occ (not signed off): 1 passed; not run: lock, design, bench, ...

In the second draw the mutants.csv gives ``test=same_word,seed=2`` as the
run that caught ``forward`` stuck at 0 and ``test=pauses,seed=12`` for the
starvation count.

================================  ==========================  ==========================
check                             before                      after
================================  ==========================  ==========================
design                            14 of 14                    14 of 14
bench                             17 of 17, sustained 3.7782  17 of 17, sustained 3.7782
                                  and same-word 1.0817        and same-word 1.0817
                                  (``bench-5``)               (``bench-6``)
coverage                          100% of 689 lines, 99.6%    100% of 689 lines, 99.6%
                                  of 251 branches             of 251 branches
mutants, first draw               30 of 30, 19 of 20          30 of 30, 19 of 20
                                  (``mutants-4``)             (``mutants-6``, 759 s)
mutants, ``--seed 2``             26 of 30, 18 of 20          27 of 30, 19 of 20
                                  (``mutants-5``)             (``mutants-7``, 684 s)
================================  ==========================  ==========================

The reported same-word figure is unchanged because it is measured over the
bursts, before the new runs to one word. The branch that coverage misses
is still the ``test_mode`` arm of the reset synchronizer. The first draw's
survivor is the ``state == ISSUE`` term of ``occ_recycle_sched``, as in
the record Mutants.

What was not run
----------------

- gatesim and the bank's own sign-off (signoff/occ_bank.toml) were not
  run. The bank's RTL and its bench are unchanged.
- ``make ci`` was not run as a whole. Its step that changes is the top's
  bench and mutants check, run here. At ``-j 3`` the first draw took 759 s
  against 754 s for ``mutants-4``, so CI should keep its time.
- The co-simulation started from zeros only. From a random start the
  response-gate mutant can keep bank 1's response register at its start
  value through the first reset. Whether a port shows that before the
  first response was not simulated.
- The four survivors stay in the second draw, and both bars are met with
  them. A test for the ``marker_age`` mutant would need a cycle count for
  the recycle that the interface does not give, so we did not write one.
- The new rate bound has a wide margin (1.12 a cycle on the RTL, 0.60 on
  the mutant, bound 0.9). In the ``port_wait`` kill the reference model's
  600-cycle allowance for an update fails first, ahead of the stall bound
  of ``pauses``.
