Bank clock gates, hold constraints and spread placement
=======================================================

The bank's first sign-off (``bank-route-6``, runs/bank_route_3.rst) failed
the clock slew on 753 of 2,241 clock pins, and its routed hold misses sat
where registers of different clock gates met. This record covers the
second bank pass: a new treatment of the gated branches, hold repair with
the scan controls cut off, and a placement density that spreads the logic
over the band below the SRAM row. Slow corner, 925.9 ps; runs at six
threads on the placement of ``bank-route-8`` unless noted.

Clock skew in the first pass
----------------------------

In ``bank-route-6`` one BUFx12 drove each flattened gate branch of up to 64
registers, and buffers ahead of each gate put its registers back at the
arrival that the tree builder had given them. That arrival was itself the
builder's coarse balance of the gate against the ungated registers, so the
registers' arrivals spread from 124 ps (queue storage) to 404 ps at the
tree and 156 to 376 ps in the final database (report_clock_latency). Setup
and hold then missed on the same paths between gates: at global route, 489
endpoints missed hold and the repair inserted only 18 buffers, since every
buffer would have cost setup.

Gated branches
--------------

The tree hook (flow/occ_bank/clock.tcl) now

1. flattens every gate of up to ``FLAT_GATE_SINKS`` (64) registers into one
   level of BUFx12, one for each group of up to ``FLAT_BUFFER_SINKS`` (16)
   registers, the groups cut by halving across the wider spread;
2. repeats long clock wires before any arrival is read;
3. shortens the builder's delay chain below the root and trims every early
   gate to the mean arrival of the ungated registers (the procedures that
   the top already used, now shared in flow/clock_trim.tcl);
4. hangs every late gate, through a buffer beside it, from the tree net
   whose arrival and wire bring its clock pin early enough (the SRAM
   hookup's estimate, shared as ``nearest_tap``), repeats the wires again
   and trims once more.

=============  ==============================================  =========  ==========  ==========
run            tree hook                                       WNS (ps)   TNS (ps)    hold (ps)
=============  ==============================================  =========  ==========  ==========
bank-clock-1   steps 1 and 3                                   -22.2      -468.5      -24.2
bank-clock-2   steps 1, 3 and 4, wires not repeated first      -95.6      -10,165.9   -83.4
bank-clock-3   steps 1 to 4                                    -8.8       -9.9        -20.2
=============  ==============================================  =========  ==========  ==========

In ``bank-clock-1`` the flattened queue entries arrived at 520 to 560 ps
against 382 ps for the ungated registers, since the builder balances a
gate's clock pin, not its registers, and trimming only delays. In
``bank-clock-2`` the arrivals were read before the long wires from the
gates to their buffers were repeated: the queue entries read 477 ps at the
trim and 242 ps in the saved database, so every gate was hung far too
early. In ``bank-clock-3`` the gates' registers lay between 326 and 403 ps
around an ungated mean of 352 ps before the second trim, and the tree had
one slew repair left (RSZ-0034) against eight before. The worst setup
paths are the input registers of the read request (``rdq_valid`` to
``request_valid``, depth 1), whose clock is 68 ps ahead of the mean at the
slow corner.

Hold repair with the scan controls free
---------------------------------------

Hold is repaired with ``scan_en`` and ``test_mode`` free, so that shift
paths take part. In ``bank-clock-3`` the repair then met scan enable pins
whose setup missed by about 500 ps with the two free, found 885 endpoints
and inserted two buffers. The two are static controls that sign-off holds by
case analysis in every mode, so their own paths are no timing paths: hold
repair now reads the constraints with a false path from both
(``read_hold_constraints`` in flow/hold.tcl, as the ECO stage did). The same
tree then took 1,262 hold buffers, and the shift paths met hold.

Spread placement
----------------

``PLACE_DENSITY`` went from 0.62 to 0.40. The placed logic (2,290 um2 of
cells) covers more of the band below the SRAM row, the global router's
wirelength rose from 385,484 um (``bank-route-6``) to 425,428 um, and its
run from 3.5 to 15 minutes. Setup after placement was +0.1 ps.

``bank-route-8``
----------------

``bank-clock-3`` with the hold constraints, then global and detailed route
(one iteration, violations kept):

==============================  ===============  ===============
figure                          bank-route-6     bank-route-8
==============================  ===============  ===============
setup WNS after global route    -31.8 ps         -13.1 ps
setup TNS after global route    -1,097.6 ps      -80.7 ps
hold WNS after global route     -29.8 ps (slow)  -27.6 ps (slow)
                                -29.0 ps (fast)  -34.0 ps (fast)
hold buffers at global route    18               403
router violations, iteration 0  32,849           28,157
router violations kept          31,079           29,602
==============================  ===============  ===============

The spread placement took the violations out of one block under the SRAM
row and spread them over the whole logic band (counted in 20 x 10 um bins,
the densest held 2,945 in ``bank-route-6`` and 2,869 here, and the band's
outer columns now carry several hundred each), but their number fell by
only 5%, with the same rules on top (end-of-line keep-out on M2, 5,143;
shorts on M2, 4,361; spacing on M2 and M3). Local cell density is
therefore not the cause. One iteration is also no measure of convergence:
in ``bank-route-5`` the second iteration removed 28% of the first's
violations. A run with the router's full 64 iterations on this global route
(``bank-route-9``, four threads, ``ROUTE_ITERATIONS=64`` on the command
line) was started to measure the trend. Its first iteration took 113
minutes beside the other runs and ended as that of ``bank-route-8`` did
(28,157, then 29,743 after the router's post-processing); it was stopped 17
minutes into the second iteration, before any count, to free the cores
for CI at the session's end. The trend over iterations is still unmeasured.

The hold misses left after global route are the read request's input
registers (``rdq_addr`` to ``request_address``): at the fast corner their
clock is 34 ps after the mean that the port budget counts from, while at
the slow corner setup on the same paths has about 5 ps left, so no hold
buffer fits.

Final database and sign-off
---------------------------

``bank-route-8`` went on to the final database, GDS and views (one corner a
session), and ``signoff run signoff/occ_bank.toml -j 3`` ran on it from a
separate checkout of commit 902d1dc, where no lock folder lies beside the
project, so the lock check read N/A there. Verdict: SIGNOFF FAIL, 19 checks
pass (mutants 93.3% and 85.0% of control mutants among them, clock slew
52.2 ps against 60 ps, IR drop 0.34%, power 54.4 mW). Open: routing
(23,518 router violations by sign-off's count), DRC (1,631 markers in 10
rules on 56 of 280 windows), LVS (404 shorts), slack (setup -49.9 ps at SS,
hold -22.9 ps SS, -27.4 ps TT, -28.6 ps FF) and record. Structure, clocks
and electrical failed on three pending rows that nothing failed under any
more (``test_mode`` now listed, the clock slew, the ``scan_out[3]`` port
buffer); the rows are removed. Electrical also has a new slew miss: 98 pins
over 0.32 ns at SS, worst 0.4019 ns. The scan flush (scripts/scan_shift_sim.sh)
passes through the four chains of this routed bank (2,241 flops).

The final stage's own shift-mode line for this database read a setup WNS
of -8,981 ps; a fresh session with only the shift constraints read none,
so the stage reads one mode's constraints over the other's without a reset
and its shift figures are not used.

Timing ECO on a routed bank
---------------------------

The ECO stage (flow/eco.tcl) was run again on the routed database of
``bank-route-6`` (``bank-eco-2``). Rebuffering in setup repair stopped it on
a net whose global route it could not rebuild (RSZ-0074, as before); with
rebuffering off (``-skip_buffering``), setup repair resized 13 cells and
hold repair added 130 buffers (173 cells in all). The nets whose pins
changed had lost their wires in the repair, so the stage found none to
strip, and the detailed router then routed the whole bank again (30% of
the first iteration after 13 minutes, with 16,584 violations): the run was
stopped. A routed ECO needs the router to keep the unchanged nets' wires;
until then the stage stays out (``ECO_REPAIR`` 0).
