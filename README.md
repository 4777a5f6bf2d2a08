# Ilmenite-OCC

Ilmenite-OCC is the rolling semantic occupancy volume engine of an automotive
perception SoC. It keeps a world-aligned volume of 128 x 128 x 4 voxels, each
with eight signed 4-bit class log-odds, fuses a stream of up to four voxel
updates a cycle into it with saturating addition, recycles the slabs that
leave the window as the vehicle moves, and returns pairs of columns on a
readout stream at a fixed latency. It is built in ASAP7 as a top level
(`ilmenite_occ`) with eight instances of one hardened bank partition
(`occ_bank`), each holding eight 256 x 128 SRAMs. A 512-bit camera feature
bus passes through the block on its own clock.

![placed top level](runs/ilmenite_occ_placed.png)

The placed top of run `top-route-2` (flow/picture.py on its detailed
placement; registers red, other cells and the bank macros green): eight
banks in two rows of four, the top row upright and the bottom row mirrored,
with the spine between them. The camera register stages run along the
middle of the spine, the update path sits at the west end and the read
gather toward the east. The placed bank of run `bank-route-8`, with its
logic spread over the band below the SRAM row, is in
[runs/occ_bank_placed.png](runs/occ_bank_placed.png).

## Status

The design is **not signed off**. RTL freeze is declared at commit
72827b0. Both levels were rebuilt from synthesis on a new machine with the
flow of commit e2377a0 (`bank-route-10`, `top-route-2`,
runs/top_route_2.rst), and each has a routed database, a GDS and a sign-off
verdict, with its misses in signoff/pending. The top's detailed router
ends with no violation; the bank's still routes in one iteration and keeps
29,712. The figures below name the run that made them; the runs are
recorded in [runs/](runs/index.rst), with the commit of the flow that made
them. CI passed in a fresh clone at commit 746ecfc (11 of 11 steps); the
commits after it rename the top's scan port buffers (a stage that CI does
not run) and change pending rows, records and this file.

The bank flow at the head of the repository (commit d6ed50f) differs from
the one that built these databases. A study of the bank's routability
(runs `bank-study-1` to `bank-study-7`, runs/bank_route_study.rst) found
three causes of its router violations and changed the flow: the clock nets
drop the tree builder's double-spacing rule, M2 keeps 30% of its capacity
in reserve, and cells moved out of the pin channels keep six free sites a
side. Its first router iteration left 11,709 violations instead of 30,058,
and nine iterations left 1,363, still falling. A full bank run with these
settings and twenty router iterations (`bank-route-11`, four threads) was
stopped once by a memory guard that kept the top's sign-off alive, run
again, and stopped at the end of the session in its eleventh iteration,
after ten had left 11,709, 5,934, 6,001, 2,690, 2,135, 1,739, 1,585,
1,481, 1,363 and 1,183 violations. Neither the routed bank nor the top
has been rebuilt on this flow yet.

| item | state |
|---|---|
| RTL, both levels, full size | frozen at 72827b0; bench passes all runs (17 of 17, sustained 3.78); mutants pass at both levels in the sign-off runs below |
| Coverage | passes in both sign-off runs (the bank's read 100% of lines and branches); 100% of lines and 99.6% of branches on the frozen RTL (`signoff run --only coverage`); part of CI |
| Ordering models | two Murphi models pass (`make model`); the pipeline model is bounded to eight edges |
| Bank `occ_bank` | `bank-route-10` (flow of e2377a0, the same bank flow as `bank-route-8`): clock tree -8.8 ps, global route -6.9 ps and zero overflow, one router iteration with 29,712 violations kept, final -61.3 ps setup, -22.6 ps hold slow and -29.2 ps fast |
| Bank sign-off | `bank-route-10`: SIGNOFF FAIL, 21 checks pass; routing (24,048 by sign-off's count), DRC (1,689 markers), LVS (404 shorts), slack, electrical (60 pins over 0.32 ns at SS) and record are open in signoff/pending; clocks fails on a clock slew of 65.4 ps at TT on two pins, now listed too |
| Top `ilmenite_occ` | `top-route-2` (flow of e2377a0, on `bank-route-10`): placed +2.1 ps, tree -63.8 ps, global route -164.2 ps and zero overflow, router clean after five iterations (8,651, 967, 553, 10, 0), final -67.3 ps setup and -52.5 ps hold (slow), -36.1 ps hold (fast) |
| Top sign-off | `top-route-2`: SIGNOFF FAIL, 20 checks pass, equivalence, RTL, macros and routing among them; power, IR and parasitics stopped on the scan port buffers' bracketed names (renamed in 7f43b33, not yet rebuilt); clocks fails on port skew (76.4 ps core_clk, 70.8 ps cam_clk at SS) and cam_clk slew (130.6 ps at TT); levels fails on the bank's FAIL; DRC (13 rules on 615 sampled windows), LVS (one short at the banks' queue pins), slack and electrical are open; every miss is in signoff/pending. The run needs more than the machine's 48 GB: the first attempt was killed by the out-of-memory handler, and the second ran with a swap file added by hand (runs/top_route_2.rst) |
| Own checks on the routed hierarchy | flat timing FAIL (slow setup -70.9 ps, hold -52.5 ps, fast hold -36.1 ps; the banks' registers 45 to 99 ps ahead of the top's at SS against 46.3 ps, only `u_bank_5` within; 51 drivers without parasitics, six clock tree buffers in each bank copy and three top repair buffers, not analysed further); SLVT 2.9% and 5.4% pass; floor plan pass (bank 54.7%, channels 10.84 um); scan flush pass through the bank's four chains (2,241 flops) and the top's six (24,489 flops); four-state reset simulation passes |
| Revision `eco1120` | not started |

## Targets against measured results

Figures come from the runs named, each recorded with its commit in runs/. Placement timing is at SS with ideal
clocks, 5% derates, 10% on the SRAM and 27.8 ps of setup uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| sustained update rate | at least 3.5 a cycle | 3.78 | `bench-3`, `+test=workload` |
| readout latency | at most 9 cycles | 8, asserted on every read | `bench-3` |
| bank cells | about 22,000 (estimate) | 11,398 placed, queue depth 24 | `bank-place-2` |
| top cells | about 16,000 (estimate) | 27,549 placed with repeaters | `top-place-4` |
| bank utilization | 52% | 52.2% placed, 54.6% after the clock tree | `bank-place-2`, `bank-route-3` |
| channels between banks | at most 12 um | 10.8 um | `top-place-1` |
| outline | about 2:1 | 822.3 x 367.7 um (2.24:1) | `top-place-1` |
| placed setup slack, 925.9 ps | no worse than -46 ps | bank +0.4 ps, top +4.8 ps | `bank-place-2`, `top-place-4` |
| placed setup slack, 892.9 ps | reported | bank -23.9 ps, top -28.2 ps | `bank-place-2`, `top-place-4` |
| spine transit, 892.9 ps | met on the routed base | +4.5 ps worst (placed) | `top-place-1` |
| SLVT share | at most 28% per level | bank 2.9%, top 5.4% (final databases) | `bank-route-10`, `top-route-2` |
| static IR drop, top share | 2.5% | 1.52% on the floor plan's grid, estimated loads | `top-place-1` |
| static IR drop, bank share | 0.5% | not run | |
| bank after the clock tree | met, hold at FF too | setup -13.6 ps, hold -18.8 ps | `bank-clock-i` |
| bank after global route | met | setup -1.8 ps, hold -28.5 ps at FF, zero overflow, with the SRAM row flipped (-178.2 ps before) | `bank-route-4`, `bank-route-3` |
| bank after detailed route (one iteration) | met, clean | setup -33.1 ps, hold -25.8 ps slow and -27.7 ps fast, 31,079 router violations | `bank-route-6` |
| bank after detailed route, second pass | met, clean | setup -49.9 ps (SS), hold -22.9 ps SS and -28.6 ps FF, 29,602 router violations | `bank-route-8` |
| top after detailed route (one iteration) | met, clean | setup -56.4 ps (SS), hold -43.8 ps SS and -17.3 ps FF on the bank's view, 8,993 router violations | `top-route-1` |
| bank after detailed route, rebuilt | met, clean | setup -61.3 ps (SS), hold -22.6 ps SS and -29.2 ps FF, 29,712 router violations | `bank-route-10` |
| top after detailed route, second pass | met, clean | setup -67.3 ps (SS), hold -52.5 ps SS and -36.1 ps FF, no router violation | `top-route-2` |
| flat timing across the hierarchy | met | setup -70.9 ps, hold -52.5 ps (SS); hold -36.1 ps (FF) | `top-route-2` on `bank-route-10` |
| clock skew, bank against top registers | at most 5% of the period (46.3 ps) | banks 45.4 to 99.4 ps ahead at SS (only `u_bank_5` within), 4.7 to 48.7 ps at FF | `top-route-2` |
| routed timing at both corners, 1.12 GHz by ECO | signed off | not run | |

The top's own figures time the bank by its Liberty view, so they leave out
paths inside a bank; flat timing reads both netlists with their extracted
parasitics.

## Building and testing

The project needs these tools on the path: `signoff` (the project's sign-off
command; only its SIGNOFF PASS counts as signed off), OpenROAD with OpenSTA,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module
(`$PYTHON_EXE`), and rumur for the protocol models. The ASAP7 platform is read
where it lies in `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off checks lock, design, bench and mutants at both levels, coverage of the RTL, the bank through detailed placement and its abstract, the top's synthesis and floor plan, `signoff run --early` on both, the floor-plan and scan settings check, the four-state reset simulation, the bank's scan shift simulation, and each own check on a bad input |
| `make bank-place`, `make top-place` | a level through detailed placement (`synth`, `floorplan`, `scan`, `pdn`, `gpl`, `place` as separate stages) |
| `make bank-cts bank-grt bank-drt bank-eco bank-final bank-gds bank-views` | the bank's clock tree, routing, timing ECO (left out in the first pass), final database, GDS and its LEF and Liberty views, one corner a session; `bank-early-views` writes Liberty views of its global route, which the top's tree and routing read |
| `make top-cts top-grt top-drt top-final top-gds` | the top's stages after placement, on the bank's early views, its routed LEF and, from the final stage, its routed views |
| `make signoff` | both levels to GDS, `signoff run` on each, then flat timing, the SLVT check, the floor-plan check, the scan flush of both levels and the four-state simulation on what was built |
| `make model` | the two Murphi models of the ordering protocol (outside CI, about two minutes) |

Stages keep a database each in `build/<level>/` and rerun when the content
of their inputs changes. The top's sign-off run needs more than 48 GB of
memory (about 30 GB and 11 GB of swap in `top-route-2`), so a machine of
that size needs a swap file. `build/` is a link to a folder outside the checkout
on development machines and an empty folder in CI.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAM, clock gate and synchronizers behind wrappers |
| `tb/` | self-checking top-level testbench and the reference model of the volume |
| `model/` | Murphi models of the message protocol and the bank pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, settings per level |
| `signoff/` | sign-off configurations, the specification's locked limits, and open items |
| `scripts/` | the project's own checks and CI driver |
| `doc/` | specification, interface, design review, ordering models |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | inputs of the own checks, bad inputs among them |
