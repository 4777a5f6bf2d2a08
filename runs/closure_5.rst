The read gather's lane select, camera crossings on M7, and tie cells
=====================================================================

This record covers three changes made for the top's open items after
``top-unchain-1`` and the whole sign-off of that run. Timing is at SS,
functional mode, 925.9 ps, from extracted parasitics unless marked.

Response path into the read gather
----------------------------------

The worst path of ``top-unchain-1`` (sign-off's setup report, func, SS):

.. code-block:: text

   0.5520 ^ u_bank_1/core_clk (occ_bank)
   1.0068 v u_bank_1/rsp_valid (occ_bank)
   1.2916 v _19420_/Y (AND2x6_ASAP7_75t_SL)          rsp_valid and lane
   1.3604 v load_slew31200/Y (BUFx16f_ASAP7_75t_R)    83 loads, 70.7 fF
   1.5604 v _19675_/Y (AO222x2_ASAP7_75t_SL)
   1.6919 ^ hold31294/Y (BUFx2_ASAP7_75t_R)
   1.7312 v u_read_gather.g_slot[4].beat[97]$_DFF_P_/D
                                       -0.0399   slack (VIOLATED)

``rsp_valid`` and ``rsp_lane`` of each bank gated 256 lane gates after
the spine crossing, and the merged bit then fed the ten registers of the
output FIFO. 160 endpoints failed, all of this kind or ``rdo_tdata``.

A first fix added an arrival register between the OR bus and the FIFO and
took it as a spare cycle of latency. A review of that change, made in the
same way as the review of the plan, worked one readout through the RTL
edge by edge and found the latency then ten cycles from the accepted
request, one over the limit: the specification's table had put the request
register at edge 1, where the RTL loads it at edge 0, so it counted eight
cycles where the RTL already had nine (doc/design_review.rst, R24). The
arrival register was dropped and not routed.

The fix that stands (commit 89523f6, doc/design_review.rst, R23) takes the
valid and lane bits off the bus. A readout reads one even and one odd bank,
and an idle bank returns zero, so each lane is the OR of the four even or
the four odd banks' words. The check delay line carries the parity of the
request's first bank to the OR bus and swaps the two. The banks'
``rsp_valid`` and ``rsp_lane`` outputs are left open at the top. The far
bank's data bit now meets a 4-input OR and a 2:1 select whose control is a
local register. Latency, rate and the bank are unchanged.

==============================  ============================================
check (lane select RTL)         result
==============================  ============================================
bench (``bench-4``)             17 of 17 in 138 s, sustained 3.7782 a cycle,
                                the same as before
coverage                        100% of lines, 99.6% of branches (unchanged)
mutants (``mutants-3``)         30 of 30 and 19 of 20 (control), 1,085 s;
                                the one survivor is the ``state == ISSUE``
                                term of ``occ_recycle_sched`` as before
bench on a broken select        FAIL, 9 of 17 runs: lane 0 selected from the
                                delay line one stage early (a scratch copy,
                                not committed)
Yosys elaboration               ``hierarchy -check`` and ``check -assert``
                                pass
==============================  ============================================

The hold paths from the near banks' ``rsp_data`` still end at the same D
pins as the far banks' setup paths, so a hold buffer placed after the
select costs setup on the far banks. That is for the routed run to show.

Tie cells at the top
--------------------

Synthesis maps constants with one tie cell a level (``hilomap
-singleton``). At the top the tie-high net ran about 70 um to ten pins of
the reset synchronisers of all three clocks, and sign-off's slew check
read 497.3 ps at SS on ``u_cam_reset.sync_stage[1]/SETN``. The top's tree
stage (flow/ilmenite_occ/clock.tcl, commit 3fa3eb6) now gives each load a
tie cell beside it (``repair_tie_fanout``) and names the new cells
``tie_N``. Tried on the placed database of ``top-unchain-1``: nine cells
placed next to their loads, legalised with a largest move of 1.3 um. The
bank keeps its single tie cell, and no bank stage's inputs change.

Camera output nets
------------------

The other slew misses of ``top-unchain-1`` (ten to twelve pins, 0.33 to
0.40 ns) are at the inputs of the ``cam_out_data`` port buffers at the
south edge. A timing report of one of them:

.. code-block:: text

     1   34.4   18.6   35.5  675.7 v place18270/Y (BUFx5_ASAP7_75t_L)
                393.0  129.3  805.0 v output1042/A (BUFx2_ASAP7_75t_L)

The repeater stands above the south bank row and the port buffer below
it, 150 um apart, and the router took the whole run on M3 in the free
strip at a bank's edge (the bank's blockage leaves 0.85 um and 1.24 um at
its sides) or beside a bank in a channel, with 34 fF of wire. The same
nets failed in ``top-request-1`` before any ECO, so the global route chose
them. We ran four global routes of ``top-unchain-1``'s tree database
(scratch script, global route only) and counted the south-edge nets with
more than 50 um of vertical route on M2 to M5 across the south bank row:

=======================================================  ===========  =========
global route                                             nets on M3   overflow
=======================================================  ===========  =========
as the flow                                              31 of 449    0
no M2 to M5 capacity in the bank edge strips             27           0
``-resistance_aware`` layer assignment                   31           0
no M3 or M5 capacity across the bank rows                0            0
=======================================================  ===========  =========

With the edge strips closed the nets moved into the channels. The last
setting keeps M2 and M4 for the cells in the channels and leaves M7 as the
only vertical layer over the rows, as the plan means the camera bus to
cross. It is in the top's layer settings from commit 99a8db4
(flow/ilmenite_occ/layers.tcl), so every top stage from the floor plan
reruns.

Whole sign-off of top-unchain-1
-------------------------------

``signoff run signoff/ilmenite_occ.toml -j 4`` on ``top-unchain-1`` (the
final database of commit 4a0f543) from the checkout at ec199b1, four
hours and 23 minutes, of which the DRC windows took about two hours. Peak
memory was not logged this time; the sign-off process alone held 20 GB at
one reading.

==============================  ============================================
check                           result
==============================  ============================================
verdict                         SIGNOFF OPEN: 26 checks pass, and slack,
                                clocks, electrical and record are open on
                                their pending rows; none fails
slack                           setup -39.9 ps func SS (160 endpoints), hold
                                -5.6 ps SS and -3.4 ps FF (4 each); shift
                                setup +4.29 ns
clocks                          port skew core_clk 75.4 ps SS, 52.2 ps TT
                                (``prior[28]``), cam_clk 51.0 ps SS (12
                                registers); clock slew 42.6 ps
electrical                      slew over on 19 pins SS, 20 TT, 36 FF (the
                                tie net and the ``cam_out_data`` port
                                buffers)
DRC, LVS                        pass: 0 violations beyond the stock cells'
                                markers, no short, no open of 40,137 nets
power, IR                       454.4 mW (workload, TT); IR 1.93% VSS and
                                1.78% VDD
others                          lock, size, structure, design, equivalence,
                                bench, coverage, RTL, gate-level simulation,
                                placement, mutants, crossings, parasitics,
                                corners, grid, SDC, constrained, exceptions,
                                macros, routing, levels and goals pass
==============================  ============================================

The RTL-reading checks ran on the RTL of ec199b1, before the lane select.

top-lanes-1
-----------

``top-lanes-1`` takes the lane select, the tie cells, the closed rows
and the bank derate (commit 6fba566, eleven threads, on ``bank-eco-2``).
It was started twice before that and stopped by hand: once with the
arrival register (in global placement) and once before the rows and the
derate were added.

==================  ===========  ===========  ==================  ==============
stage               setup WNS    setup TNS    hold SS / FF        note
==================  ===========  ===========  ==================  ==============
placement           +5.7         0            -5.3 (SS)           ideal clocks
tree                -14.1        -60.1        +3.2 (SS)
global route        -158.0       -33,643.4    +10.6 / -12.2       no overflow,
                                                                  1,177 hold
                                                                  buffers
==================  ===========  ===========  ==================  ==============

At 892.9 ps the tree gave -47.1 ps (TNS -1,569.4 ps), against -39.2 ps
(TNS -6,433.9 ps) for ``top-ref-1``. The read gather's paths leave the
worst list: after the tree the nearest is ``u_bank_1/rsp_data[25]`` to
``next_beat[25]`` at +1.5 ps. The worst path at global route is a lane bus
register to a slice register (``bus_entry[169]`` to ``qin_data[629]``,
301 ps on one estimated wire); ``top-ref-1`` read -132.3 ps at the same
stage and -58.6 ps once routed.

The router ended clean after five iterations (7,469, 762, 242, 4, 0) in
1 hour 57 minutes. Timed from an extraction of the routed database in a
scratch session (the ECO stage extracts again when it runs), before any
ECO:

==========================  ========================  ========================
figure                      ``top-lanes-1``           ``top-ref-1``
==========================  ========================  ========================
setup SS                    -73.4 ps, TNS -3,997.6    -58.6 ps, TNS -6,186.1
hold SS / FF                -56.8 / -51.4 ps          -40.4 / -25.2 ps
worst setup                 lane bus to slice         ``rdo_tready`` to
                            registers                 ``rdo_tdata``
worst hold                  ``cam_in_data`` to        not recorded
                            ``u_cam_stage``
router violations           0                         0
==========================  ========================  ========================

The worst setup path, ``bus_entry[164]`` to the slice register
``qin_data[716]``, loses 92.7 ps to clock skew (launch at 953.5 ps,
capture at 860.8 ps) and about 190 ps to a ``BUFx2`` on a long wire. One
read gather path is still open, ``next_beat[79]`` at -67.0 ps, and
``bank_rdq_valid`` at -40.3 ps; sixteen of the twenty worst endpoints are
slice registers. The worst hold is on the camera inputs into the first
stage, now that they cross the north bank row on M7 with less delay than
the global route's estimate; from the banks it is -21.5 ps
(``u_init_wait.busy_seen[3]``). None of this has been through the ECO
stage yet, which is the next step (``make LEVEL=ilmenite_occ RUN=lanes
gds`` from the saved stages).

Not done
--------

- Port skew of core_clk: the one register over, ``prior[28]``, sits with
  the other PRIOR bits under ``u_reg_file.u_prior_gate``, whose branch the
  tree stage's trim does not move (only registers below the delay chain
  move). No fix was tried.
- Flat setup across banks: the scan connection from ``u_bank_5`` into
  ``u_bank_3`` carries six hold buffers inside ``u_bank_3`` (about 270 ps)
  and 127 ps of skew between the two banks' registers. It is a bank matter
  and was not worked on.
