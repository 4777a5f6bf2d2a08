Readout output buffer without hold selects
==========================================

In the global route of ``top-ptrim-1``, three quarters of the setup TNS
lay on one input. ``rdo_tready`` starts with the input budget's 40% of the
period gone, loses about 95 ps more to the derates on the clock insertion
(runs/closure_2.rst), and drove the hold selects of the output buffer's
data registers. From the table of failing endpoints in runs/closure_6.rst:

=============================  =========  ===============
endpoints                      count      TNS (ps)
=============================  =========  ===============
``u_read_gather.next_beat``    257        -12,452
``rdo_tdata``                  273        -17,933
all                            779        about -38,200
=============================  =========  ===============

The worst path was ``rdo_tready`` into the ``rdo_tdata`` registers at
-125.9 ps. Placing that cone in a region at the east edge had made it worse
(``top-route-5``), so the fix is in the RTL (doc/design_review.rst, R25).

The change
----------

The output and next registers are replaced by two output registers that
take turns at the port, picked by a select register, ``output_select``. The
register not shown is filled from the slots while any beat waits there, and
otherwise from the OR bus. Every load enable in the buffer now comes from
registered state, so the output registers, the slots and the slot pointers
sit behind their gates with no hold select, and ``rdo_tready`` reaches only
``rdo_tvalid``, ``output_select`` and ``second_valid``. The port data is a
2:1 select after the registers. The specification gives the rules and the
bound that the buffer relies on (section Output buffer): a taken register
loads one edge later at the earliest, so an arriving beat must find at
most nine beats held, which the read check's limit of ten outstanding
requests gives.

The testbench now checks that bound at every arrival, from the ports and
the fixed latency. It follows from two checks that the bench already made
(at most ten readouts outstanding, and the latency on every read), so it
catches nothing that they miss. It states the buffer's own condition where
a later change of the credit or the latency would break it.

Checks on the RTL
-----------------

All from the side checkout of the change, with ``-j 3``. Design, bench,
coverage and mutants were run again on commit 86b470c, after the comments
of the RTL were settled, with the same figures (one run of the four
checks, 33 min).

================================  ============================================
check                             result
================================  ============================================
design, bench (``bench-5``)       design 14 of 14; bench 17 of 17 in 153 s,
                                  sustained 3.7782 a cycle and same-word
                                  1.0817, as before
coverage                          100% of 689 lines, 99.6% of 251 branches;
                                  the one branch left is the ``test_mode``
                                  arm of the reset synchronizer, as before
mutants (``mutants-4``)           30 of 30 and 19 of 20 (control), 754 s; the
                                  two mutants drawn in the read gather were
                                  caught, and the survivor is the
                                  ``state == ISSUE`` term of
                                  ``occ_recycle_sched``, as before
mutants, ``--seed 2``             26 of 30 and 18 of 20 (control), 794 s,
(``mutants-5``)                   both bars met; none of its six survivors is
                                  in the read gather or the read check
four-state simulation             pass (scripts/fourstate_sim.sh)
early run on the synthesized      constrained, exceptions and sdc pass
netlist
lock                              not compared: the side checkout has no
                                  lock folder beside it
================================  ============================================

The survivors of the second draw are in the banks, the reset of the slice
registers and a clock gate's reset term:

.. code-block:: text

   rtl/occ_bank_clear.sv:107: '~(|readout_now)' stuck at 1 (u_bank_6.u_clear.init_step)
   rtl/occ_bank_rmw.sv:100: u_bank_6.u_rmw.forward stuck at 0 in 'forward | ~now_busy'
   rtl/ilmenite_occ.sv:282: u_core_reset.rst_late_n stuck at 1 as the condition of 'qin_valid[bank] <= 2'b00;'
   rtl/occ_bank_clear.sv:77: bit 0 of a constant inverted in 'end else if (marker) begin' (marker_age)
   rtl/occ_clock_gate.sv:14: '~rst_n' inverted (u_bank_1.u_readout.u_response_gate.open)
   rtl/occ_bank_rmw.sv:114: u_bank_7.u_rmw.port_wait stuck at 0 (wait_count)

They are not in the draw that sign-off judges, and no test was written for
them here.

Two scratch checks, not committed, back the change:

- A co-simulation (Verilator) ran the old and the new read gather side by
  side on the same inputs, with a credit of ten as in the read check,
  random ``rdo_tready`` and random core resets: ten seeds of about 600,000
  cycles. ``rdo_tvalid``, ``beat_taken`` and ``rdo_tuser`` agree at every
  edge, and so does ``rdo_tdata`` whenever ``rdo_tvalid`` is 1. While
  ``rdo_tvalid`` is 0, ``rdo_tdata`` also agrees, except between a core
  reset and the first beat after it. The old output register took a beat
  at the edge where the buffer entered reset, and the new buffer shows
  output register 0 after reset. Neither value is specified. With a credit
  of eleven the new buffer disagrees on 2,809 edges of one seed.
- The bench on a read check that accepts up to eleven outstanding
  requests fails in ``readout`` and ``random`` with eleven readouts in
  flight. With that check also taken out of the bench, ``readout`` fails on
  the new bound (a beat entering behind ten held beats), and ``random``
  passes, because none of its beats arrived at a full buffer.

Synthesis
---------

``make LEVEL=ilmenite_occ RUN=gather synth`` (``top-gather-1``, 30 s),
against the synthesis of ``top-ptrim-1``, whose RTL is the same as before
the change. The top is flattened, so the read gather's cells were also
counted by the flow's synthesis script on ``occ_read_gather`` alone
(scratch, with the same libraries and settings).

=====================================  ==============  ==============
figure                                 before          after
=====================================  ==============  ==============
top cells                              22,215          21,531
top flip-flops                         6,577           6,578
read gather cells, alone               7,342           6,810
read gather flip-flops                 2,819           2,820
read gather clock gates                16              16
read gather area, alone                1,306.7 um2     1,212.8 um2
registers reached from ``rdo_tready``  544             8
=====================================  ==============  ==============

The last row is a Yosys query of each synthesized top for registers that
``rdo_tready`` reaches through logic alone. Before the change they were
the 256 ``rdo_tdata`` and 258 ``next_beat`` registers, ``rdo_tuser``, the
slot pointers and count, ``next_valid`` and ``rdo_tvalid``, and the read
check's ``outstanding`` and ``rdq_tready``. After it they are
``rdo_tvalid``, ``output_select``, ``second_valid``, ``outstanding`` and
``rdq_tready``. No clock gate is in either cone.

What is open
------------

- Timing is not measured. The top has not been placed or routed with
  this RTL, so the gain on ``rdo_tready`` is still to be seen. The new port
  path runs from ``output_select`` through a fan-out of 258 and a 2:1
  select to the ``rdo_tdata`` and ``rdo_tuser`` pins, and must meet the
  output budget (435.2 ps inside, less the derates on the insertion). The
  next global route of the top judges both.
- Gate-level simulation and the rest of sign-off were not run.
- The bench's new check on the buffer's room was written with the RTL, by
  the same hand. The review of R25 ran its own simulations of the bound
  instead (doc/design_review.rst).
