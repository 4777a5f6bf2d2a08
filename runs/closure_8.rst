Both levels laid out again: the reset mend and queue depth 16
=============================================================

Timing is at SS, functional mode, 925.9 ps, unless marked. Clock
arrivals are late arrivals at a register's clock pin at SS.

Two RTL changes reach both levels. Commit 2125317 gates ``upd_tready`` and
``rdq_tready`` with the core reset synchronizer's output, so that they fall
with ``core_rst_n``, and keeps the register port's request register from
taking a new request at the first edge of its reset (the tests of 3ab65de
failed on the RTL before it). Commit cfe34e3 sets the update queue depth
to 16 (runs/queue_depth.rst), which changes the bank and the top's credit
counters. The bank was laid out again from synthesis, and the top on it.

Bank at depth 16
----------------

The bank synthesizes to 9,538 cells against 11,271 at depth 24, and its
outline follows the cell area to 192.3 x 135.5 um. Placement reads -28.7
ps on ``rsp_valid`` to its port, as before the tree.

bank-depth-1: the committed flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At commit cfe34e3 the tree stage read -52.7 ps (TNS -705.5 ps) and the
global route -68.3 ps (TNS -811.1 ps), on ``rdq_valid`` and ``rdq_marker``
into the read request registers::

    -52.7    rdq_valid    request_valid$_SDFF_PN0_/D    1
    -46.2    rdq_marker   marker$_SDFF_PN0_/D           1

The paths are one AND gate long. The request registers were clocked at
about 300 ps against a mean of 372 ps (a probe of the global route), the
ungated registers at 312 ps on average and the queue entries' gated
registers at 400 to 427 ps. The tree stage's own trim had put the ungated
registers at 365 ps, beside the gated ones at 405 ps, but setup repair
afterwards swapped the root and the chain below it to SLVT and smaller
buffers (``BUFx12_ASAP7_75t_SL`` at the root, ``BUFx4f`` and ``BUFx6f``
SLVT on the tree), which moved the ungated registers 53 ps earlier. The
top had the same fault and kept its tree buffers from repair in its own
hook. The run was stopped by hand in its detailed route.

Fix (commit c59df54): the tree stage keeps every tree buffer of both
levels from repair once the SRAMs hang on the tree, and the bank brings its
ungated registers to the gated registers' mean (``balance_clock_branches``,
shared with the top's camera clock).

bank-depth-2
~~~~~~~~~~~~

The tree read -4.7 ps (TNS -62.9 ps) and hold +3.1 ps, the global route
-13.7 ps (TNS -185.7 ps) with hold +17.4 / +0.7 ps, and the router kept
one violation after 26 min, an M4 short between an SRAM's write data wire
and the SRAM at its pin. Routed before the ECO: +0.2 ps setup, hold +7.5
/ -1.9 ps. One ECO round added 100 cells and resized 13 (0.61%), and its
route kept the short. Final: -0.3 ps setup, hold +15.5 / -0.9 ps.

Sign-off (``signoff run signoff/occ_bank.toml -j 4``, 25 min): SIGNOFF
FAIL, 24 checks passing, power 53.9 mW, IR, DRC and LVS among them::

    fail setup/func/SS: -0.001625 ns, qin_valid[1] to queue_push[1]$_SDFF_PN0_/D
    fail hold/func/FF: -0.003899 ns, qin_data[66] to queue_entry[66]$_DFF_P_/D
    fail port_skew/func/SS/core_clk: 0.055024 ns (at most 0.046295),
         queue_entry[66]$_DFF_P_/CLK at 0.4325, mean 0.3775; 1 of 245 port registers over
    fail rules/Short/M4: 1, g_sram[1].u_port.write_data[113] and inst:g_sram[1].u_sram.u_ram

and the record check, whose figures are still those of the depth-24 bank.
The one register over the port skew limit, ``queue_entry[66]``, hung alone
on a leaf whose buffer stood 106 um away, behind two repeaters that the
wire repair had added. The queue write's misses are a few picoseconds on
paths that already carry hold buffers.

Fix (commit b924e59): after the branch balance, each leaf's ungated port
registers that arrive more than half a step (17.5 ps) off the mean are hung
through a buffer of their own from the tree net whose arrival and wire
bring them nearest the mean (``hang_port_registers``), and the bank's ECO
runs two rounds.

bank-depth-3
~~~~~~~~~~~~

The tree stage hung four leaves again (``queue_entry[66]`` alone at +50.5
ps, three leaves of 12 to 15 request and queue registers at -35 to -39
ps). Tree -3.7 ps (TNS -31.0 ps), global route -22.9 ps (TNS -486.0 ps,
the queue write behind five hold buffers) with hold +9.8 / 0.0 ps, and
the port registers within 417 to 443 ps at the global route. The router
kept one violation after 30 min, again an M4 short at an SRAM pin (SRAM
4). Routed: -14.9 ps setup (TNS -58.3 ps), hold +16.7 / -3.5 ps.

======  ===============  ============  =========  =================  =======
round   cells            setup (SS)    hold FF    router             minutes
======  ===============  ============  =========  =================  =======
1       +85, 20 resized  +1.3 ps       -5.3 ps    1 before, 0 after  30
2       +16, 16 resized  +9.0 ps       -4.8 ps    0 before, 0 after  18
======  ===============  ============  =========  =================  =======

In both rounds the hold repair ended at RSZ-0064 on a queue input register
(``queue_entry[78]``, whose leaf arrives about 48 ps after the mean at FF)
and added its buffers elsewhere, although the path has 32 ps of setup at
SS. Final: setup +9.0 ps, hold +16.7 / -4.8 ps.

The GDS of this run was first left from bank-depth-2: make took the final
stage's DEF as up to date by its date from before the stage, and
sign-off's LVS found 14,197 cells and 312,804 wires of the database missing
from the GDS. Commit 292b4a5 makes the DEF and netlist grouped targets of
the final stage, and the GDS was written again from the final database.

Sign-off (``signoff run signoff/occ_bank.toml -j 4`` at commit 292b4a5,
27 min): SIGNOFF FAIL, 27 checks passing, among them DRC (no violation
beyond the stock markers), LVS, equivalence, gate-level simulation, mutants
and clocks (port skew 27.7 ps, clock slew 36.1 ps)::

    fail hold/func/FF: -0.001468 ns (at least 0), qin_data[78] to queue_entry[78]$_DFF_P_/D;
         1 of 4843 endpoints miss, by 0.001468 ns in all
    fail hold/shift/FF: the same endpoint
    figures: setup_slack_ns=0.007073 power_mw=53.983 ir_drop_pct=0.324 port_skew_ns=0.0277

The record check fails too, on the figures of the depth-24 bank (9,530
cells against 11,271 recorded, die 26,071 against 26,642 um2). Both stand
on pending rows. Mending the hold needs either a leaf for the queue input
registers that keeps its place at FF, or an ECO step that puts a buffer
ahead of a register's D pin where the hold repair stops. Commit
03fc3ca adds the second to the ECO: on this final database one ``BUFx2`` ahead of
``queue_entry[78]`` gives +6.6 ps of hold at FF and +7.8 ps of setup
(scratch probe, estimates on the new net), the next endpoints being -0.5
and -0.02 ps in that probe. It has not run in an ECO route.

=======================  ==============  ==============  ==============
figure                   bank-depth-1    bank-depth-2    bank-depth-3
=======================  ==============  ==============  ==============
tree setup               -52.7 ps        -4.7 ps         -3.7 ps
global route setup       -68.3 ps        -13.7 ps        -22.9 ps
routed setup, hold FF    not routed      +0.2, -1.9 ps   -14.9, -3.5 ps
final setup, hold FF     not routed      -0.3, -0.9 ps   +9.0, -4.8 ps
sign-off setup, hold FF  not run         -1.6, -3.9 ps   +7.1, -1.5 ps
sign-off port skew       not run         55.0 ps         27.7 ps
router violations        not routed      1               0
=======================  ==============  ==============  ==============

Revision eco1120 of the bank
----------------------------

``make LEVEL=occ_bank REVISION=eco1120 gds views`` at commit 292b4a5
rebuilt the revision on bank-depth-3's ECO database with the committed ECO
script (``eco1120-bank-3``): two rounds at 892.9 ps, sized toward 878 ps,
router clean in both. Round 1 added 6 cells and resized 41, round 2 added 5
and resized 1 (0.28% of the instances in all). Final at 892.9 ps: setup
+0.5 ps, hold +16.7 ps SS and -4.8 ps FF, the same queue input register
as the base; SLVT 2.9% at the final stage.

Sign-off (``signoff run signoff/occ_bank-eco1120.toml -j 6``, 21 min):
SIGNOFF FAIL, 28 checks passing, the frozen netlist, pins, outline and
tree, the goals (disturbance 0.34% against 3%, period 892.9 ps), DRC, LVS
and clocks (port skew 27.3 ps) among them::

    fail hold/func/FF: -0.001579 ns (at least 0), qin_data[78] to queue_entry[78]$_DFF_P_/D
    fail hold/shift/FF: the same endpoint
    figures: setup_slack_ns=0.001899 power_mw=55.166 ir_drop_pct=0.337 disturbance=0.003442

and the record, on the figures of the depth-24 revision. Both stand on
pending rows.

The top on the mended RTL
-------------------------

top-reset-1 placed the top of commit 741d8b5 on bank-depth-2's views and
read -99.8 ps on a new path, from the core reset synchronizer at the west
end to ``rdq_tready`` at the east edge through the gate of 2125317. That
clocked path cannot carry a transfer: at release both ready registers are 0
and stay 0 until the initial clear, which the testbench checks after every
core reset. Commit bd84cfb makes it a false path with that reason. The
ready's fall through the synchronizer's clear is an arc that the timer does
not trace, so it is not timed.

top-reset-2 (commit bd84cfb, bank-depth-3's early views, bank-depth-2's
routed LEF): placement +4.5 ps and hold -6.3 ps, 26,853 logic cells. The
tree stage levelled the banks, whose insertion is now 377.5 ps at SS
against about 351 ps at depth 24, by delaying the top tree four buffers at
its root, so the top registers sit at 934.8 ps. Tree -60.9 ps (TNS -578.6
ps), hold +4.3 ps, 4,057 hold buffers, on ``core_rst_late_n`` into the read
check's header gate enable (33 levels) and ``upd_tuser`` into the skid's
``head_data``. Global route (45 min): -130.7 ps (TNS -1,782.2 ps), hold
+7.3 / +5.5 ps, zero overflow, 1,262 hold buffers; the worst path is the
read check's ``request_y`` into ``bank_rdq_valid``, launched at 1,088.6 ps
and captured at 933.4 ps, the derates on the longer insertion (top-pair-3:
1,048.6 and 920.2 ps, -94.7 ps). Not routed. Its floor plan read the
routed LEF of bank-depth-2, whose obstructions differ from those of
bank-depth-3, so the top's stages run again from the floor plan.

The camera and scan paths, the ``cam_out_data`` ports and the register
read path all meet at the global route.

Not run or still open
---------------------

- The top was not routed, so it has no ECO, final database, sign-off or
  own checks on this RTL. Its last sign-off, of ``top-unchain-1``, is of
  the depth-24 bank and the RTL before R25 and the reset mend.
- The bank's queue write hold at FF, and the ECO's hold repair that stops
  at RSZ-0064 on it.
- The router's M4 shorts at the SRAM pins in the first route: each was
  cleared by an ECO round's route, once in bank-depth-3 and not in
  bank-depth-2.
