Bank mutants at queue depth 16
==============================

The bank's own sign-off configuration draws its mutants from the bank's
RTL and runs them through the top-level testbench, where the mutated
``occ_bank`` stands in all eight instances. CI runs ``signoff run
signoff/occ_bank.toml --only lock,design,bench,mutants``. At queue depth 16
the check met both bars but left five survivors (``mutants-bank-1``, on
commit 94c3054):

.. code-block:: text

   $ signoff run signoff/occ_bank.toml --only design,bench,mutants -j 3 --out build/signoff/bankmut_1
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        15 of 15 items passed, 196 s
   PASS  mutants      2 of 2 items passed, 404 s
           note: survivor 6 (all): rtl/occ_clock_gate.sv:16: u_queue.g_entry[0].u_gate.scan_en stuck at 1 at pin SE of u_rmw.u_read_gate.u_icg
           note: survivor 25 (all): rtl/occ_clock_gate.sv:14: u_queue.g_entry[0].u_gate.rst_n stuck at 0 in '~rst_n', in the logic of u_rmw.u_capture_gate.open
           note: survivor 92 (control): rtl/occ_bank_clear.sv:199: bit 1 of the value after 'wait_count <= wait_count + 4'd1;' stuck at 1, in the logic of u_clear.wait_count (Yosys's $mux, pin Y, bit 1 of 4)
           note: survivor 101 (control): rtl/occ_bank_readout.sv:84: the value after 'if (!rst_n) begin' stuck at 1, in the logic of u_readout.rsp_valid
           note: survivor 103 (control): rtl/occ_clock_gate.sv:14: u_queue.g_entry[0].u_gate.rst_n stuck at 1 in '~rst_n', in the logic of u_rmw.u_fuse_gate.open

The net name ``u_queue.g_entry[0].u_gate.*`` is only the name that Yosys
keeps for the bank's ``scan_en`` and reset nets. Each mutant sits on the
gate that the note names after "at pin" or "in the logic of".

One survivor changes what the top's ports show and now fails the bench.
Three change no output of the bank at all. The last changes a bank output
that the top leaves open, so no test of the top can see it.

=================================  ==================================  =======================
survivor                           effect                              answer
=================================  ==================================  =======================
92, clear starvation count         a clear reports starvation after    ``pauses``: clears
                                   8 waiting cycles instead of 16,     between short readout
                                   and readouts pause                  bursts
6, read gate test pin at 1         read stage loads on every edge      equivalent
25, capture gate open              capture stage loads on every edge   equivalent
103, fuse gate closed in reset     fuse stage keeps its value through  equivalent
                                   a reset
101, ``rsp_valid`` reset value 1   bank ``rsp_valid`` is 1 in reset    weakness: the top
                                   and one cycle after                 leaves the port open
=================================  ==================================  =======================

Test added
----------

With bit 1 of the incremented count held at 1, the clear engine's wait
count runs 0, 3, 6, 7, 10, 11, 14, 15. The bank then pulses
``rsp_starved`` once a clear has waited 8 cycles, and the top stops
readout acceptance for two cycles after each pulse. The interface
specification (sections Readout and Bank partition) allows a pause only
after a clear or an update has waited 16 cycles for one SRAM.

No run checked that bound from below. ``clears`` holds a clear off with
readouts in every cycle, so the bank reports in any case and only the
pause comes earlier. ``pauses`` already failed on any pause in runs with
updates and readouts in different bank pairs, but those runs have no
clears.

``pauses`` now also runs, in every bank, readouts that alternate twelve
in a row between one SRAM of the bank's pair and one SRAM of another pair,
with eight one-slab headers at random points of the bursts and no
updates. A clear then waits at most twelve cycles for an SRAM and writes
its two words in the next gap, so no bank can report, and the run fails
on any ``rdq_tready`` pause while ``rdo_tready`` is held at 1. In a scratch
copy of the bench the longest clear wait count seen in these bursts was
14 (the bank reports at 15), which is the twelve readout edges and the
two writes.

The run grows from 30,828 to 44,726 cycles and took 0.89 s in the bench
check of ``mutants-bank-2``. The bench still has twelve runs, so design.json and the sign-off
configurations are unchanged.

Equivalent survivors
--------------------

The three gate mutants change only when registers without a reset load,
and nothing reads those registers until a valid update has loaded them
again.

- **Read gate test pin at 1 (6).** The read stage of ``occ_bank_rmw``
  loads on every edge instead of at an issue. Its registers are read
  only by the capture stage, whose gate opens with ``read_valid`` or in
  reset (a load that is never used, as below), by the
  data gate (``read_valid & ~read_forward``) and by ``match_read``, which
  is ANDed with ``read_valid``. When ``read_valid`` is 1 the stage was
  loaded at that issue in both designs.
- **Capture gate open (25).** The capture stage loads on every edge. It
  is read by ``match_capture`` and ``write_back``, both ANDed with
  ``capture_valid``, and through the fused word by the fuse register,
  whose gate opens with ``capture_valid`` or in reset. What the fuse
  register takes in reset is never used, as below.
- **Fuse gate closed in reset (103).** The fuse registers have no reset
  value, so the reset term of their gate only loads them with a word that
  nothing uses. After reset ``fuse_valid`` is 0 and ``write_back`` is 0,
  the SRAM write data takes the fused word only under ``write_back``, and
  the history registers are used for forwarding only behind a valid
  update that has passed through the fuse register since.

The tool's proof left these undecided within its time. A scratch
co-simulation backs the argument. The bench of commit 94c3054 with the
new test (the bank's RTL is the same on 1215b88) drove the
unchanged RTL and, beside each of the eight banks, a renamed copy with all
four bank mutants (6, 25, 101 and 103), from the same inputs through all
twelve runs, and compared every bank output at every falling edge of
``core_clk``, data included while valid is 0. Both copies start from
zeros, as in the bench check.

.. code-block:: text

   workload         SHADOW 18138 edges compared, rsp_valid differs at 31 (0 outside reset), other outputs at 0
   reset_alone      SHADOW 27544 edges compared, rsp_valid differs at 343 (0 outside reset), other outputs at 0
   reset_together   SHADOW 19045 edges compared, rsp_valid differs at 629 (0 outside reset), other outputs at 0
   reset_register   SHADOW 24693 edges compared, rsp_valid differs at 2333 (0 outside reset), other outputs at 0
   clears           SHADOW 78268 edges compared, rsp_valid differs at 31 (0 outside reset), other outputs at 0
   pauses           SHADOW 44726 edges compared, rsp_valid differs at 31 (0 outside reset), other outputs at 0

The other six runs read the same: no output but ``rsp_valid`` ever
differed, and ``rsp_valid`` only after an edge at which the bank's own
reset stage was low.

Bank ``rsp_valid`` in reset
---------------------------

Survivor 101 sets the bank's ``rsp_valid`` to 1 at every edge of the
bank's reset, so the port reads 1 through the reset and in the first
cycle after it. ``rsp_data`` stays 0, since ``read_select`` is cleared and
the response gate loads a zero word. The bank partition's port table
(interface specification, section Bank partition) makes ``rsp_valid`` a
response valid, so this is a fault of the bank and not an equivalent
mutant.

The top, however, leaves every bank's ``rsp_valid`` and ``rsp_lane``
open, because the read gather takes each lane from its own delay line.
The top-level testbench is the only bench of the bank, and it cannot
reach inside the top, so no test of it can see either port. We list this
as a weakness and did not change the design. A bank-level bench under
``[[extra_bench]]`` could check both ports, but it would not count at a
release. The other answer is to drop the two ports from the bank, which
is an RTL change after freeze and needs its own review.

Kills shown by hand
-------------------

Survivor 92 was applied by hand to a scratch copy of rtl/ and built with
the bench check's own Verilator command. Nothing of it is committed.

=======================  ===========================================  ==============================
mutant                   bench on the mutant                          bench on the RTL
=======================  ===========================================  ==============================
92, wait count bit 1     ``pauses`` fails on each of seeds 1 to 12,   ``pauses`` passes on seeds 1
stuck at 1               between core cycles 9,389 and 9,567:         to 24
                         "rdq_tready paused although no clear or
                         update could wait for its SRAM"
=======================  ===========================================  ==============================

The test's own guard fails when the bursts end before the last header is
taken. With 4 bursts of each pair instead of 40, in another scratch copy,
``pauses`` fails at core cycle 9,653 with "the readout bursts ended before
the last header was taken, so its clear was not tested beside them".

Sign-off checks
---------------

Both runs after the change were made on commit 1215b88 (the test, on
main at 3b59f30), from the branch's worktree with ``-j 3`` and their own
output folders.

.. code-block:: text

   $ signoff run signoff/occ_bank.toml --only design,bench,mutants -j 3 --out build/signoff/bankmut_2
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        15 of 15 items passed, 220 s
   PASS  mutants      2 of 2 items passed, 428 s
           note: survivor 6 (all): rtl/occ_clock_gate.sv:16: u_queue.g_entry[0].u_gate.scan_en stuck at 1 at pin SE of u_rmw.u_read_gate.u_icg
           note: survivor 25 (all): rtl/occ_clock_gate.sv:14: u_queue.g_entry[0].u_gate.rst_n stuck at 0 in '~rst_n', in the logic of u_rmw.u_capture_gate.open
           note: survivor 101 (control): rtl/occ_bank_readout.sv:84: the value after 'if (!rst_n) begin' stuck at 1, in the logic of u_readout.rsp_valid
           note: survivor 103 (control): rtl/occ_clock_gate.sv:14: u_queue.g_entry[0].u_gate.rst_n stuck at 1 in '~rst_n', in the logic of u_rmw.u_fuse_gate.open
   SIGNOFF PARTIAL occ_bank (not signed off): 3 passed; not run: lock, coverage, gatesim, ...

   $ signoff run signoff/ilmenite_occ.toml --only design,bench -j 3 --out build/signoff/bankmut_top
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        17 of 17 items passed, 127 s
   figures: bench_sustained_rate=3.7782 bench_cycles=18139 bench_same_word_rate=1.0579
   SIGNOFF PARTIAL ilmenite_occ (not signed off): 2 passed; not run: lock, coverage, mutants, ...

In ``mutants-bank-2`` the mutants.csv gives ``test=pauses,seed=12`` as the
run that caught survivor 92. Mutants 21 and 29 (queue count and read
pointer) are now reported as hung in ``same_word``, where the first run
had them fail in ``malformed``. The check counts both as caught. The
mutants check took 428 s against 404 s.

=========================  =============================  =============================
check                      before (``mutants-bank-1``)    after (``mutants-bank-2``)
=========================  =============================  =============================
bank design                14 of 14                       14 of 14
bank bench                 15 of 15                       15 of 15
bank mutants, all          28 of 30                       28 of 30
bank mutants, control      17 of 20                       18 of 20
top design and bench       not run                        17 of 17, sustained 3.7782
=========================  =============================  =============================

What was not run
----------------

- Coverage, gate-level simulation, the top's mutants and the rest of
  either sign-off were not run. The RTL is unchanged, and the top's
  mutants run the same bench, now with one more part in ``pauses``.
- The co-simulation started from zeros only, like the tool's proof. From
  a random start the data registers differ more, but they are read only
  under the same valid bits.
- No formal proof of the three equivalent mutants was made.
- Survivor 101 stays a survivor of this draw, and a bank-level check of
  ``rsp_valid`` and ``rsp_lane`` does not exist.
- The bursts stay two readouts short of a report. With 14 in a row a
  clear would wait 16 cycles in the RTL too.
