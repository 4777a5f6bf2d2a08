Hold at the queue input, and the top's late reset
=================================================

Timing is at SS, functional mode, 925.9 ps, unless marked. Clock
arrivals are late arrivals at a register's clock pin at SS. The bank runs
below reuse bank-depth-3's detailed route (flow of b924e59) and run the
ECO stage again with each change of ``flow/eco.tcl``; the top runs start
from the floor plan on bank-depth-3's routed LEF.

The bank's hold leftovers
-------------------------

bank-depth-3 missed hold at FF by 1.5 ps at sign-off on one queue input
register, where the ECO's hold repair had stopped (RSZ-0064). The queue
input paths carry three or four hold buffers each and have 6 to 30 ps of
setup slack at SS; their capture leaves arrive about 18 ps before the
clock's mean at SS and up to 47 ps after it at FF, against a hold budget
that counts from 0 (final of bank-depth-5, its report of the path). The
window is a few picoseconds wide, and a route moves an endpoint in it by
about as much.

bank-depth-4 (commit 03fc3ca)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO step added in 03fc3ca buffers an endpoint still below zero at FF
after the repair, where its setup slack at SS is over 30 ps. Round 1 gave
one such buffer, round 2 none. Final: setup +0.0 ps (``qin_data[7]``),
hold +16.7 ps SS and -0.5 ps FF on ``qin_data[54]`` to
``queue_entry[54]``, which round 2 had read at +3.9 ps before its route.
Not signed off.

bank-depth-5 (commit ae97a57)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The step took every endpoint short of the hold margin (6 ps). Round 1
buffered 2 of 6. Final: setup -0.9 ps on ``qin_data[67]`` to
``queue_entry[67]``, whose path now ends in one of those buffers (29.5 ps
at SS); hold -0.2 ps at FF on ``queue_entry[54]`` (26 ps of setup slack,
too little for a buffer) and ``queue_push[1]``. Not signed off.

bank-depth-6 (commit 635ede5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A buffer now needs over 40 ps of setup slack. Where it does not fit, the
LVT and SLVT buffers on the endpoint's input path are swapped to RVT,
nearest the pin first, while its setup slack stays over 10 ps. Round 1
swapped five (hold at FF from -0.2 to +2.8 ps on the round's estimate).
Round 1 after its route: setup +1.3 ps, hold -2.5 ps at FF. Round 2's
repair stopped at RSZ-0064, and its leftover step swapped 26 buffers and
added none (45 endpoints short of the margin, none with 40 ps of setup).
Final: setup +9.1 ps, hold +16.7 ps SS and -2.4 ps FF on ``qin_data[78]``
to ``queue_entry[78]`` and -0.7 ps on ``qin_valid[1]`` to
``queue_push[1]``. Not signed off.

=========================  ==============  ==============  ==============
figure                     bank-depth-4    bank-depth-5    bank-depth-6
=========================  ==============  ==============  ==============
commit                     03fc3ca         ae97a57         635ede5
round 1 leftovers          1 buffer        2 buffers       5 swaps
round 2 leftovers          none            none            26 swaps
final setup (SS)           +0.0 ps         -0.9 ps         +9.1 ps
final hold (FF)            -0.5 ps         -0.2 ps         -2.4 ps
router violations          0               0               0
=========================  ==============  ==============  ==============

The queue input's capture leaves sit about 18 ps before the mean at SS
and up to 47 ps after it at FF, where their repeated wires weigh more
against the cells; the tree stage balances them at SS only. The queue write
leaves the top's slice registers beside the bank's pins, through their
clock-to-output and a pin driver. At the tree stage of top-reset-4
(placement estimates, FF, early derates) the earliest queue write reached a
bank 38.1 ps after the bank registers' early mean (scratch probe: minimum
arrival at each bank's ``qin_*`` pins against the bank clock pin's early
arrival plus 0.95 of the bank's 200.2 ps mean insertion at FF; 38.1 to
65.9 ps over the eight banks). Commit cea9a9a counts the queue write's
hold from 2% of the period (18.5 ps), in both modes' constraints and the
sign-off budget, as the read request counts its own from 5%; the top times
the rest against the bank's view. The SDC is an input of the bank's
placement, so the bank is placed again.

The top: the late reset stage
-----------------------------

top-reset-3 (commit 10c086c, the committed flow, bank-depth-3's early
views and routed LEF) placed as top-reset-2 did. Its tree stage read -74.0
ps (TNS -591.7 ps) on ``core_rst_late_n`` into the read check's header
gate enable::

    -74.0    core_rst_late_n$_DFF_P_/QN    u_read_check.u_header_gate.u_icg/ENA    33

The late reset stage's register stood beside the synchroniser at the west
edge (69.2, 169.0 um), 330 um from the gate (398.7, 173.6 um). A clock gate
captures its enable 300 to 400 ps ahead of the registers (the gate at
584.8 ps early against the register's launch at 977.6 ps, a scratch
probe of top-reset-2's tree database). Of the 38 clock gates only three take
this register in their enable's cone: the header gate (-74.0 ps) and the
register file's two gates near the west edge (+225.4 and +249.8 ps). The
run was stopped by hand in its global route.

Commit 58578bc holds the register for global placement a quarter of the
die's width from the west edge (205.6, 188.2 um), halfway between, above the
camera band.

top-reset-4 (commit 58578bc): tree -55.6 ps (TNS -385.9 ps), hold +3.3
ps, 4,134 hold buffers; the worst paths are now the late reset into the
read check's ``origin`` registers (34 levels) and into the header gate
(-34.8 ps). Global route (50 min): -89.0 ps (TNS -367.7 ps, against
-130.7 and -1,782.2 ps in top-reset-2), hold +7.1 / +5.4 ps, zero
overflow, 991 hold buffers over its two repairs.

A useful-skew step after the tree stage's setup repair was tried in a
scratch branch and not merged: on top-reset-2's tree database, at the
placement estimate, it found one capture register to move
(``bank_rdq_valid[7]``, two buffers) and none of the endpoints that the
global route reads 100 ps worse.

The routed top
~~~~~~~~~~~~~~

``make LEVEL=ilmenite_occ drt eco final gds routed-picture`` on
top-reset-4. The make ran with the bank's files pinned to copies of those
that the top's stages had read (bank-depth-3's abstract and early views,
the routed LEF, bank-depth-5's clock report, whose content the tree stage
read while the stage's hash had been taken over bank-depth-4's, the hash
file then written again from that content), because the bank was being
placed again in the same build folder; the ECO and final stages read
bank-depth-6's routed views. The detailed route ended clean in 72 min.
Extracted before the ECO: setup -23.7 ps (TNS -96.4 ps), hold -27.0 ps SS
and -32.7 ps FF, setup at 892.9 ps -56.7 ps. The ECO round's repair reached setup -1.9 ps
and hold +6.1 / +6.0 ps on its estimates; the sizing behind it took hold
back to -27.6 / -20.1 ps, and the leftover step to -3.2 / +2.1 ps with
setup +7.3 ps (803 cells added, 51 resized, 4 removed, 1.70% of the
instances; 10,749 nets to route again, 1,600 of them on bank pins). Its
route still ran at the end of the session (6,642 violations at 80% of its
first iteration after 33 min), so the round, the final stage and the
picture have no result. The top has no sign-off or own checks on this
RTL.

bank-budget-1 (commit cea9a9a)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make LEVEL=occ_bank abstract early-views gds views`` from placement
(the floor plan's database came out unchanged). The tree stage read -3.7
ps (TNS -27.4 ps, ``rsp_data`` to its ports) with 1,400 hold buffers, and
the global route -9.7 ps (TNS -20.7 ps, against -486.0 ps in bank-depth-3)
with hold +16.0 / +1.0 ps and 428 more hold buffers. The router kept one
violation after 30 min, an M4 short at an SRAM pin again (``net6590`` at
``g_sram[4]``).

======  ===============  ============  =========  =================
round   cells            setup (SS)    hold FF    router
======  ===============  ============  =========  =================
1       +105, 5 resized  +6.6 ps       +5.9 ps    1 before, 1 after
2       +1, 2 resized    +6.6 ps       +6.0 ps    1 before, 0 after
======  ===============  ============  =========  =================

Neither round's hold repair stopped short, and the leftover step had
nothing to do. Round 1's route kept the short; round 2's cleared it. Final:
setup +6.6 ps, hold +17.6 ps SS and +6.0 ps FF, setup at 892.9 ps +1.6 ps.

Sign-off (``signoff run signoff/occ_bank.toml -j 4``, started at the end
of the session, without ``--record``): lock, size, structure, design, LVS,
placement, equivalence, clocks, SDC, RTL, grid, macros, bench, power and
coverage passed, and slack failed only on its pending row for the old hold
miss, which no longer applied and is removed. DRC, gate-level simulation
and mutants had not reported when this record was written, so the run has
no verdict.
