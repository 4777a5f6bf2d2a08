Bank signed off, and the top's readout placement
================================================

Bank sign-off of bank-eco-2
---------------------------

The bank database of ``bank-eco-2`` (``bank-route-17`` with one round of the
timing ECO stage, flow of commit 4cba2c1) was signed off with
``signoff run signoff/occ_bank.toml -j 4 --record`` from the main checkout,
so the lock was compared. The verdict is SIGNOFF PASS, with 28 checks
passing and frozen, antenna, rebuilt, levels, faults and record not
applicable. The first run of the day failed only on the bank's slack row in
``signoff/pending``, which no longer matched a miss, and was stopped. The
bank's slack and record rows were removed and the run repeated (41 minutes).

=========================================  ================================
figure                                     bank-eco-2 in sign-off
=========================================  ================================
setup slack, func, SS / FF                 +9.3 ps / +51.6 ps
hold slack, func, SS / FF                  +8.5 ps / +0.4 ps
setup slack, shift, SS                     +837.8 ps
mean clock arrival, SS                     351.2 ps
port register skew, SS / TT / FF           37.5 / 27.5 / 23.0 ps (46.3)
clock slew at TT                           50.1 ps (60)
static IR drop                             0.30% (2.08 mV)
power on the workload                      54.1 mW
placed cells                               17,195 (9,880 logic)
router violations, DRC markers             0, 0
=========================================  ================================

The FF hold margin of +0.4 ps is a scan input between queue entry registers
(``u_queue.g_entry[12].storage[33]`` to ``g_entry[20].storage[33]``), whose
clocks lie 30 to 80 ps apart. Flat timing on the routed hierarchy was not
run with this bank, so the hold that the top's context costs a bank is not
checked.
The routed picture ``runs/occ_bank_routed.png`` is of this database.

top-route-5: the readout output stage in a region
-------------------------------------------------

In ``top-route-4`` the worst paths at global route were ``rdo_tready`` to
the readout data registers (-101.4 ps). Those registers stood at x = 565 to
636 um, about 200 um west of the response pins at the east edge (x = 822
um), so ``rdo_tready`` crossed that distance before it fanned out to 256
hold selects. The derates on the top's clock insertion of about 950 ps cost
every port path about 95 ps on top, since the budget counts from a
reference pin at the mean arrival, which gets no common path credit::

    clock network delay (propagated)  1044.3   (launch reference, late)
    input external delay               370.4
    rdo_tready to rdo_tdata[167] D     449.2   (89.3 ps in one repeater)
    clock network delay (propagated)   901.2   (capture, early)
    slack                             -101.4

For ``top-route-5`` (commit 1e0219c), every register and gate in the fan-out
cone of ``rdo_tready`` (1,668 cells, 544 registers: the output and next
registers, their selects and the readout's control state) was placed in a
16 um deep region at the east edge over the response pins. Placement met
timing (+2.7 ps at 925.9 ps), and the tree stage read -91.5 ps, but global
route ended at -239.3 ps with a TNS of -179,144.6 ps:

===============================  ==================  ==================
figure                           top-route-4         top-route-5
===============================  ==================  ==================
bank                             bank-route-16       bank-eco-2
placement, 925.9 ps              not kept            +2.7 ps
tree stage, setup                -6.2 ps             -91.5 ps
global route, first setup WNS    not kept            -317.3 ps
global route, setup WNS / TNS    -101.4 / -31,747    -239.3 / -179,145
global route, hold SS / FF       -8.0 ps / -2.1 ps   +5.1 ps / -4.8 ps
overflow                         0                   0
===============================  ==================  ==================

The first pass of the global route's repair started from -317.3 ps at the
next register (``u_read_gather.next_beat[206]``), which now took the slot
select from 220 um west. After repair the worst paths were
``u_read_check.request_y`` to the banks' ``bank_rdq_valid`` registers,
whose clocks were about 117 ps apart at the tree stage before derates (the
request gate's branch late at 934 ps, the registers beside the banks early
at 818 ps). With a 16 um region
holding the whole cone, the slot and request buses into the east end of the
spine were lengthened for every bit. The run was stopped in the router's
first iteration (4,745 violations at 90%), because its sign-off could not
finish within the session.

top-readout-1: only the output registers in the region
-------------------------------------------------------

A side run (``RUN=readout``, the flow of commit 1e0219c with the region
narrowed in a side checkout that was not merged) kept only the 259 registers that drive the ``rdo_*`` ports and their 523 select
cells in a region 12 um deep, from global placement on. It was judged at
global route and not routed.

===============================  ==================  ==================  ==================
figure                           top-route-4         top-route-5         top-readout-1
===============================  ==================  ==================  ==================
placement, 925.9 ps              not kept            +2.7 ps             +5.8 ps
tree stage, setup                -6.2 ps             -91.5 ps            -55.1 ps
global route, setup WNS          -101.4 ps           -239.3 ps           -203.5 ps
global route, setup TNS          -31,747 ps          -179,145 ps         -120,631 ps
global route, hold SS / FF       -8.0 / -2.1 ps      +5.1 / -4.8 ps      +4.9 / +1.9 ps
===============================  ==================  ==================  ==================

The readout paths no longer lead, but ``u_read_check.request_y`` to the
banks' ``bank_rdq_valid`` registers is worse than in ``top-route-4``. Its
launch clock arrives at 1,033.6 ps and its capture clock at 836.3 ps at
global route, derates included, so about 200 ps of the -203.5 ps is clock
skew. At the tree stage the port-register trim added a buffer ahead of
``u_read_check.u_request_gate``, whose 30 registers read 20 ps early
against the mean of the port registers, although that is within the
46.3 ps that sign-off allows::

    gate u_read_check.u_request_gate.u_icg   30 port registers 20.0 ps early: 1 buffers

Both regions are taken out of the flow again, which places the readout as
in ``top-route-4``. The next attempt at the readout input keeps the
placement and moves the output registers' clock gate later within the
port-skew limit instead, and the gate trim then works only on gates
outside a tolerance, so that the request registers, which launch 45 levels
of logic toward the banks, are not delayed to reach the mean.
