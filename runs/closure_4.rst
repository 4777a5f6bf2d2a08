The top routed on the committed flow, and the top's timing ECO
===============================================================

This record covers ``top-ref-1`` taken from global route to the router's
end, the first timing ECO rounds at the top, the removal of buffer chains
that the round found on the failing paths, and flat timing of the routed
hierarchy of ``top-request-1``. Timing is at SS, functional mode, 925.9 ps,
from extracted parasitics unless marked; hold is given at SS and FF.

top-ref-1 routed
----------------

``top-ref-1`` (flow of commit 13cdd8e, whose flow files the committed flow
has again since a7166e7, on the signed-off bank ``bank-eco-2``) was routed
from its global route at commit a133a70, eleven threads. The router went
from 6,064 violations to none in seven iterations (6,064, 696, 522, 12, 2,
2, 0) in 2 hours 13 minutes, an ECO trial sharing the machine for the
first 70 minutes. Timed from the extraction of the routed database before
the ECO (the first line of the ECO's own report):

==========================  =========================================
figure                      top-ref-1, routed, before the ECO
==========================  =========================================
setup SS                    -58.6 ps, TNS -6,186.1 ps
setup SS at 892.9 ps        -91.6 ps
hold SS / FF                -40.4 / -25.2 ps
router violations           0
==========================  =========================================

So the committed flow's top comes out of the router 36.4 ps better than
``top-request-1`` (-95.0 ps), with hold about the same; its TNS is larger.

The worst path after the slew repair ran from the input ``rdo_tready`` to
the readout data register ``rdo_tdata[192]``: 370.4 ps of input budget
from the mean clock arrival, then 408 ps through 17 cells. Six of them are
``BUFx6f`` cells in two rows of three, each driving only the next one
within a micron, at about 15 ps each: buffers that the global route's
setup repair had put in to take loads off a net, left with one load each
once other moves had taken the rest. Sizing cannot take them out.

A timing ECO at the top
-----------------------

The ECO stage (flow/eco.tcl) was on at the bank only. From commit c96e612
it is on at the top too, and reads the routed bank's views, as the final
stage and sign-off do (the tree and global route stages go on reading the
bank's early views).

Trial on top-request-1 (stopped)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The round's repair session was first tried on the routed database of
``top-request-1`` (flow of 79c72df), from a scratch script that runs the
committed stage's two sessions by hand:

==============================================  ===========  ===========  ===============
step                                            setup WNS    setup TNS    hold SS / FF
==============================================  ===========  ===========  ===============
before                                          -95.0        -3,729.2     -38.2 / -30.4
after slew and capacitance repair               -86.8        -3,149.3     -38.2 / -30.4
after setup sizing (four passes)                -21.4        -322.1       -50.6 / -43.7
after sizing at 892.9 ps                        -4.9         -39.6        -50.6 / -43.7
after hold repair (992 buffers)                 -32.3        -109.8       +6.2 / +6.0
==============================================  ===========  ===========  ===============

(ps at SS; changed nets carry placement estimates.) The hold buffers cost
27.4 ps of setup. Its route was stopped by hand in the first iteration to
give the cores to ``top-ref-1``'s route. From it, commit 49b63c7 adds two
passes of sizing after the hold repair, with the cells on hold paths within
twice the hold margin kept as they are.

top-ref-eco-1: one round on top-ref-1 (route stopped)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage of commit 49b63c7 on ``top-ref-1``:

==============================================  ===========  ===========  ===============
step                                            setup WNS    setup TNS    hold SS / FF
==============================================  ===========  ===========  ===============
before                                          -58.6        -6,186.1     -40.4 / -25.2
after slew and capacitance repair               -43.9        -6,008.9     -40.4 / -25.2
after setup sizing                              -40.0        -3,093.1     -40.4 / -25.2
after sizing at 892.9 ps                        -40.2        -3,329.8     -40.4 / -25.2
after hold repair (69 buffers)                  -40.2        -3,328.1     +6.1 / +6.0
after sizing behind the hold repair (1 cell)    -40.2        -3,330.3     -18.3 / -23.0
==============================================  ===========  ===========  ===============

1,033 cells added, 466 resized (2.82% of 53,183 instances), 15,348 nets
routed again, 12,075 of them beside changed cells. Sizing stopped at
-40.0 ps on the ``rdo_tready`` paths above. Here the hold repair cost no
setup, and the sizing after it changed one cell. The hold figures after
that sizing are not a real loss: that step reads the extracted parasitics
again, which still name the nets that hold buffers have since split, and
annotate them with their old wires, while the buffers' own nets keep
estimates; the repair itself changed one cell off every hold path. The
routed figures below show hold as it is. The route of this round was
stopped by hand in its first iteration (80% done, 5,541 violations open)
once the round below was ahead of it.

Buffer chains
~~~~~~~~~~~~~

A probe on ``top-ref-1``'s routed database listed, on the 215 endpoints
that fail setup, 50 buffers whose only load is another buffer, 43 of them
within 20 um of it and nearly all within a micron (``rebuffer*`` cells of
the global route's setup repair). Removing the 42 within 10 um, with their
nets' wires taken off before the incremental global route starts, took TNS
from -6,186 to -312 ps on estimates for the changed nets; inside the
incremental route the removal stops with GRT-0703. Commit 4a0f543 makes
that the first step of the round where ``ECO_UNCHAIN`` is 1, which the top
sets and the bank does not (the bank's signed-off round was made without
it).

top-unchain-1: one round with the chains removed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage of commit 4a0f543 on ``top-ref-1`` (``RUN=unchain``, the
database and extraction of ``top-ref-1``'s route copied in):

==============================================  ===========  ===========  ===============
step                                            setup WNS    setup TNS    hold SS / FF
==============================================  ===========  ===========  ===============
before                                          -58.6        -6,186.1     -40.4 / -25.2
after 64 chain buffers out, slew repair         -20.6        -350.7       -40.4 / -25.2
after sizing at 892.9 ps                        -1.6         -1.6         -40.4 / -25.2
after hold repair                               -1.8         -1.8         +6.1 / +6.0
after sizing behind the hold repair             +1.2         0.0          (-18.3 / -23.0)
==============================================  ===========  ===========  ===============

1,038 cells added, 173 resized (2.28% of 53,183 instances), 67 removed (64
from chains), 14,293 nets routed again (11,703 beside changed cells).
The route started from the round's 14,293 stripped nets and ended clean
after seven iterations (6,893, 917, 655, 12, 1, 1, 0; 2 hours 8 minutes
of routing, eleven threads). Timed again from the
extraction of the routed database (the round's own last line):

==========================  =========================================
figure                      top-unchain-1, after its route
==========================  =========================================
setup SS                    -39.9 ps, TNS -1,231.7 ps
setup SS at 892.9 ps        -72.9 ps
hold SS / FF                -5.6 / -3.4 ps
router violations           0 before, 0 after
==========================  =========================================

Against the routed database before the round, setup WNS is 18.7 ps
better, TNS a fifth, and hold 35 and 22 ps better; but the route lost
41.1 ps of the +1.2 ps that the repair had reached on estimates, and hold
ended 9 to 12 ps short of the repair's +6 ps. The 25 worst endpoints
(a probe of the round's database and extraction) are the read gather's
slot and next-beat registers of beats 97, 117 and 123 and a few readout
data registers. The worst (-39.9 ps) starts at ``u_bank_1/rsp_valid``
(454.7 ps of the bank's clock to output), crosses the spine in three
repeaters (199 ps), and fans out through a buffer that the round's own
slew repair put in (``load_slew31200``, ``BUFx16f``, 83 loads, 70.7 fF),
whose wire to the ``AO222x2`` that follows takes most of 200 ps; a hold
buffer of the round (``hold31294``, ``BUFx2``, 86.7 ps) sits on the same
path. So the estimates that the repair works with read the new buffer's
long net short, and the hold repair put a buffer on a path that setup
needs. These are the far-bank response paths that ``top-request-1``
showed too: a bank's response crosses about 700 um of spine and fans out
to the gather's slots in one cycle.

Final stage of top-unchain-1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final stage (fill, extraction, routed bank views) at commit 4a0f543:

==========================  =========================================
figure                      top-unchain-1, final
==========================  =========================================
setup SS / FF               -39.9 ps (TNS -1,231.7 ps) / +145.3 ps
hold SS / FF                -5.6 ps (TNS -12.0) / -3.4 ps (TNS -7.3)
mean clock arrival SS / FF  907.3 / 509.9 ps (935.8 / 538.8 in ``top-request-1``)
slew violators (final)      41 lines, worst 504.1 ps
area                        219,254 um2, 73% with the banks
router violations           0
==========================  =========================================

Of the 41 slew lines, ten are ``cam_out_data`` port buffers again (up to
404.8 ps; ``output1042`` is driven by a ``BUFx5`` 37 um away, so the wire
the router gave it is longer or higher in resistance than that distance
suggests, which was not looked into), and three are the camera reset
synchroniser's ``D`` and ``SETN`` pins at 504 ps: they hang on a tie-high
net of ten pins driven by one ``TIEHIx1`` about 70 um away. The round's
slew repair did not take either up; why was not found. The tie net's
cause is in synthesis: flow/synth.tcl maps constants with ``hilomap
-singleton``, one tie cell for all the loads of a value, and no later
stage splits tie nets (OpenROAD's ``repair_tie_fanout`` is not run), so
the camera reset's constant inputs in the band share a tie cell placed
outside it. That was found by reading the scripts; no change was made. No sign-off was
run on this database. The README's routed picture
(``runs/ilmenite_occ_routed.png``, from ``make LEVEL=ilmenite_occ
RUN=unchain routed-picture``) is of its GDS.

Partial sign-off of top-unchain-1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ilmenite_occ.toml -j 8 --only
slack,clocks,electrical --out build/signoff_unchain_timing`` from the main
checkout, with ``build/ilmenite_occ`` holding ``top-unchain-1``'s stages
(a partial run, so no sign-off verdict). The other checks were not run on
this database.

=============  =========================================================
check          result
=============  =========================================================
slack          open, 31 of 36 items pass. Setup func SS -39.9 ps
               (``u_bank_1/rsp_valid`` to ``g_slot[4].beat[97]``), 160
               endpoints; hold func and shift SS -5.6 ps
               (``u_bank_5/rsp_data[14]`` to ``g_slot[2].beat[142]``) and
               FF -3.4 ps (``u_init_wait.busy_seen[3]`` to
               ``qin_data[463]``'s scan input), four endpoints each; shift
               setup passes
electrical     open, 7 of 13 items pass. Slew over 0.32 ns on 19 pins at
               SS, 20 at TT, 36 at FF; worst 497.3 ps at SS on the camera
               reset synchroniser's ``SETN``; capacitance passes
clocks         open, 19 of 22 items pass. Port skew of ``core_clk`` 75.4 ps
               at SS and 52.2 ps at TT (limit 46.3 ps), one register over
               (``prior[28]`` at 831.9 ps against a mean of 907.3 ps at
               SS; 30 over in ``top-request-1``); ``cam_clk`` 51.0 ps at
               SS against its 50 ps, 12 of 1,026 over (``cam_out_data``
               registers late; within the limit in ``top-request-1``);
               clock slew passes
=============  =========================================================

Sign-off's slack equals the final stage's to the tenth of a picosecond at
SS, setup and hold. The pending rows of the top's slack, slew and port
skew now carry these figures. The run took 44 minutes.

Flat timing of top-request-1
----------------------------

``scripts/flat_timing.sh`` on the final netlists and extracted parasitics
of ``top-request-1`` and ``bank-eco-2`` (``TOP_NETLIST`` and ``TOP_SPEF``
pointed at that run's folder, two threads a corner), run at commit
a133a70:

==================================  ===============================================
item                                result
==================================  ===============================================
netlists                            pass: eight ``occ_bank`` copies, every cell linked
parasitics                          FAIL: 4 drivers unannotated (``place22556`` to
                                    ``place22559``, top buffers that drive nothing);
                                    the 1,200 outputs without a net (the bank's
                                    ``clkload*`` dummy loads, 150 in each copy) are
                                    listed apart and do not fail the item
setup SS                            FAIL: -95.0 ps, as the top's own final timing
hold SS / FF                        FAIL: -68.0 / -41.8 ps
setup across banks SS               FAIL: -54.7 ps (``u_bank_5`` ``queue_entry``
                                    scan out to ``u_bank_3`` scan in), -48.0 ps
                                    (``u_bank_0/rsp_lane`` to ``next_beat[126]``)
hold across banks SS / FF           FAIL: -40.2 / -13.7 ps (``u_bank_4/rsp_data``
                                    to the read gather's slot registers)
clock skew, banks against the top   FAIL at SS on all eight (55.2 to 81.2 ps ahead;
                                    limit 46.3 ps), at FF on the four west banks
                                    (53.6 to 55.5 ps)
==================================  ===============================================

Mean register clock arrival at SS: top 935.8 ps, banks 854.6 to 856.3 ps
(west four) and 875.2 to 880.6 ps (east four). The worst flat hold path is
an input (``rdq_tdata[0]`` to ``u_read_check.request_x[0]``, -68.0 ps):
flat timing counts the port budget from the mean of all registers, the
banks' included, so the input's clock reference sits at 826.5 ps against a
capture clock of 979.8 ps. All of it comes back to one cause: the banks'
registers are clocked well ahead of the top's. The tree stage levels the
bank pins against the top's registers on placement parasitics, and the
routed top's registers come out later than that estimate. The four
buffers that drive nothing are what the ECO stage's sweep of such cells
removes; ``top-request-1`` had no ECO. (The message of commit d63b767
said that the dummy loads fail the item; the check counts them apart, and
they do not.)

Flat timing of top-unchain-1
----------------------------

The same check on the final netlist and extraction of ``top-unchain-1``
with ``bank-eco-2`` (four threads a corner, at commit 94e0e17):

==================================  ===============================================
item                                result
==================================  ===============================================
netlists, parasitics                pass (no driver unannotated; the 1,200 dummy
                                    loads listed apart)
setup SS / FF                       FAIL -54.6 ps (TNS -347.0 ps) / pass +154.7 ps
hold SS / FF                        FAIL -29.6 ps / -9.0 ps
setup across banks SS               FAIL -54.6 ps: ``u_bank_5`` ``queue_entry[19]``
                                    to ``u_bank_3``'s first queue register's scan
                                    input, and the same between ``u_bank_7`` and
                                    ``u_bank_5`` (-48.6 ps)
hold across banks SS / FF           FAIL -29.6 / -9.0 ps (``rsp_data`` of
                                    ``u_bank_4`` and ``u_bank_5`` to the read
                                    gather's slot registers)
clock skew, banks against the top   pass at both corners: banks 22.2 to 42.7 ps
                                    ahead at SS, 2.4 to 18.3 ps at FF
==================================  ===============================================

With the top's mean arrival at 907.3 ps (28.5 ps earlier than in
``top-request-1``) every bank is within the 46.3 ps, the west four with
3.6 to 6.3 ps to spare at SS. The worst flat setup is a scan connection
from one bank's chain end into the next bank's chain, timed in the
functional mode that flat timing reads; the top's own timing, with the
banks as views, puts that path elsewhere than its worst. Hold across the
banks is short at both corners on the response data into the gather.
