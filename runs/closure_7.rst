The top on the new output buffer, and the ECO route at the bank pins
====================================================================

Timing is at SS, functional mode, 925.9 ps, unless marked. Clock
arrivals are the midpoint of early and late arrival at a register's clock
pin, against the mean of all of the clock's registers at the top level.

ECO route at the bank pins
--------------------------

The ECO route of ``top-lanes-1`` stopped twice on DRT-1231 at pins of
``u_bank_1`` (runs/closure_6.rst). Both nets had their wires when the
route began, and the round had not changed them. Each stop came in the
router's third iteration, so the router had ripped up a net that it had
not been asked to route and then found no access point at the bank pin.
The net that lost its wires after the first stop was routed from the
start in the second session without a stop at its pin.

The pins themselves are ordinary: M5, 24 x 192 nm, on the top's M5 track
grid, at the bank's north edge (a probe of the round's database and of the
detailed route before it). The routes before the ECO left each of them
straight north on M5, and no other net's wire lies on their tracks near
the pins.

Since commit a73890c every signal net on a pin of a hardened partition
loses its wires before a round's route (``ECO_BLOCK_PIN_NETS`` 1, top
only), so that the router routes all of them from the start. On the
routed ``top-lanes-1`` that is 1,958 nets, against the 13,137 that its
round routed again. It has not yet run in an ECO route. The bank keeps
the setting at 0, so its code path is unchanged, but the change moves the
bank's ECO stage hash and that stage was not run again here.

Detailed route of top-ptrim-1
-----------------------------

The detailed route of ``top-ptrim-1`` was started again from its global
route (the earlier session had been stopped in the router's second
iteration), reached 7,834 violations after the first iteration in 62 min,
and was stopped by hand 77 min in, in its second iteration, to give the
machine to ``top-pair-1``. ``top-ptrim-1`` has no routed database.

top-pair-1: the output buffer of R25
------------------------------------

``make LEVEL=ilmenite_occ RUN=pair build/ilmenite_occ_pair/8_grt.odb`` at
commit 86b470c (RTL of commit 6db0762, flow of a73890c), from synthesis.
The readout output buffer decides every load from registered state, so
``rdo_tready`` reaches 8 registers instead of 544 (doc/design_review.rst,
R25).

Placement and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

From ``reports/6_dpl.txt`` and ``reports/7_cts.txt``, against
``top-ptrim-1``:

===============================  ==================  ==================
figure                           top-ptrim-1         top-pair-1
===============================  ==================  ==================
logic cells after placement      27,646              26,994
placement WNS / hold             +5.7 / -5.3 ps      +4.5 / -5.2 ps
tree stage setup WNS / TNS       -15.8 / -70.1 ps    -5.3 / -12.2 ps
tree stage hold WNS              +3.4 ps             -60.3 ps
hold buffers of the tree stage   3,854               326
===============================  ==================  ==================

The ``rdo_tready`` paths are gone from the tree stage's worst list. What
is left is ``upd_tkeep`` into ``head_malformed`` (-5.3 ps) and the banks'
``rsp_data`` into the new output registers (-1.2 ps).

The leaf balance put core_clk's port registers at -27.8 to +65.6 ps and
cam_clk's at -28.7 to +31.4 ps. A scratch probe of the whole tree stage's
database (placement parasitics) reads core_clk port registers at -39.9 ps
(``head_data``, ``head_malformed``) to +68.4 ps, and cam_clk's at -27.4 to
+30.4 ps. The late one is ``core_ack``, at the west edge (x = 6.8 um) on a
leaf of four registers whose buffer found no earlier source within 60 um.
It is over the 46.3 ps limit.

The tree stage's hold repair found 2,300 endpoints, inserted 326 buffers
and stopped at -58.8 ps with RSZ-0064 (unable to repair within margin):
the worst are the scan inputs of ``origin[2]``, ``origin[17]`` and
``core_ack``, whose launch registers sit about 160 ps before them with the
derates. ``top-ptrim-1``'s repair had inserted 3,854 buffers and met hold.
Why the repair stops short here is open.

First global route (top-pair-1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage's setup repair went from -166.5 ps (TNS -50,636 ps over 716
endpoints) to -145.4 ps, with 77 endpoints left, removing 134 buffers,
inserting 121 and resizing 2,722 cells. The stage's report, read after the
hold repair and the incremental route, was -248.4 ps (TNS -6,992.5 ps),
hold +5.6 ps at SS and -45.9 ps at FF, zero overflow, in 46 min:

.. code-block:: text

   u_bank_0/rsp_data[35]                          1122.8  (bank clock pin at 660.0)
   place21527/Y (BUFx16f)         43.8 fF         1241.8
   _18196_/Y (OR4x1)                              1590.3
   ...
   place17847/Y (BUFx3)           38.8 fF         1830.5
   g_output[0].data[163]/D        slew 472.0      1988.2
   required                                       1739.8   slack -248.4

The last net runs 193 um from ``place17847`` (x = 623 um) to the two output
registers of bit 163 at the east edge (x = 816 um). On the tree stage's
database the same registers were driven by ``place17846`` at x = 697 um,
the repeater halfway along: the setup repair had removed it, judging the
changed net on its own estimate, and the global route then gave the long
net 472 ps of slew. A scratch session on the saved global route found 55
pins over the 320 ps slew limit, most of them output register D pins.

The output registers sit at the east edge beside their pins (x = 789 to
819 um), about 160 um east of the slots (x = 577 to 655 um), so their data
net crosses that distance before the register and not after it. The same
path into the next register, near the slots, read -73.6 ps on
``top-ptrim-1``'s global route in the same kind of scratch session, so
the response path from the far banks is short of time with or without
that wire.

Since commit 651b092 the top's global route repairs setup without removing
buffers (``GRT_KEEP_BUFFERS`` 1, top only; the bank's code path is
unchanged, but its global route stage hash moves and it was not run
again).

Global route with the repeaters kept (top-pair-2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global route stage again on ``top-pair-1``'s tree stage, flow of
651b092 (run ``top-pair-2``). The
setup repair now ended at -75.7 ps with 55 endpoints left (the read check
into ``bank_rdq_valid[5]``), inserting 45 buffers and resizing 2,805 cells;
the hold repair inserted 1,339 buffers and met hold. The stage's report
after the incremental route read -162.9 ps (TNS -5,478.8 ps), hold +4.7
ps at SS and -1.8 ps at FF:

.. code-block:: text

   u_bank_0/rsp_data[80]                          1119.1  (bank clock pin at 660.9)
   place21427/Y (BUFx3, x = 334 um)               1230.7
   place21426/Y (BUFx3, x = 392 um)  37.4 fF      1312.8
   _18009_/Y (OR4x2, x = 569 um)                  1588.6
   ...
   place17885/Y (BUFx3, x = 696 um)  23.3 fF      1872.1
   g_output[0].data[208]/D           slew 184.8   1929.6
   required                                       1766.7   slack -162.9

The repair had resized the OR gate from OR4x1 (LVT) to OR4x2 (SLVT), so it
read the 176 um net into it from a placement estimate. On the routes the
net and the gate took 276 ps. The gap between the repair's own figure and
the routed one was 87 ps here and 103 ps in the first global route. Since commit f895a93
setup and hold are repaired once more on the routes that the first repair
left, and routed again (``GRT_SECOND_REPAIR`` 1, top only; the bank's
single pass is the same sequence as before).

Global route with a second repair (top-pair-3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global route stage of flow f895a93 on the same tree stage (run
``top-pair-3``, 60 min). The first pass went as in ``top-pair-2``. On its
routes the second pass found 175 endpoints failing, ended at -94.4 ps
with 16 left (384 cells resized, 18 buffers inserted) and added 293 hold
buffers. The report after the second incremental route agrees with the
repair's own figure this time:

.. code-block:: text

   slow: setup WNS -94.7 ps, TNS -1090.0 ps, hold WNS 8.4 ps, TNS 0.0 ps
   fast: setup WNS 147.5 ps, TNS 0.0 ps, hold WNS 4.0 ps, TNS 0.0 ps

Zero overflow. The worst paths are now the read check's request register
into the banks' ``bank_rdq_valid`` registers, the same miss that
``top-lanes-1``'s ECO round left, and most of it is clock:

.. code-block:: text

   launch  u_read_check.request_y[1]/CLK    1048.6 ps (late)
   capture bank_rdq_valid[5]/CLK             920.2 ps (early), CRPR +27.1 ps
   data    21 stages, 856.5 ps, two BUFx24 with 185.4 ps on one wire
   slack   -94.7 ps

The core_clk tree reaches the top's registers about 990 ps after the clock
pin on the global route (mean of the registers, against 907 ps on the tree
stage's placement parasitics), and the 5% derates then cost every path
whose launch and capture part early about a tenth of that. A scratch probe
of the database with global route parasitics puts core_clk's port
registers at -45.9 ps (``head_data``) to +79.5 ps (``core_ack``; the next
is +44.1 ps) from the mean, and cam_clk's at -31.1 to +35.5 ps.

=================================  ==================  ==================
global route                       top-ptrim-1         top-pair-3
=================================  ==================  ==================
setup WNS, stage report            -125.9 ps           -94.7 ps
setup TNS, stage report            -49,162.4 ps        -1,090.0 ps
hold WNS SS / FF                   +8.9 / -10.0 ps     +8.4 / +4.0 ps
overflow                           0                   0
stage time                         44 min              60 min
=================================  ==================  ==================

The detailed route of ``top-pair-3`` was started from this database with
the flow of f895a93. Its result is not part of this record.

The bank's stages again
-----------------------

The changes to flow/global_route.tcl and flow/eco.tcl move the bank's
global route and ECO stage hashes, with the bank's settings leaving its
code path as it was. The bank's global route was run again on a copy of
its stages (``bank-grtcheck``: ``make LEVEL=occ_bank RUN=grtcheck``, flow
of f895a93, six threads, 6 min). Make found every earlier stage's inputs
unchanged, and the stage wrote an 8_grt.odb identical byte for byte to the
signed-off bank's (the same SHA-256), so its detailed route did not run
again. Its ECO stage then ran again on the same copy with flow/eco.tcl of
a73890c (repair 10 min, route 58 min): the round added 88 cells and
resized 32 as before, its route stopped once on DRT-1231 at the same scan
input as in ``bank-eco-2`` and ended clean in a new session, and the
9_eco.odb it wrote is identical byte for byte to the signed-off bank's.
So the bank's final database, views and GDS stand.

What is open
------------

- The port path registers: ``core_ack`` at the west edge is late by more
  than the 46.3 ps limit, and ``head_data`` sits at it. The tree stage's
  leaf balance found no earlier source within 60 um for the west corner's
  leaf.
- The core_clk insertion of about 990 ps, more than half of it before the bank
  clock pins (about 546 ps on the tree stage's estimate), is what the derates
  charge on the read check and port paths. A shallower trunk to the bank
  pins is the next step for the clock.
- The far banks' responses reach the output registers at the east edge
  through a long data net (120 to 190 um) after the load select. Holding
  the output registers beside the load select, so that the long wire
  falls on the port side, is the next step for placement.
- The tree stage's hold repair stops at RSZ-0064 on a few scan inputs; the
  global route stage then meets hold.
- The ECO route's handling of the bank pins (commit a73890c) has not yet
  run.
