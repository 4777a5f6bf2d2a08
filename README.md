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

![routed top level](runs/ilmenite_occ_routed.png)

The routed top of run `top-unchain-1` (commit 4a0f543; flow/routed_picture.py on its GDS,
M2 to M9; the grey M8 and M9 bump straps lie over everything): eight banks
in two rows of four with the spine between them. The signed-off bank of run
`bank-eco-2` is in [runs/occ_bank_routed.png](runs/occ_bank_routed.png),
and the placed pictures of `top-route-2` and `bank-route-8` are beside it.

## Status

The design is **not signed off**. RTL freeze was declared at commit
72827b0. The top's RTL has changed twice since. In commit 89523f6 the read
gather selects the OR bus lanes itself instead of from the banks' valid and
lane outputs, because that path failed setup at the routed top
(doc/design_review.rst, R23). In commit 6db0762 its output buffer decides
every load from registered state, so that `rdo_tready`, whose paths held
most of the TNS at the global route of `top-ptrim-1`, reaches 8 registers
instead of 544 (R25; its review showed no functional fault). Latency, rate, the ports and
the bank are unchanged, and the bench, coverage and mutants pass on both
(runs/closure_5.rst, runs/readout_buffer.rst). Every routed top below
predates the second change, and all but `top-lanes-1` the first. The figures below name the run
that made them; the runs are recorded in [runs/](runs/index.rst), with the
commit of the flow that made them.

The bank partition is signed off in both revisions. The base bank
(`bank-eco-2`: `bank-route-17` with one round of the timing ECO stage, flow
of commit 4cba2c1) gives SIGNOFF PASS for `occ_bank` at 925.9 ps with 28
checks passing, and its figures are recorded in runs/signoff.csv (run at
commit 1e0219c, runs/closure_2.rst). The revision `eco1120` closes the same
bank at 892.9 ps in two ECO rounds on that database, 16 cells added, 36
resized and 1 moved (0.31%), and gives SIGNOFF PASS for `occ_bank-eco1120`
with the netlist, pins, outline and clock tree frozen (`eco1120-bank-2`,
commit 40535ac, runs/eco1120_1.rst).

The top is open. The committed flow (the flow files of commit 13cdd8e,
restored in a7166e7, with the timing ECO since) routed the top on the
signed-off bank clean in seven iterations (`top-ref-1`): -58.6 ps of setup
and -40.4 / -25.2 ps of hold (SS / FF) before the ECO, against -95.0 ps
for `top-request-1` (flow of 79c72df), the last top signed off so far
(SIGNOFF FAIL, 23 checks passing, runs/closure_3.rst). The top's timing
ECO is now on (commits c96e612, 49b63c7, 4a0f543): it found buffers strung
in a row on the failing paths, and its round with those removed
(`top-unchain-1`) reached +1.2 ps of setup before its route, on estimates
for the changed nets, and -39.9 ps (TNS -1,231.7 ps) with hold -5.6 / -3.4
ps once routed clean and extracted: the far banks' responses to the read
gather's slot registers are what stays open (runs/closure_4.rst). The
whole sign-off of `top-unchain-1` gives SIGNOFF OPEN: 26 checks pass,
DRC, LVS, power (454.4 mW) and IR (1.93%) among them, and only slack
(-39.9 ps setup, -5.6 / -3.4 ps hold), clocks (core_clk's port skew 75.4
ps on one register, cam_clk's 51.0 ps against 50), electrical (slew on 19
pins at SS) and the record stay open on their pending rows
(runs/closure_5.rst). The lane select, an early derate on the bank views
that makes the top read hold from a bank as flat timing does, a tie cell
for each load and M7-only crossings of the bank rows are the fixes for
those; `top-lanes-1` takes them all: tree -14.1 ps, global route -158.0
ps with no overflow, router clean in five iterations, and -73.4 ps setup
routed before its ECO. Its ECO round sized that to -40.3 ps and mended
hold (+8.5 / -4.7 ps) before its route, with 841 cells added and 399
resized (2.40%); what stays is the read check into the banks'
`bank_rdq_valid` registers, whose capture register sits about 97 ps
before the mean clock arrival. Its route stopped twice on DRT-1231 at
neighbouring pins of one bank, each time after about two hours, and was
stopped by hand; `top-lanes-1` has no routed ECO result. The
`bank_rdq_valid` miss and port skew are the tree's doing: in `top-lanes-1` core_clk's registers spread from about
105 ps before the mean to 60 ps after it, and the port registers from
88.5 ps before to 13 ps after (routed, scratch probe). A leaf balance in
the tree stage (commit 5d663ea) brings the port registers to -16.7 to
+8.2 ps on core_clk and -29.6 to +24.6 ps on cam_clk at the tree stage of
`top-ptrim-1`, whose global route reads -125.9 ps setup against -158.0
ps for `top-lanes-1` with zero overflow (its TNS reads 46% worse in the
stage and about 10% better in a fresh session; three quarters of it in
both is `rdo_tready` into the enables of about 520 readout registers,
runs/closure_6.rst); it was not routed. The output buffer of R25 takes that
miss away: `top-pair-1` (commit 86b470c, from synthesis) reads -5.3 ps of
setup (TNS -12.2 ps) after the tree stage against -15.8 ps (-70.1 ps), and
with the global route's setup repair keeping its repeaters and repairing a
second time on its own routes (commits 651b092 and f895a93, `top-pair-3`)
the global route reads -94.7 ps setup and TNS -1,090.0 ps against -125.9
and -49,162 ps, hold +8.4 / +4.0 ps, zero overflow (runs/closure_7.rst).
What is left is the read check into `bank_rdq_valid`, mostly the clock
derates on an insertion of about 990 ps, and the far banks' responses into
the output registers; `core_ack` at the west edge is late by more than the
port skew limit. Its detailed route was started; no routed result is
recorded yet. Flat timing puts the banks' registers
55 to 81 ps ahead of the top's at SS in `top-request-1` and 22 to 43 ps
ahead in `top-unchain-1` (within the 46.3 ps), where it fails on setup
(-54.6 ps, a scan connection between banks) and hold (-29.6 / -9.0 ps)
(runs/closure_4.rst). The top's revision `eco1120` is not built, and the precondition of its plan is not met: spine transit must close at 892.9 ps on the routed base, since an ECO of 3% of the top's instances cannot repair a whole bus, and the last routed top (`top-unchain-1`) reads -72.9 ps there on the spine paths themselves.
CI passed in a fresh clone at commit f895a93 (11 of 11 steps, 17 minutes), which has the output buffer of R25, the new bench checks and the global route and ECO changes; later commits change records and this README only.

| item | state |
|---|---|
| RTL, both levels, full size | frozen at 72827b0, the top's read gather changed in 89523f6 (R23) and 6db0762 (R25, placed and globally routed in `top-pair-1` to `top-pair-3`); bench passes all runs on it (17 of 17, sustained 3.78, `bench-6`); mutants pass (30 of 30, 19 of 20 control, `mutants-6`; the second draw, `--seed 2`, 27 of 30 and 19 of 20, `mutants-7`) |
| Coverage | passes in both sign-off runs; 100% of lines and 99.6% of branches on the frozen RTL (`signoff run --only coverage`); part of CI |
| Ordering models | two Murphi models pass (`make model`); the pipeline model is bounded to eight edges |
| Bank `occ_bank` | `bank-eco-2`: `bank-route-17` (router 6,902 to 0 violations in twelve iterations, final -8.8 ps setup, -4.9 ps hold at FF) and one ECO round: 88 cells added, 32 resized, setup +8.5 ps, hold +8.5 ps slow and +0.4 ps fast, router clean; the ECO stage run again with the flow/eco.tcl of 59b4e54 gives a database identical byte for byte (`bank-ecocheck`), and so do the global route and ECO stages with the flow of f895a93 (`bank-grtcheck`) |
| Bank sign-off | `bank-eco-2`: SIGNOFF PASS, 28 checks; setup +9.3 ps, hold +8.5 ps SS and +0.4 ps FF, port skew 37.5 ps, clock slew 50.1 ps, IR 0.30%, power 54.1 mW; recorded |
| Top `ilmenite_occ` | `top-pair-3` (commit f895a93, the output buffer of R25, repeaters kept and a second repair at global route) on the signed-off bank: placement +4.5 ps, tree -5.3 ps (TNS -12.2 ps) and hold -60.3 ps (the tree stage's hold repair stopped at RSZ-0064), global route -94.7 ps setup (TNS -1,090.0 ps), hold +8.4 / +4.0 ps, zero overflow; detailed route started, not recorded. `top-lanes-1` (commit 6fba566: the lane select, tie cells, closed M3 and M5 over the bank rows and the early derate on the bank views) on the signed-off bank: placement +5.7 ps, tree -14.1 ps and hold +3.2 ps, global route -158.0 ps and hold +10.6 / -12.2 ps with zero overflow; router clean after five iterations (7,469 to 0), routed before the ECO -73.4 ps setup (TNS -3,997.6 ps); its ECO round -40.3 ps setup and +8.5 / -4.7 ps hold before its route, whose router stopped twice on DRT-1231 at one bank's pins and was stopped by hand; no final or sign-off. `top-ptrim-1` (commit 5d663ea, the leaf balance) on the same placement: tree -15.8 ps and hold +3.4 ps, core_clk's port registers -16.7 to +8.2 ps and cam_clk's -29.6 to +24.6 ps from the mean; global route -125.9 ps setup (TNS -49,162 ps against -33,643 ps), hold +8.9 / -10.0 ps, zero overflow, 826 hold buffers; not routed. `top-ref-1` (the committed flow before those) on the signed-off bank: tree -6.2 ps, global route -132.3 ps, router clean after seven iterations (6,064 to 0), routed -58.6 ps setup and -40.4 / -25.2 ps hold before the ECO; with one ECO round (`top-unchain-1`, commit 4a0f543) final -39.9 ps setup, -5.6 / -3.4 ps hold, 41 slew lines (ten at the `cam_out_data` port buffers, three on the camera reset's tie-high net), router clean, not signed off. `top-request-1` (flow of 79c72df) on the same bank: placement +8.0 ps, tree -1.8 ps, global route -228.1 ps and zero overflow, router clean after five iterations (8,316, 1,147, 547, 8, 0), final -95.0 ps setup, -38.2 ps hold slow and -30.4 ps fast, 50 slew violator lines (worst 453.3 ps; most at the `cam_out_data` port buffers). `top-route-3` on an older bank: final -45.4 ps setup, -36.6 ps hold |
| Top sign-off | `top-unchain-1`, whole (`-j 4`, 4 h 23 min, at ec199b1): SIGNOFF OPEN, 26 checks pass (DRC, LVS, power 454.4 mW, IR 1.93% VSS and 1.78% VDD, equivalence, bench, mutants, crossings, grid, routing, SDC, exceptions, levels, goals among them); open on pending rows: setup -39.9 ps (160 endpoints), hold -5.6 ps SS and -3.4 ps FF (4 endpoints each), slew over on 19 pins at SS (worst 497.3 ps, the camera reset's tie-high net), port skew core_clk 75.4 ps (one register) and cam_clk 51.0 ps (limit 50), and the record. `top-request-1` (`signoff run signoff/ilmenite_occ.toml -j 6`, 2 h 35 min, no swap, 23.8 GB of summed resident memory at most): SIGNOFF FAIL, 23 checks pass, LVS (no short), DRC on the sampled windows, power (454.1 mW), IR (2.02% VDD, 2.04% VSS), parasitics, equivalence, bench, coverage, gate-level simulation, mutants, crossings, grid and routing among them; ir, drc and parasitics failed only on pending rows that no longer applied (removed); open are setup and hold, 43 slew pins, core_clk's port skew (82.8 ps) and the record (runs/closure_3.rst) |
| Own checks on the routed hierarchy | `top-unchain-1` on `bank-eco-2`: flat timing FAIL (slow setup -54.6 ps, slow hold -29.6 ps, fast hold -9.0 ps), its clock skew and parasitics items passing (banks 22.2 to 42.7 ps ahead of the top's registers at SS, 2.4 to 18.3 ps at FF). `top-request-1`: flat timing FAIL (slow setup -95.0 ps, slow hold -68.0 ps, fast hold -41.8 ps; banks 55.2 to 81.2 ps ahead at SS; parasitics item fails on 4 top buffers that drive nothing), SLVT 2.8% and 5.4% pass, floor plan 19 of 19 pass, scan flush through the top's six chains passes. `top-route-3` on `bank-route-15`: flat timing FAIL (slow setup -120.4 ps, slow hold -61.3 ps, fast hold -26.1 ps, 35 drivers without parasitics) with the clock skew items passing (banks 21.4 to 45.0 ps ahead at SS); SLVT 2.9% and 4.6% pass; floor plan 19 of 19 pass; scan flush passes through the bank's four chains (2,241 flops) and the top's six (24,489 flops); four-state reset simulation passes |
| Timing ECO | on at both levels. Top: since commit a73890c every net on a bank pin is routed again from the start in a round's route, for the DRT-1231 stops below; not yet run. On `top-lanes-1` the round removed 7 chained buffers, repaired slew and sized: setup -73.4 to -40.3 ps (TNS -3,316 to -900 ps) and hold +8.5 / -4.7 ps before its route, 841 cells added and 399 resized (2.40%); its route stopped on DRT-1231 at a bank pin in two sessions running (`u_bank_1/rdq_addr[4]`, then `[7]`), each restart routing the round again from the start, and was stopped by hand. on `top-ref-1` the round removed 64 buffers strung in a row on failing paths, then sized and mended hold: setup -58.6 to +1.2 ps and hold +6.1 / +6.0 ps before its route (estimates on changed nets), -39.9 ps and -5.6 / -3.4 ps after it (router clean), 1,038 cells added and 173 resized (2.28%) (`top-unchain-1`, runs/closure_4.rst); without the chain removal the round stopped at -40.2 ps (`top-ref-eco-1`). Bank: on `bank-route-17` one round added 88 cells and resized 32 (0.58% of the instances) and gave setup +8.5 ps and hold +8.5 ps slow and +0.4 ps fast, router clean, after a restart of its router in a new session (`bank-eco-2`, signed off); in the same session the router had kept 413 violations (`bank-eco-1`) |
| Revision `eco1120` | bank signed off at 892.9 ps: two rounds (14 added and 34 resized, then 2 and 2), setup +5.4 ps, hold +0.7 ps at FF, 0.31% disturbance in sign-off (`eco1120-bank-2`); a first attempt sized toward 892.9 ps itself and ended at -6.5 ps once routed (`eco1120-bank-1`). The top's revision is not built |

## Targets against measured results

Figures come from the runs named, each recorded with its commit in runs/. Placement timing is at SS with ideal
clocks, 5% derates, 10% on the SRAM and 27.8 ps of setup uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| sustained update rate | at least 3.5 a cycle | 3.78 | `bench-4`, `+test=workload` |
| readout latency | at most 9 cycles | 9 from the accepted request (the specification said 8 until the table was corrected, R24), asserted on every read | `bench-4` |
| bank cells | about 22,000 (estimate) | 11,398 placed, queue depth 24 | `bank-place-2` |
| top cells | about 16,000 (estimate) | 27,549 placed with repeaters | `top-place-4` |
| bank utilization | 52% | 52.2% placed, 54.6% after the clock tree | `bank-place-2`, `bank-route-3` |
| channels between banks | at most 12 um | 10.8 um | `top-place-1` |
| outline | about 2:1 | 822.3 x 367.7 um (2.24:1) | `top-place-1` |
| placed setup slack, 925.9 ps | no worse than -46 ps | bank +0.4 ps, top +4.8 ps | `bank-place-2`, `top-place-4` |
| placed setup slack, 892.9 ps | reported | bank -23.9 ps, top -28.2 ps | `bank-place-2`, `top-place-4` |
| spine transit, 892.9 ps | met on the routed base | **missed**: -72.9 ps worst once routed and extracted, on the far banks' `rsp_valid` and `rsp_data` across about 700 um of spine into the read gather; no later top is routed | `top-unchain-1` |
| SLVT share | at most 28% per level | bank 2.9%, top 4.6% (final databases) | `bank-route-15`, `top-route-3` |
| static IR drop, top share | 2.5% | 2.02% VDD, 2.04% VSS in sign-off at the bumps, workload activity (1.59% on the floor plan's grid with estimated loads, `top-route-3`) | `top-request-1` |
| static IR drop, bank share | 0.5% | 0.29% VDD, 0.30% VSS in sign-off, workload activity, 54.1 mW | `bank-route-17` |
| bank after the clock tree | met, hold at FF too | setup -13.6 ps, hold -18.8 ps | `bank-clock-i` |
| bank after global route | met | setup -1.8 ps, hold -28.5 ps at FF, zero overflow, with the SRAM row flipped (-178.2 ps before) | `bank-route-4`, `bank-route-3` |
| bank after detailed route (one iteration) | met, clean | setup -33.1 ps, hold -25.8 ps slow and -27.7 ps fast, 31,079 router violations | `bank-route-6` |
| bank after detailed route, second pass | met, clean | setup -49.9 ps (SS), hold -22.9 ps SS and -28.6 ps FF, 29,602 router violations | `bank-route-8` |
| top after detailed route (one iteration) | met, clean | setup -56.4 ps (SS), hold -43.8 ps SS and -17.3 ps FF on the bank's view, 8,993 router violations | `top-route-1` |
| bank after detailed route, rebuilt | met, clean | setup -61.3 ps (SS), hold -22.6 ps SS and -29.2 ps FF, 29,712 router violations | `bank-route-10` |
| top after detailed route, second pass | met, clean | setup -67.3 ps (SS), hold -52.5 ps SS and -36.1 ps FF, no router violation | `top-route-2` |
| bank after detailed route, routability-driven | met, clean | setup -38.8 ps (SS), hold -10.9 ps SS and -17.5 ps FF, 1 router violation | `bank-route-15` |
| top after detailed route, calibrated tree | met, clean | setup -45.4 ps (SS), hold -36.6 ps SS and -26.2 ps FF, no router violation | `top-route-3` |
| top after detailed route, on the signed-off bank | met, clean | setup -95.0 ps (SS), hold -38.2 ps SS and -30.4 ps FF, no router violation (flow of 79c72df) | `top-request-1` |
| top after global route, committed flow, signed-off bank | met | setup -132.3 ps (SS), hold -13.9 ps SS and -3.6 ps FF, zero overflow | `top-ref-1` |
| top after detailed route, committed flow, signed-off bank | met, clean | setup -58.6 ps (SS), hold -40.4 ps SS and -25.2 ps FF before the ECO, no router violation | `top-ref-1` |
| top after global route, lane select and closed bank rows | met | setup -158.0 ps (SS), hold +10.6 ps SS and -12.2 ps FF, zero overflow | `top-lanes-1` |
| top after detailed route, lane select and closed bank rows | met, clean | setup -73.4 ps (SS), hold -56.8 ps SS and -51.4 ps FF before the ECO, no router violation | `top-lanes-1` |
| top clock tree, leaf balance | port registers within 46.3 ps (core_clk) and 50 ps (cam_clk) of the mean | core_clk -16.7 to +8.2 ps, cam_clk -29.6 to +24.6 ps at SS on placement parasitics (`top-lanes-1`: -85.1 to +14.2 and -32.8 to +41.8 ps); setup -15.8 ps, hold +3.4 ps | `top-ptrim-1` |
| top after global route, leaf balance | met | setup -125.9 ps (SS), hold +8.9 ps SS and -10.0 ps FF, zero overflow | `top-ptrim-1` |
| top after global route, output buffer of R25, second repair | met | setup -94.7 ps (SS), TNS -1,090.0 ps, hold +8.4 ps SS and +4.0 ps FF, zero overflow | `top-pair-3` |
| top after one timing ECO round, committed flow | met, clean | setup -39.9 ps (SS), -72.9 ps at 892.9 ps, hold -5.6 ps SS and -3.4 ps FF, no router violation | `top-unchain-1` |
| bank after detailed route, read request hold budget | met, clean | setup -8.8 ps (SS), hold -2.9 ps SS and -4.9 ps FF, no router violation | `bank-route-17` |
| bank timing ECO round, before its route | met, clean | setup +7.4 ps (SS), -17.7 ps at 892.9 ps, hold +8.5 ps SS and +4.2 ps FF; route kept 413 violations | `bank-eco-1` |
| bank after one timing ECO round | met, clean | setup +8.5 ps (SS), -15.0 ps at 892.9 ps, hold +8.5 ps SS and +0.4 ps FF, no router violation | `bank-eco-2` |
| flat timing across the hierarchy | met | setup -54.6 ps, hold -29.6 ps (SS); hold -9.0 ps (FF) | `top-unchain-1` on `bank-eco-2` |
| clock skew, bank against top registers | at most 5% of the period (46.3 ps) | banks 22.2 to 42.7 ps ahead at SS, 2.4 to 18.3 ps at FF (55.2 to 81.2 ps at SS in `top-request-1`) | `top-unchain-1` |
| bank after the timing ECO, signed off | SIGNOFF PASS | setup +9.3 ps (SS), hold +8.5 ps SS and +0.4 ps FF, IR 0.30%, 54.1 mW | `bank-eco-2` |
| bank at 1.12 GHz by ECO, signed off | SIGNOFF PASS within 3% | setup +5.4 ps at 892.9 ps, hold +9.2 ps SS and +0.7 ps FF, 0.31% of the cells touched | `eco1120-bank-2` |
| top at 1.12 GHz by ECO | signed off | not built | |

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
| `make signoff` | both levels of both revisions to GDS, `signoff run` on each configuration, then on each revision flat timing, the SLVT check, the floor-plan check and the scan flush of both levels (the base at 925.9 ps, `eco1120` on its own databases, netlists and parasitics at 892.9 ps), and the four-state simulation |
| `make LEVEL=occ_bank REVISION=eco1120 gds views` | the revision `eco1120` of a level, in `build/<level>_eco1120/`: its timing ECO rounds at 892.9 ps on the base's routed database (eco/eco1120.mk), fill, GDS and views |
| `make handoff-views` | database, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF by corner and SDC by mode of both levels and both revisions, in `build/handoff/` |
| `make model` | the two Murphi models of the ordering protocol (outside CI, about two minutes) |

Stages keep a database each in `build/<level>/` and rerun when the content
of their inputs or the level's thread count changes; each level fixes its
own thread count (flow/occ_bank.mk, flow/ilmenite_occ.mk). The top's
sign-off took about 30 GB and 11 GB of swap at `-j 14` (`top-route-2`);
`make signoff` runs it at `-j 6`, and a whole run at `-j 6` on
`top-request-1` stayed within 23.8 GB of summed resident memory without
swap (2 h 35 min). `build/` is a link to a folder outside the checkout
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
| `doc/` | specification, interface, integration notes, design review, ordering models |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | inputs of the own checks, bad inputs among them |
