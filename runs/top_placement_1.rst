Top placement on the bank's abstract
====================================

Run ``top-place-1``: ``make top-place`` with the flow of commit f5dc9c2 on
the RTL of commit fa9446d, the bank's abstract written from its placed
database (run ``bank-place-2``). Figures are from
``build/ilmenite_occ/reports/6_dpl.txt`` and ``spine_6_dpl.txt``, at SS with
ideal clocks and placement parasitics. The top is timed on the bank's
Liberty view, so paths inside a bank are not in these figures.

The first placement of this run held only the slice registers beside their
banks and pulled every register to its output port. It missed by 204 ps.
Half of that came from the pulled registers, and the rest from a 450 um
input wire from ``rdq_tdata[9]`` with no repeaters. We turned the pull off
for the top, put each slice's select logic in a region beside its bank, and
repaired slew and long wires again after legalization.

::

    period 925.9 ps: WNS 6.7 ps, TNS 0.0 ps, hold WNS -5.9 ps
      6.7      origin[16]$_SDFFE_PN0P_/QN    applied_count[1]$_SDFF_PN0_/D     17
      9.3      lane_bank[10]$_DFF_P_/QN      u_alloc.has_one[3]$_SDFF_PN1_/D   19
    period 892.9 ps: WNS -26.3 ps, TNS -269.1 ps

==========================  =================  ==================
figure                      held registers     regions per slice
==========================  =================  ==================
WNS at 925.9 ps             -204.5 ps          +6.7 ps
WNS at 892.9 ps             n/a                -26.3 ps
TNS at 892.9 ps             n/a                -269.1 ps
logic cells (taps)          29,096 (16,005)    27,337 (16,005)
==========================  =================  ==================

The worst paths at 892.9 ps are logic depth in the address unit's counters
and the allocator (685 ps and 610 ps of logic), not wire.

Spine transit at 892.9 ps (findings R10 and R16):

::

    group                                   slack  cells   dist um   wire ps
    lane bus to slice register                4.5     10       673     410.4
    slice register to bank queue pins       531.2      1         4       1.1
    read request to bank pins               181.6      7       637     430.4
    bank response to east FIFO              117.0     13       632     641.4
    credit return to allocator              721.1      4       521     318.9
    clear status to scheduler               833.0      3       411     223.5

IR on the floor plan's grid (finding R9), with each bank's current entering
along its 35 M5 strap pins per net and the loads of ``top-place-0``: VDD
0.99% at the bank pins and 1.42% at the top's cells, VSS 1.35% and 1.52%,
against the top's share of 2.5%. Loads are estimates (3 mW per SRAM, 20 mW
of logic per bank and 20 mW at the top, TT, 0.7 V). The tie of a bank's
straps into one node is optimistic, and the spread inside a bank belongs to
the bank's 0.5%.

The top has six scan chains: chains 0 to 3 hold 1,365 or 1,366 top flops
each and then chain i of all eight banks (5,845 to 5,854 flops), chain 4 the
1,026 camera flops and chain 5 the 74 register-port flops. The six reset
synchronizer flops and the four register-port synchronizer flops are in no
chain. The scan shift simulation was run on the bank only.

The east end changed after this run (commit 85e26b2), so the top is placed
again in run ``top-place-2``. Hold, the clock tree and routing of the top
were not run.
