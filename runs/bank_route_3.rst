Bank detailed route with the flipped SRAM row
=============================================

Runs ``bank-route-5`` (the placement, tree and global route of
``bank-route-4``, detailed route of commit 87e1618), ``bank-route-6``
(the same flow with two sites of cell padding, commit b42d0c5) and
``bank-route-7`` (the timing ECO stage on ``bank-route-6``, commits 555bee8
to 699822f). Slow corner, 925.9 ps, eight threads.

Router convergence
------------------

The detailed router does not converge on the bank. Each iteration takes
about 35 minutes and removes about a quarter of the violations:

==============================  ===============  ===============
figure                          bank-route-5     bank-route-6
==============================  ===============  ===============
cell padding                    none             2 sites
densest 5 um bin (cell area)    99%              79%
setup WNS after global route    -1.8 ps          -31.8 ps
hold WNS after global route     -28.5 ps (fast)  -29.8 ps (slow)
violations after iteration 0    39,780           32,849
violations after iteration 1    28,516           not run
violations kept                 stopped          31,079 (1)
==============================  ===============  ===============

(1) After the router's post-processing, with ``ROUTE_ITERATIONS`` 0 and the
violations kept for sign-off to list.

The violation report of ``bank-route-6`` puts them under the SRAM row, not
in the pin channels. Counted in 10 um bands::

    y  0-30 um   11,300      y 30-50 um   19,285      y 50 um and above   494
    x 60-130 um  24,732 of 31,079

By type they are end-of-line keep-out (10,000), shorts (8,899), metal
spacing (6,244), end-of-line spacing (2,689) and cut spacing (1,086), on M2
to M4. Nets of the flattened gate branches (``gate_clknet_*``) take part in
about 3,000 and the SRAM read data in about 1,400. The same counts in both
runs on M4 and V4 (about 3,800 and 576) suggest fixed shapes. A geometric
check of the power grid found no V3 or V4 cuts of one net under the
0.034 um spacing table.

The padding spread the logic at the channel mouths but gained only 17% at
the first iteration. The next suspect is the global router's reserve: the
bank keeps 8% on M2 to M5, where the platform's own default is 25%, so the
global routes fill the band under the SRAMs more than the detailed router
can realise. Raising the reserve on M2 and M3 outside the channels, by
region, is the next step; a whole-layer 10% had left one overflow at a
channel mouth (``bank-route-2``).

Timing ECO
----------

The ECO stage (``flow/eco.tcl``) was written to repair the routed database
from its extracted parasitics. On ``bank-route-6`` it first stopped on a Tcl
parse error in reading the constraints from a procedure, then crashed in
the resizer's buffer removal (signal 11), and, with buffer removal off,
stopped on ``RSZ-0074`` (a global route that reaches one of two pins of
``rsp_data[35]``). The stage is left out in this pass (``ECO_REPAIR`` 0) and
passes the routed database through. Timing of the routed bank from its
extraction, before any ECO::

    routed, slow: setup WNS -33.1 ps, TNS -575.7 ps, hold WNS -25.8 ps
    routed, fast: setup WNS +37.5 ps,                 hold WNS -27.7 ps

Final database and sign-off
---------------------------

The routed database of ``bank-route-6``, with fillers of every threshold
flavour, went on to the final database, GDS and the three views (one corner
a session) with the flow of commit 0ccade2, and
``signoff run signoff/occ_bank.toml -j 4`` (signoff 1.6d, configuration of
commit e24fb24, about 45 minutes) gave a verdict on it:
``SIGNOFF FAIL ... 20 passed; failed: structure, routing, drc, lvs, slack,
clocks, electrical, record``. Each miss is a row of signoff/pending:

===========  ==============================================================
check        miss
===========  ==============================================================
structure    ``test_mode`` is a bank port that the bank does not read
routing      the router's kept violations
drc          2,575 markers in 12 rules on 56 of 280 windows, at the kept
             violations (M4 bends and spacing, V4 spacing, among others)
lvs          386 shorts, from the kept violations
slack        setup -33.1 ps (SS, into an SRAM address pin), port output
             -18.0 ps, hold -30.5 ps SS and -29.9 ps FF
             (``rdq_valid`` to ``request_valid``)
clocks       clock slew 179 ps at TT against 60 ps on 753 of 2,241 pins
electrical   one pin 0.3227 ns against 0.32 ns, ``scan_out[3]`` without a
             port buffer
record       no row for the bank in runs/signoff.csv yet
===========  ==============================================================

Passed: lock, size, design, bench, coverage, mutants, gatesim, equiv, rtl,
crossings, constrained, exceptions, sdc, corners, parasitics, placement,
macros, grid, power and ir (static, with the bank fed over its M5 supply
pins). The run's power figure is 53.9 mW.

Many of the kept violations name VDD or VSS beside a signal (cut spacing
on V3, end-of-line keep-out on M3 and M4), so the M2-to-M5 via stacks of
the 5.4 um strap pitch are a second suspect beside the global-route
reserve. The clock slew comes from the flattened gate branches, where one
BUFx12 drives up to 64 registers (``FLAT_GATE_SINKS``).
