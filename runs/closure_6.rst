Clock balance by leaf, the ECO of top-lanes-1, and the bank's ECO again
========================================================================

Timing is at SS, functional mode, 925.9 ps, unless marked. Clock
arrivals are the midpoint of early and late arrival at a register's clock
pin, as the port budgets count them, at the slow corner, against the mean
of all of the clock's registers at the top level.

The bank's ECO stage with the current script
--------------------------------------------

The top's changes to flow/eco.tcl (commits 49b63c7 and 4a0f543) change
the bank's ECO stage hash too, and the bank's ECO had last run before
them. It was run again on a copy of the bank's stages (``bank-ecocheck``:
``make LEVEL=occ_bank RUN=ecocheck views`` from the flow of commit
59b4e54, six threads): the round added 88 cells and resized 32, as in
``bank-eco-2``, the sizing after the hold repair found nothing to do at
the signing period, the router kept no violation, and the round ended at
setup +8.5 ps and hold +8.5 ps SS and +0.4 ps FF. The database it wrote,
9_eco.odb, is byte for byte the one of ``bank-eco-2`` (the same SHA-256),
so the final stage's inputs did not change and make rebuilt nothing after
it: the signed-off bank, its views and its GDS stand as they are. The
repair took 7 min and the route 54 min.

ECO of top-lanes-1
------------------

``make LEVEL=ilmenite_occ RUN=lanes gds`` from the saved stages of
``top-lanes-1`` (flow of commit 6fba566; the checkout's flow was the same
file for file). The round's lines from reports/9_eco.txt:

.. code-block:: text

   before: setup WNS -73.4 ps, TNS -3316.0 ps (SS); hold WNS -21.5 ps (SS), -20.5 ps (FF)
   after slew and capacitance repair: setup WNS -71.2 ps, TNS -2232.3 ps
   after setup sizing: setup WNS -50.8 ps, TNS -1107.2 ps
   after sizing at the judging period: setup WNS -40.3 ps, TNS -931.3 ps
   after hold repair: setup WNS -40.3 ps; hold WNS 8.5 ps (SS), 6.0 ps (FF)
   after sizing behind the hold repair: setup WNS -40.3 ps, TNS -899.6 ps;
     hold WNS 8.5 ps (SS), -4.7 ps (FF)
   cells: added 841, resized 399, moved 0 (2.40% of 51619 instances),
     removed 10 (7 from buffer chains); nets routed again 13137

(The hold figure before the round, -21.5 ps, is the stage's own reading
with scan enable and test mode free; the scratch timing session of the
previous record read -56.8 ps on the camera inputs with another
parasitics file, and the stage's figure is the one to go by.)

The path the round could not size away is the read check's request
register into the banks' ``bank_rdq_valid`` registers, -40.3 ps. It is a
clock path more than a logic path:

.. code-block:: text

   launch  u_read_check.request_y[1]/CLK   956.2 ps (late, behind the request gate)
   capture bank_rdq_valid[3]/CLK           756.9 ps (early, clkbuf_leaf_39_core_clk_regs)
   data    15 stages, 744 ps               slack -40.3 ps, CRPR +35.2 ps

With the derates taken out, the capture register sits about 97 ps before
the mean of the top's registers, and the launch register about 16 ps after
it. The clock balance below is for that kind of miss as much as for port
skew.

The route of the round stopped 6 min into the router's second iteration
with DRT-1231 on ``u_bank_1/rdq_addr[4]`` (a pin without an access point,
on a net that the round did not change); the stage stripped that net's
wires and routed again in a new session, as it is written to.

The second session stopped the same way 6 min into its second iteration,
on ``u_bank_1/rdq_addr[7]``, the pin beside the first (the bank's north
edge, pins 1 um apart at x = 97 to 99 um). Each restart starts the router
again from the round's unrouted database, so each cost the whole first
and second iteration (about 55 min each at eleven threads). No standard
cell lies within 3 um of those pins in the round's database, so what takes
their access was not found. The run was stopped by hand after the second
stop, to give the machine to the detailed route of ``top-ptrim-1`` (below):
``top-lanes-1`` has no routed ECO result, final database or sign-off, and
the flow it ran is superseded by the leaf balance. For the next ECO route
of the top: on DRT-1231 at a bank pin, strip the nets of that bank's pins
around it, not only the one named, so that one restart serves.

Clock balance by subtree and leaf
---------------------------------

The routed and extracted ``top-lanes-1`` (before its ECO) had the
following spread of register clock arrivals (scratch probes on the
database and an extraction of it; registers on port paths are those
reached from an input port through any depth of logic to D, or reaching an
output port from Q):

==========  ======================================  ==============================
clock       leaf means, all registers               registers on port paths
==========  ======================================  ==============================
core_clk    -104.6 to +60.6 ps (5,471 registers)    -88.5 to +13.0 ps (1,110)
cam_clk     -43.5 to +59.8 ps (1,028)               -43.7 to +60.1 ps (1,026)
==========  ======================================  ==============================

Sign-off's clocks check holds the registers on port paths within 5% of
the period of the mean: 46.3 ps for core_clk and 50 ps for cam_clk. On
core_clk, ``read_taken`` (-88.5 ps), ``rdo_tuser`` and the read gather's
slot pointers (-53 to -60 ps), all fed by ``rdo_tready`` or ``rdq_tvalid``,
sat on early leaves; on cam_clk a stretch of the band around x = 160 to
230 um (``first_data[55]`` to ``[83]``, +60 ps) hung behind one repeated
branch that every nearby leaf shared. The same probe on the tree stage's
database, with placement parasitics, put the same registers at the same
ends (port registers: core_clk -85.1 to +14.2 ps, cam_clk -32.8 to +41.8
ps; leaf means of core_clk -105.8 to +59.5 ps): the tree stage sees these
offsets, so they can be fixed there. (The sign-off of ``top-unchain-1``
counted 1,109 port registers on core_clk, where the probe counts 1,110.)

The tree stage's existing steps level whole branches (the gates to the
ungated registers, the port register gates, the banks against the top).
The new step (flow/ilmenite_occ/clock.tcl, LEAF BALANCE) balances within
them, once for core_clk before the levelling and once for cam_clk after
its branch balance: first the highest subtrees (a clock gate, or a buffer
with everything below it) whose registers are off the mean by more than
half a buffer step (15 ps), then the leaves twice. An early one gets
buffers ahead of its input; a late one takes its input from a tree net of
its own branch that comes nearer the time it needs, so that no register
leaves its clock gate. The set of registers on port paths (any depth of
logic from an input port to D, or from Q to an output port) is only
reported; the balance acts on all registers.

Five versions were run through the tree stage on ``top-lanes-1``'s
detailed placement (run ``top-ptrim-1``); the figures are the step's own
report right after the balance, placement parasitics:

======  ===========================================  =====================  ===================  ====================
try     sources for a late leaf                      core_clk, all          core_clk, port       cam_clk
======  ===========================================  =====================  ===================  ====================
before                                               -105.6 to +54.9        -85.4 to +16.4       -34.3 to +47.8
1       gates, leaves twice; within 120 um           -17.8 to +41.3         -16.5 to +10.8       -19.1 to +48.6
2       the same within 300 um, leaves three times   -43.6 to +558.8        n/a                  -53.5 to +70.6
3       subtrees, leaves twice; within 60 um         -19.2 to +96.0         -17.7 to +9.5        -15.9 to +32.6
4       3, a late subtree without a source looked    -30.8 to +107.9        -15.2 to +8.9        not reached
        into; the moving input's own net excluded
5       4, one move a source a pass, no gate         -35.7 to +40.5         -13.7 to +10.4       -23.1 to +31.5
        output as a source
======  ===========================================  =====================  ===================  ====================

Try 2 diverged: a leaf hung on a net 200 um away reads far later than the
estimate (the wire is repeated only afterwards). In try 3 a late subtree
was chosen on one source and then refused it, and was not looked into:
the read gather's delay line gates stayed late and read +83 to +97 ps after
the tree stage's repair. In try 4 eight late leaves of one gated slice
branch were all hung on the gate's output and the buffer below it, and
came out 67 to 115 ps late: the estimate leaves out the load they add.
Try 5 is committed.

After the whole tree stage of try 5 (its setup and hold repair too), the
same probes on its database read:

==============================  ======================  ======================
figure                          top-lanes-1             top-ptrim-1 (try 5)
==============================  ======================  ======================
core_clk port registers, SS     -85.1 to +14.2 ps       -16.7 to +8.2 ps
core_clk port registers, FF     -50.4 to +17.1 ps       -12.3 to +7.3 ps
core_clk leaf means             -105.8 to +59.5 ps      -36.4 to +50.4 ps
cam_clk registers, SS           -32.8 to +41.8 ps       -29.6 to +24.6 ps
stage setup WNS / TNS           -14.1 / -60.1 ps        -15.8 / -70.1 ps
stage hold WNS                  +3.2 ps                 +3.4 ps
hold buffers of the stage       4,545                   3,854
==============================  ======================  ======================

What try 5 leaves: the gated slice branch ``g_slice[4]`` (92 registers,
none on a port path) stays 48 to 50 ps late, since no earlier net lies
within 60 um of its gate or of its leaves, and one camera leaf
(``first_data[83]``) came out 29.6 ps early. Both are inside the port
limits at the tree stage, but the flat skew bar of 46.3 ps counts every
register; a gate could take a source further away than a leaf can (in try
1, gates moved from up to 88 um came within 7 ps of their estimate).
Extraction read the camera clock about a third later than the tree
stage's estimate in ``top-lanes-1`` (+41.8 became +60.1 ps), so the
routed margin of cam_clk is not known until the run is routed.

Global route of try 5 (``top-ptrim-1``, 44 min against 91 for
``top-lanes-1``), from the stage's report and its path file:

==============================  ======================  ======================
figure                          top-lanes-1             top-ptrim-1
==============================  ======================  ======================
setup WNS (SS)                  -158.0 ps               -125.9 ps
setup TNS (SS)                  -33,643 ps              -49,162 ps
hold WNS, SS / FF               +10.6 / -12.2 ps        +8.9 / -10.0 ps
hold buffers of the stage       1,177                   826
overflow                        0                       0
setup repair, start to end      -199.4 to -110.5 ps     -167.3 to -101.5 ps
==============================  ======================  ======================

The worst core_clk paths moved. The lane bus into the slice registers
(``bus_entry`` to ``qin_data``, -158.0 ps) now reads -116.7 ps and the read
check into ``bank_rdq_valid`` -116.3 ps (-140.5 before); the worst is now
the readout's ready input, ``rdo_tready``, into the enables of the
``rdo_tdata`` registers (-125.9 ps), whose capture registers sat about 13
ps after the mean in ``top-lanes-1`` and are now at it.

The stage's TNS is 46% worse, but that figure is read inside the stage's
session after its repairs. Read afresh (a scratch session on each saved
global route, parasitics estimated from the global route, every failing
setup endpoint at SS grouped by register name), the two stand the other
way round:

==============================  ======================  ======================
failing endpoints, TNS          top-lanes-1             top-ptrim-1
==============================  ======================  ======================
all                             831, about -42,700 ps   779, about -38,200 ps
u_read_gather.next_beat         258, -17,488 ps         257, -12,452 ps
rdo_tdata                       264, -15,915 ps         273, -17,933 ps
qin_data (slice registers)      87, -3,824 ps           94, -3,276 ps
u_read_gather.g_slot            94, -1,678 ps           62, -1,231 ps
bank_rdq_valid                  8, -1,054 ps            8, -823 ps
==============================  ======================  ======================

Three quarters of the TNS in both is the readout's ready input,
``rdo_tready``, into the enables of the 256 ``next_beat`` and 264
``rdo_tdata`` registers: an input port path with the budget's 40% of the
period gone before it starts, through a fan-out of about 520. The leaf
balance moved that miss between the two register groups rather than
removing it. Whether the routed top gains is open until it is routed.
