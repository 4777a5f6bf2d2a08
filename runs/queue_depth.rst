Queue depth from rate and cost
==============================

The update queue depth moves the bank's size more than any other
parameter. The specification plans 16 entries and accepts 8 to 24. Commit
1b958dc set ``QUEUE_DEPTH`` to 24 because that came nearest to the planned
22,000 cells per bank. That reason is withdrawn. The cell count is an
estimate to be checked against, not a size to be reached, and logic added
to reach a size is out of the project's scope. Commit cfe34e3 sets the
depth back to the planned 16, and we measured rate and cost at 8, 16 and
24 to see whether the rate gives a reason for more.

What was run
------------

Each depth was built from a scratch copy of the RTL of commit cfe34e3 with
only ``QUEUE_DEPTH`` changed. The copies were not kept.

- **Rate** (runs ``depth-8``, ``depth-16``, ``depth-24``). The bench was
  built with the sign-off command line of Verilator and run with
  ``+test=workload +period_ns=0.9259`` at seed 1, which sign-off uses, and
  at seeds 2 to 5. At 8 and 24 each of the twelve runs of the bench was
  also run once, and all passed.
- **Cost.** ``make LEVEL=occ_bank synth floorplan`` on each copy runs the
  flow's synthesis (RVT and LVT at SS, ABC at 850 ps, buffers inserted) and
  computes the bank outline. The copies ran the bank stages on one thread
  instead of six, which gives the same netlist at 16 as the bank's own build
  and the recorded outline at 24. At 16 the scan stage was run too, and it
  swapped all 1,857 flip-flops for scan flip-flops. We also repeated the
  method of the first table of commit 1b958dc, as its description reads
  (``synth -flatten``, ``dfflibmap`` and ``abc`` on the RVT SS libraries
  without buffering, SRAMs as black boxes), with a short Yosys script
  outside the repository.
- **Sign-off at 16** (runs ``bench-7`` and ``mutants-8``). ``signoff run
  signoff/ilmenite_occ.toml --only design,bench -j 3`` and ``signoff run
  signoff/occ_bank.toml --only design,bench -j 2`` on commit cfe34e3, then
  ``--only coverage,mutants -j 3`` on the top's configuration.

From the workload runs at seed 1::

    depth 8   sustained rate 3.6821 updates per cycle over 15743 cycles, 2000 readouts checked
    depth 16  sustained rate 3.7782 updates per cycle over 15743 cycles, 2000 readouts checked
    depth 24  sustained rate 3.7782 updates per cycle over 15743 cycles, 2000 readouts checked

From the sign-off of the top and of the bank at 16::

    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        17 of 17 items passed, 132 s
    figures: bench_sustained_rate=3.7782 bench_cycles=18139 bench_same_word_rate=1.0579

    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        15 of 15 items passed, 165 s

Coverage and mutants at 16::

    PASS  coverage     3 of 3 items passed, 210 s
    PASS  mutants      2 of 2 items passed, 612 s
    note: survivor 2 (all): rtl/occ_read_gather.sv:248: u_read_gather.slot_push stuck at 1 as the condition of 'slot_push ? write_slot : '0', in the logic of u_read_gather.slot_write
    note: survivor 93 (control): rtl/occ_recycle_sched.sv:177: 'state == ISSUE' stuck at 1, in the logic of u_alloc.command_valid

Coverage is 100% of lines and 99.6% of branches, and the mutants give 29
of 30 and 19 of 20, against 30 of 30 and 19 of 20 at 24 (``mutants-6``).
Both bars are met. The queue entries are among the places that the draw
picks from, so this draw need not be the one at 24, and whether survivor
2 was drawn there is not recorded. By our reading, the mutant loads the
slot under the write pointer in every cycle. That matters only when all
eight slots are full, since the pointer then stands on the oldest beat,
and the idle OR bus writes zeros over it. The bench fills the buffer only
in ``readout``, with ``rdo_tready`` held at 0, and there it reads random
columns of the window, which are mostly still all zero, so the
overwritten beat looks right. The depth plays no part in this. A full
buffer of columns with known non-zero words should catch it, and the
bench has not been changed here. The record Full output buffer in the
readout test adds that case.

Results
-------

Cells are standard cells of the flow's synthesis without the SRAMs. The
cell area is the floor plan's count, after it has removed the synthesis
buffers, with the flip-flops grown to scan flip-flops.

=====  ===========  ===========  ==========  ======  ===========  ===========  ===============
depth  rate,        rate,        same-word   cells   flip-flops   cell area    bank outline
       seed 1       seeds 1-5    rate                             (um2)        (um)
=====  ===========  ===========  ==========  ======  ===========  ===========  ===============
8      3.6821       3.671-3.696  0.9742      7,899   1,472        1,135        192.35 x 133.11
16     3.7782       3.778-3.790  1.0579      9,530   1,857        1,386        192.35 x 135.54
24     3.7782       3.778-3.790  1.0817      11,271  2,241        1,650        192.35 x 138.51
=====  ===========  ===========  ==========  ======  ===========  ===========  ===============

Over the eight banks:

=====  ======  ===========  ==============
depth  cells   flip-flops   cell area (um2)
=====  ======  ===========  ==============
8      63,192  11,776       9,080
16     76,240  14,856       11,088
24     90,168  17,928       13,200
=====  ======  ===========  ==============

The method of the first table gives, per bank:

=====  ==============================  ==============================  ===========
depth  cells and flip-flops, 1b958dc   cells and flip-flops, cfe34e3   clock gates
=====  ==============================  ==============================  ===========
8      6,555 and 1,471                 7,008 and 1,472                 17
16     7,979 and 1,856                 8,398 and 1,857                 25
24     9,354 and 2,240                 9,865 and 2,241                 33
=====  ==============================  ==============================  ===========

Each entry adds 46 storage bits, one bit of each one-hot pointer and a
clock gate, so eight entries cost 384 flip-flops and about 1,700 cells per
bank in the flow's synthesis. The allocator's credit counters at the top are
five bits at 16 and 24 and four at 8, so the top hardly changes.

Why the rate stops at 16
------------------------

The workload's rate is set by the allocator. A beat with three or four
lanes in one bank takes a second cycle, which limits four random lanes to
about 3.78 updates a cycle (specification, section Sustained rate). At 16
and 24 the five seeds give the same rate to the last digit, so the eight
entries that 24 adds made no difference in these runs.

The depth matters where credits are in transit. By the RTL's register
stages, a credit taken by a grant can be granted again seven cycles later:
the lane bus register, the slice register beside the bank, the bank's input
register, the queue storage, the move into the head register with
``qcr_valid``, the return register at the west end and the counter. To keep
taking two entries a cycle, a bank therefore needs 12 credits out. Sixteen
entries cover that with four to spare. Eight do not, so a burst of lanes to
one bank runs it out of credits and holds up the stream, and the workload
loses 2.5%. It still meets the specification's 3.5 with 5% to spare.

Beside the depth, the workload's rate depends on:

- the spread of lanes over the banks, which sets how many beats take a
  second cycle (uniform over the window in this run)
- the readouts, one every eight cycles, each of which reserves one edge of
  one SRAM in two banks
- the scroll every 2,048 cycles, which costs the header cycle, one clear
  command per slab and the drain of each bank ahead of its clear
- the bench offering a beat with four present lanes in every cycle

It does not depend on the clock period, because it is counted in cycles.

Choice
------

We keep ``QUEUE_DEPTH`` at the planned 16. The rate gives no reason for
more, since 24 measures the same on every seed and costs 1,741 cells and
384 flip-flops more per bank (13,928 cells and 3,072 flip-flops over the
eight). Only the same-word run, which is not a target, gains 2%. Eight would
still meet the target, but it leaves the credit loop uncovered and gives up
the plan's margin for bursts.

=============================  ==================  ==================
item                           depth 24 (before)   depth 16 (after)
=============================  ==================  ==================
sustained rate, seed 1         3.7782              3.7782
bank cells, flow synthesis     11,271              9,530
bank flip-flops                2,241               1,857
bank outline                   192.35 x 138.51 um  192.35 x 135.54 um
die, computed                  822.3 x 367.7 um    822.3 x 361.8 um
=============================  ==================  ==================

Not run
-------

- The bank at 16 has not been placed or routed in this record. Every
  routed and signed-off run in the index before it (``bank-eco-2`` among
  them) was built at a depth of 24.
- The die at 16 is computed with the top floor plan's rule (two bank
  heights, the 70.2 um spine and two 10.26 um rings), not from a floor plan
  run.
- Only the specification's workload was measured. Traffic that gathers
  its lanes in fewer banks than the uniform spread leans harder on the
  depth, and the bench has no such run.
