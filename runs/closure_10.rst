The hierarchy rebuilt from committed files
==========================================

Timing is at SS, functional mode, 925.9 ps, unless marked. These runs
started on a machine with an empty build folder, so every stage ran from
the committed files: the bank from synthesis, its revision ``eco1120``
from the bank's ECO database, and the top from synthesis on that bank.

bank-budget-2 (commit 44573ae)
------------------------------

``make LEVEL=occ_bank place abstract cts grt early-views drt eco final gds
views routed-picture``, 108 min of stage time on six threads. Every stage
gave the figures of bank-budget-1, which had started from bank-budget-1's
placement: 9,538 cells out of synthesis, tree -3.7 ps (TNS -27.4 ps) with
1,400 hold buffers, global route -9.7 ps (TNS -20.7 ps), hold +16.0 / +1.0
ps, one router violation after the detailed route (24 min), the M4 short
at ``g_sram[4]`` on ``net6590``, and the same two ECO rounds:

======  ===============  ============  =========  =================  ==========
round   cells            setup (SS)    hold FF    router             route
======  ===============  ============  =========  =================  ==========
1       +105, 5 resized  +6.6 ps       +5.9 ps    1 before, 1 after  44 min
2       +1, 2 resized    +6.6 ps       +6.0 ps    1 before, 0 after  13 min
======  ===============  ============  =========  =================  ==========

Final: setup +6.6 ps, hold +17.6 ps SS and +6.0 ps FF, setup at 892.9 ps
+1.6 ps, SLVT 2.5% of the cells. The LEF written from the detailed route's
database was identical byte for byte to the one of the final database.

Sign-off
~~~~~~~~

``signoff run signoff/occ_bank.toml -j 4 --record`` (28 min): 28 checks
passed, and the record failed only because its pending row no longer
applied; the run wrote the figures to runs/signoff.csv. With that row
removed, ``signoff run signoff/occ_bank.toml -j 4`` (about 28 min) gave
**SIGNOFF PASS**, 29 checks. Figures of the first run: setup +4.65 ps at SS
(``rsp_data[55]`` to its port), register setup +11.4 ps, hold +17.6 ps SS
and +6.2 ps FF, port skew 25.9 ps at SS (0 of 245 port registers over 46.3
ps), clock slew 33.7 ps, IR 0.32% VDD and 0.31% VSS, power 53.9 mW on the
workload at TT, DRC clean (258 rules on 56 of 280 windows), mutants 28 of
30 and 18 of 20 (the survivors are the four of ``mutants-bank-2``).

eco1120-bank-4 (commit 44573ae)
-------------------------------

``make LEVEL=occ_bank REVISION=eco1120 gds views``: the revision's two
ECO rounds at 892.9 ps on bank-budget-2's ECO database, with the ECO
script that built the base.

======  ===============  ======================  =========  =================  ==========
round   cells            setup at 892.9 ps (SS)  hold FF    router             route
======  ===============  ======================  =========  =================  ==========
1       +3, 8 resized    +4.2 ps                 +5.3 ps    0 before, 0 after  14 min
2       +3               +4.3 ps                 +6.0 ps    0 before, 0 after  13 min
======  ===============  ======================  =========  =================  ==========

Final at 892.9 ps: setup +4.3 ps, hold +14.8 ps SS and +6.0 ps FF, SLVT
2.5% of the cells (the final stage's check). ``signoff run
signoff/occ_bank-eco1120.toml -j 4 --record`` (33 min), with the
revision's pending rows for the old hold miss and the record removed
first: **SIGNOFF PASS**, 29 checks; setup +2.65 ps at SS (``rsp_data[55]``
to its port), hold +13.7 ps SS and +6.2 ps FF, disturbance 0.09% (at most
3%), frozen logic, pins, outline and tree with no change, port skew 25.9
ps (at most 44.6 ps), IR 0.34% VDD and 0.33% VSS, power 55.1 mW, DRC
clean, mutants 28 of 30 and 18 of 20. The run wrote the revision's figures
to runs/signoff.csv.

top-reset-5 (commit 2c742d7)
----------------------------

The top from synthesis on bank-budget-2. Commit 2c742d7 gives the top two
ECO rounds, as the bank has: top-reset-4's single round had read hold at
-3.2 ps SS and +2.1 ps FF on its own estimates before its route, and a
route moves such endpoints by a few picoseconds (bank-depth-4: +3.9 ps
before, -0.5 ps after). No stage before the ECO reads that setting.

The floor plan reads the routed bank's LEF, which the bank writes from its
final database. So that the top could start while the bank was in its ECO
rounds, ``make LEVEL=ilmenite_occ place ir picture`` ran with ``BANK_LEF``
set to a LEF written by ``write_abstract_lef -bloat_occupied_layers`` from
the bank's detailed route database (a scratch script). The final
database's LEF came out identical byte for byte, so the floor plan's hash
is the one that the default gives, and the later stages ran without that
setting.

============================  ================  ==========  ===============  ==========
stage                         setup (SS)        TNS         hold SS / FF     time
============================  ================  ==========  ===============  ==========
detailed placement            +7.9 ps           0.0 ps      -6.0 ps (ideal)  2 min
clock tree                    -55.6 ps          -385.4 ps   +3.3 ps          23 min
global route                  -84.5 ps          -1,144.0    +7.5 / +5.4 ps   45 min
detailed route, extracted     -43.6 ps          -587.1 ps   -29.9 / -18.4    74 min
============================  ================  ==========  ===============  ==========

Placement gave 26,907 logic cells (global placement 18 min), and -25.1 ps
at 892.9 ps. The tree stage put in 4,134 hold buffers and the global
route's two repairs 951 more, with zero overflow (M2 26.9%, M4 23.0% of
the resources). The global route's worst paths:

- ``u_bank_1/rsp_data[97]`` to ``u_read_gather.g_output[0].data[225]``,
  -84.5 ps, and three more of the far bank's responses into the read
  gather's output (-81.3 to -67.8 ps). The bank's clock pin is reached at
  663.7 ps and its output leaves 508.1 ps later (the bank view's arc, the
  bank's own tree included); the capture register is reached at 952.6 ps,
  and the reconvergence credit is 6.2 ps.
- The core reset synchroniser's second stage into the read check's
  request gate enable, -83.1 ps: the synchroniser is clocked at 1,056.0
  ps, the gate at 822.3 ps, which captures its enable ahead of the
  registers that it gates.

The tree stage's report gives the spread of ``core_clk``: 516.9 ps at the
earliest bank pin and 1,101.4 ps at the latest top register at SS, with
5.9 ps of reconvergence credit at the widest pair. The branches to the
banks and to the top's registers part near the root, so that each path
between a bank and a top register is timed with the late derate on one
side and the early one on the other over about 1 ns of clock path each,
about 100 ps in all (5% of each side), of which the credit returns only
the common part. That is an estimate from the reported arrivals, not a
measured split.

Where the insertion comes from (the tree stage's log, placement
estimates, SS): the top's own register tree, built from the root at the
west edge over registers spread along the 800 um spine, gave a mean
register arrival of 879.8 ps before any levelling; the bank trunk brought
the latest bank pin to 546.8 ps, so the banks' registers (pin plus the
bank's mean insertion of 379.4 ps) stood 46.5 ps after the top's, and two
buffers at the top tree's root took its mean to 937.1 ps. At global route
(a scratch probe tracing the trunk on the stage's database) the trunk
runs from the root east to the die's centre and back out to each column,
nine BUFx12 about 100 um apart at 70 to 80 ps a hop, and reaches
``u_bank_1/core_clk`` at 662.5 ps and ``u_bank_6/core_clk`` at 661.3 ps.
The top's register tree is thus the deeper of the two, and it parts from
the trunk at the root. Rooting the top's register tree at the trunk's
centre buffer (374 ps from the root) would give the bank-to-top paths that
much shared clock path and the top's tree half the reach; it is not built
or tried, and the tree builder does not balance gated branches below a
tree of one's own (``signoff help closing``, Clock gates, trunks and
fences).

The routed top
~~~~~~~~~~~~~~

The detailed route ended clean after four iterations (8,426, 608, 211
and 0 violations). Extracted before the ECO: setup -43.6 ps (TNS -587.1
ps), -76.6 ps at 892.9 ps, hold -29.9 ps SS and -18.4 ps FF, against
-23.7 ps and -27.0 / -32.7 ps in top-reset-4 on bank-depth-3's views. The
first ECO round, on its own estimates: slew repair -40.2 ps, sizing -9.5
ps (TNS -32.4 ps), sizing at the judging period -0.4 ps, hold repair +8.2
/ +6.0 ps; the sizing behind the hold repair took setup to +1.1 ps and
hold back to -24.0 / -23.9 ps, and the leftover step to +1.3 / +4.4 ps
(799 cells added, 62 resized, 11 removed, 1.71% of the instances; 10,211
nets to route again, 1,621 of them on bank pins). The sizing behind the
hold repair undoing most of that repair at the top, as in top-reset-4
(-27.6 / -20.1 ps there), is not the sizing's doing. A scratch probe on
the routed database (``9_drt.odb`` and its SPEF, the step's own
parasitics: placement estimates, then the SPEF read for each corner)
repaired hold alone and read the SPEF again, with no other edit between:

=====================================  ============  ============
state                                  hold SS       hold FF
=====================================  ============  ============
extracted, before the repair           -29.9 ps      -18.4 ps
after ``repair_timing -hold``          +7.2 ps       +6.0 ps
after the SPEF is read again           -24.0 ps      -23.9 ps
=====================================  ============  ============

The sizing passes read the SPEF again before each pass, so that resized
cells see their extracted wires. On a net that a hold buffer has split,
the file still describes the old wire up to a pin that now hangs on the
buffer's output, and the buffer's input is not in it, so the timer loses
the wire delay that the hold path had (a reading of the annotation, not
traced pin by pin). The figures after the sizing behind the hold repair,
and the 38 endpoints that the leftover step then buffered in this round,
rest on that reading. The step's own comment already names pins moved to
new buffers as what the file cannot annotate. The mend, in
``flow/eco.tcl``, changes the bank's ECO too, so it is left for a build
of both levels; the bank's rounds read the same before and after that
sizing (+16.4 / +6.0 ps in bank-budget-2's round 1).
The round's route (74 min; 10,828, 566, 1 and 0 violations over four
iterations) ended clean. Extracted after it: setup -59.8 ps (TNS -156.1
ps), -92.8 ps at 892.9 ps, hold +4.6 ps SS and +2.4 ps FF. Setup is worse
than before the round on two endpoints only, bit 200 of the read gather's
two output slots (``u_read_gather.g_output[0].data[200]`` -59.8 ps and
``g_output[1].data[200]`` -57.5 ps; the next is ``data[215]`` at -13.1
ps, then eight more down to -0.3 ps; a scratch probe on the round's
database and SPEF). On ``g_output[0].data[200]`` the path is
``u_bank_1/rsp_data[72]`` through the gather's OR4 and AO21 to
``place17497`` (BUFx3, two loads, 22.3 fF), whose wire to the register
takes 67.1 ps and arrives with 209.9 ps of slew. Whether that net was
among those that the round routed again, and how its wire runs, has not
been looked at. Hold after the route
(+4.6 / +2.4 ps) sits near the repair's own figure (+7.2 / +6.0 ps in the
probe above), not near the -24 ps read after the SPEF. The second round
was running when this record was written, so the top has no final
database, sign-off or own checks here.


The rounds and the sign-off that followed are in runs/closure_11.rst.
