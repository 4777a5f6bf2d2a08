Top second pass: routed clean, with the bank rebuilt
====================================================

Runs ``bank-route-10`` and ``top-route-2`` rebuilt both levels from
synthesis on a new machine, with the flow of commit e2377a0 (the bank's
stages are those of ffa3f64 and 902d1dc, so ``bank-route-10`` repeats
``bank-route-8``). The top was built with ``make THREADS=8``, and its
detailed route with 14 threads. Slow corner, 925.9 ps.

What changed at the top
-----------------------

- The top's share of each core scan chain now follows ``u_bank_1``, the
  last bank of the RTL's chain, and ends at the ``scan_out`` port, so every
  bank scan pin keeps its RTL connection (flow/ilmenite_occ/scan.tcl).
  Chains leave from the west edge, run east through the south half of
  their flops and come back through the north half. The first ordering,
  in west-to-east strips, ended the easternmost chain 800 um from
  ``scan_out[3]`` and missed that port's budget by 26.8 ps at placement.
- A chain whose last flop also drives logic meets its port through a
  buffer of its own (``scan_out[5]``).
- The floor plan reads the routed bank's LEF. Its obstructions reach from
  0.535 to 191.327 um across the bank, against 2.16 to 190.188 um in the
  placed bank's LEF, because the bank's wires from its pins run in the
  margin.
- The tree, global route and ECO read bank views written at the bank's
  global route (``views_8_grt``), so the top no longer waits for the
  bank's detailed route. The final stage reads the routed views.
- The shift SDC has the functional SDC's exceptions between ``reg_clk``
  and ``core_clk``.
- The router runs sixteen iterations instead of one.

Stages
------

===========================  ==============  ==============  =============  ==============
stage                        top-route-1     top-route-2     hold, route-2  run time
===========================  ==============  ==============  =============  ==============
detailed placement           +3.9            +2.1            -5.6           15 min (1)
clock tree (2)               -154.2          -63.8           +2.8           13 min
global route, slow           -107.4          -164.2          +3.0           29 min
global route, fast           +12.3           +126.9          -10.1
detailed route               1 iteration,    5 iterations,                  46 min
                             8,993 kept      0 violations
final, func, slow            -56.4           -67.3           -52.5          10 min
final, func, fast            +61.0           +162.2          -36.1
===========================  ==============  ==============  =============  ==============

(1) Global placement with scan stitching and repair 12 minutes.
(2) Placement parasitics, propagated clocks.

The router ended each iteration with 8,651, 967, 553, 10 and 0
violations, and stopped at zero. Global route had no overflow, with 1.02 m
of wire. Setup TNS fell from -41,794.6 ps at global route to -869.4 ps in
the final database.

Global route's worst paths run from the spine bus registers into the bank
queue registers (``bus_entry[151]`` to ``qin_data[703]``, -164.2 ps). The
launching register's clock arrives at 1,092.7 ps and the capturing one's
at 962.3 ps, so 130 ps of the miss is skew between two top registers::

    1092.7   bus_entry[151]$_DFF_P_/CLK
     238.0   place20202/Y (BUFx6f_ASAP7_75t_L)   spine wire
    2018.6   data arrival time
     962.3   clock network delay (propagated)    at qin_data[703]
    -164.2   slack (VIOLATED)

In the final database the worst setup paths go from the read checker to
the banks' request valid registers (``u_read_check.request_y[2]`` to
``bank_rdq_valid[4]``, -67.3 ps). The top's tree levelled the banks to
-12.9 ps of its registers from the bank's own tree report (340.7 ps of
insertion at the slow corner), after two rounds of delay at the root.

The final stage's electrical report lists 31 lines of slew misses, the
worst 595.5 ps on ``_26580_/B`` against 320 ps.

Bank
----

``bank-route-10`` gave the figures of ``bank-route-8`` again within a few
picoseconds: clock tree -8.8 ps, global route -6.9 ps and -27.4 ps hold at
the fast corner, 29,712 router violations kept after one iteration (21
minutes at eight threads), final -61.3 ps setup, -22.6 ps hold slow and
-29.2 ps fast. Its GDS stopped at first on the writer's new check of
instances outside the die, since an SRAM cell has no layout and so no box;
the check now takes such a cell's origin (flow/gds.py). Its sign-off
(``signoff run signoff/occ_bank.toml -j 4``): SIGNOFF FAIL, 21 checks
pass; open as before are routing (24,048 by sign-off's count), DRC (1,689
markers), LVS (404 shorts), slack and electrical (60 pins over 0.32 ns at
SS); clocks failed on a clock slew of 65.4 ps at TT on two register clock
pins, now a pending row.

Own checks on the routed hierarchy
----------------------------------

Run on the final databases and netlists of ``top-route-2`` and
``bank-route-10``:

- Flat timing (scripts/flat_timing.sh slow fast): FAIL. Slow: setup WNS
  -70.9 ps (TNS -13,556.0 ps), hold WNS -52.5 ps; across the bank edge
  setup -12.7 ps and hold -45.6 ps (``u_bank_0/rcy_busy`` into
  ``u_init_wait.busy_seen[0]``). Fast: setup +137.3 ps, hold -36.1 ps,
  -8.0 ps across the bank edge. The top's registers arrive at a mean of
  935.9 ps (slow), and the banks' registers 45.4 to 99.4 ps before them:
  ``u_bank_0`` to ``u_bank_3`` about 98 ps, ``u_bank_6`` and ``u_bank_7``
  72 ps, ``u_bank_4`` 47.9 ps and ``u_bank_5`` 45.4 ps, against 46.3 ps.
  The tree stage had put them 12.9 ps from its estimate of the top's
  registers (1,013.2 ps from placement parasitics, 77 ps later than the
  extracted figure). The parasitics item fails on 51 drivers without
  parasitics: six clock tree buffers in each bank copy
  (``clkbuf_leaf_1_core_clk`` to ``_3``, two ``delaybuf`` and one
  ``clock_delay``) and three top repair buffers whose outputs drive
  nothing. These were not analysed further.
- SLVT share (scripts/check_slvt.tcl): pass, bank 2.9% (483 of 16,560
  cells), top 5.4% (2,060 of 38,277).
- Floor plan (scripts/check_floorplan.tcl): 19 of 19 items pass, bank
  utilization 54.7%, channels 10.836 um at most.
- Scan flush (scripts/scan_shift_sim.sh): pass through the bank's four
  chains (2,241 flops) and the top's six (24,489 flops, the core chains
  5,845 to 5,854 flops each with the top's share after ``u_bank_1``).
- Four-state reset simulation (scripts/fourstate_sim.sh): pass.

Top sign-off
------------

``signoff run signoff/ilmenite_occ.toml -j 14`` on ``top-route-2``, 78
minutes, beside the own checks below, a CI run and the bank run of
commit d6ed50f at four threads. Verdict: SIGNOFF FAIL, 20 checks pass,
among them equivalence and RTL (the bank scan pins now keep their RTL
connections), macros (the top now carries the routed bank's LEF),
routing (the top's own wires are clean), placement, grid, crossings,
corners, constraints, exceptions, SDC, bench, coverage, gate-level
simulation and mutants. The DRC ran on 615 of the die's 3,071 windows.

==========  ===============================================================
check       result
==========  ===============================================================
power, ir   error: the SPEF's ``scan_out[4]_buffer`` matches no instance in
            the layout. The scan stitching named the two port buffers it
            added after the port, brackets and all; commit 7f43b33 names
            them without brackets, and the top must be rebuilt from global
            placement to show it.
parasitics  fail: four nets of the same two buffers have no full
            parasitics.
clocks      fail: port skew 76.4 ps on core_clk (limit 46.3 ps) and 70.8 ps
            on cam_clk (limit 50 ps) at SS, clock slew 130.6 ps at TT on
            185 cam_clk register pins.
levels      fail: the bank's own sign-off says FAIL.
record      error: no row in runs/signoff.csv yet.
lvs         open: one short, VDD to VSS to ``qin_data[105]`` and
            ``qin_data[111]``, with no place in the report. The bank's
            inside is traced to its pins only, but the bank's own routing
            has M5 shorts between its supply straps and ``qin_data`` pins
            at its south edge, which would reach the top through those
            pins. This was not confirmed.
drc         open: 13 rules, the largest M6 over its maximum width (1,004,
            the top's grid), M4 bends (774) and M4 spacing (684, 814).
slack       open: setup -67.3 ps at SS, hold -52.5 ps SS and -36.1 ps FF,
            in both modes. The shift mode's hold miss of -759 ps at the
            register port's synchronizers is gone.
electrical  open: 28 pins over 0.32 ns of slew at SS, worst 0.5948 ns.
==========  ===============================================================

Every miss has a row in signoff/pending. The first attempt at this run was
killed by the out-of-memory handler after 25 minutes: the sign-off
process itself reached 46 GB of the machine's 48 GB, and a swap file of 48
GB was then added on the development machine (not part of the
repository). The second run peaked at about 30 GB of memory and 11 GB of
swap.
