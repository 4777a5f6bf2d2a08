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

The routed top of run `top-unchain-1` (commit 4a0f543, banks of queue depth 24;
flow/routed_picture.py on its GDS, M2 to M9; the grey M8 and M9 bump straps lie
over everything): eight banks in two rows of four with the spine between
them. The top of `top-reset-4` (current RTL) is routed, and its picture is
not yet committed. The bank of run `bank-budget-1`
(queue depth 16, commit cea9a9a; flow/routed_picture.py on its GDS) is in
[runs/occ_bank_routed.png](runs/occ_bank_routed.png), and the placed
pictures of `top-route-2` and `bank-route-8` are beside it.

## Status

The design is **not signed off**, and no level is signed off at its
current RTL. RTL freeze was declared at commit 72827b0, and four changes
have followed it: the read gather's lane select (89523f6, R23), its output
buffer (6db0762, R25), port readies that fall with their reset and a
register port that takes no request in its reset (2125317), and an update
queue of 16 entries instead of 24 (cfe34e3). The last two are mends: the
testbench's `reset_alone`, `reset_register` and `reset_together` failed
on the RTL before 2125317, and depth 24 had been chosen to approach the
plan's cell estimate, while 16 gives the same sustained rate (3.78 updates
a cycle) for 1,741 fewer cells and 384 fewer flip-flops a bank
(runs/queue_depth.rst). Both levels were therefore laid out again from
synthesis in this round (runs/closure_8.rst, runs/closure_9.rst). Each figure below names its
run, and the runs are recorded in [runs/](runs/index.rst) with the commit
of the flow that made them.

**Bank.** At depth 16 the tree stage needed two mends before the bank
met its port skew: the tree's buffers are now kept from repair (c59df54),
and port registers off the mean are hung again from a nearer tap
(b924e59). `bank-depth-3` (flow of b924e59, GDS at 292b4a5) gave SIGNOFF
FAIL at 925.9 ps with 27 checks passing (DRC, LVS, equivalence, clocks with
a port skew of 27.7 ps, power 54.0 mW, IR 0.32% among them), setup +7.1
ps, and hold -1.5 ps at FF on one queue input register, and the record.
Three ECO builds on its route with leftover steps for such endpoints
(`bank-depth-4` to `-6`, commits 03fc3ca, ae97a57, 635ede5) ended 0.2 to
2.5 ps short of hold at FF at their final stage: the queue inputs carried
three or four hold buffers each against a hold budget counted from 0, and
each route moved them by a few picoseconds. Commit cea9a9a counts the
queue write's hold from 2% of the period (18.5 ps), as the read request
counts its own from 5%; at the top's tree stage the earliest queue write
reached a bank 38.1 ps after the bank registers' early mean, and the top
times the rest against the bank's view. `bank-budget-1` (cea9a9a, placed
again, two ECO rounds) ends at setup +6.6 ps, hold +17.6 ps SS and +6.0 ps
FF, router clean (the first route's M4 short at an SRAM pin was cleared in
the second ECO round). In its sign-off run (`signoff run signoff/occ_bank.toml -j 4`, without `--record`), slack, clocks, LVS, equivalence, placement, grid, power, bench and coverage had passed when this README was written, slack failing only on the now-removed pending row for the old hold miss; DRC, gate-level simulation and mutants were still running, so the bank is not signed off, and the record still holds the depth-24 figures (pending row).
The earlier signed-off bank (`bank-eco-2`, depth 24) is superseded.

**Revision eco1120 of the bank.** Rebuilt once with the ECO script of
292b4a5 on `bank-depth-3` (`eco1120-bank-3`: two rounds at 892.9 ps, 11
cells added and 42 resized, 0.34% disturbance, router clean), it gave
SIGNOFF FAIL at 892.9 ps: 28 checks passed, the frozen netlist, pins,
outline and tree among them, with setup +1.9 ps, and it failed on the
base's hold miss at FF (-1.6 ps, the same register) and on the record. It
was built on the queue write budget of 0 and is not yet rebuilt on
`bank-budget-1`. The earlier `eco1120-bank-2` (depth 24) is superseded.

**Top.** `top-reset-2` (commit bd84cfb) read -130.7 ps at global route
(TNS -1,782.2 ps). In `top-reset-3` the tree stage read -74.0 ps on the
late core reset into the read check's header gate enable: the reset
stage's register stood at the west edge, 330 um from that gate, which
captures its enable 300 to 400 ps ahead of the registers. Commit 58578bc
holds the register a quarter of the die's width from the west edge for
global placement. `top-reset-4` (58578bc): tree -55.6 ps (TNS -385.9 ps),
global route -89.0 ps (TNS -367.7 ps), hold +7.1 / +5.4 ps, zero overflow;
detailed route clean in 72 min; extracted before the ECO setup -23.7 ps
(TNS -96.4 ps) and hold -27.0 ps SS and -32.7 ps FF; its ECO round's
repair reached setup +7.3 ps and hold -3.2 / +2.1 ps on its estimates.
That round's route still ran at the end of the session, so the top has no
final database of this RTL. Its stages read the bank of `bank-depth-3` (abstract, early
views, LEF), and its ECO and final stages the routed views of
`bank-depth-6`, not `bank-budget-1`; it has no sign-off or own checks. A
path from the core reset synchronizer to `rdq_tready` is false, with its
reason in the SDC. The last top sign-off, of `top-unchain-1` (depth 24,
before R25 and the reset mend), was SIGNOFF OPEN with setup -39.9 ps, hold
-5.6 / -3.4 ps, slew and port skew open; its figures stand below as
history. Spine transit at 892.9 ps is missed there (-72.9 ps on the far
banks' `rsp_valid` and `rsp_data`), and that is the precondition of the
top's `eco1120` plan: an ECO of 3% of the top's instances cannot repair a
whole bus, so spine transit must close on the routed base. The top's
`eco1120` is not built.

CI passed in a fresh clone at commit cea9a9a (11 of 11 steps), which has every RTL, testbench, constraint and flow change of this round, the queue write's hold budget and the ECO's leftover steps among them; later commits change records and this README only.

| item | state |
|---|---|
| RTL, both levels, full size | frozen at 72827b0; since then R23 (89523f6), R25 (6db0762), the reset mend (2125317) and queue depth 16 (cfe34e3). Bench 17 of 17 (sustained 3.7782, `bench-7`); mutants 30 of 30 and 19 of 20 control after the readout test's full-buffer rounds (`mutants-9`; the one survivor changes no output); the bank's own draw 28 of 30 and 18 of 20 (`mutants-bank-2`, three equivalent, and the bank's `rsp_valid` reset value, which no test of the top can see since the top leaves it open) |
| Coverage | 100% of lines and 99.6% of branches (`signoff run --only coverage`, at depth 16); part of CI |
| Ordering models | two Murphi models pass (`make model`); the pipeline model is bounded to eight edges |
| Bank `occ_bank` | `bank-budget-1` (cea9a9a, the queue write's hold from 2%): tree -3.7 ps, global route -9.7 ps (TNS -20.7 ps), router 1 violation (an M4 short at an SRAM pin), two ECO rounds (106 cells added, 7 resized), router clean after the second; final +6.6 ps setup, +1.6 ps at 892.9 ps, hold +17.6 ps SS and +6.0 ps FF. `bank-depth-4` to `-6` (ECO leftover steps on `bank-depth-3`'s route): final hold -0.5, -0.2 and -2.4 ps at FF. `bank-depth-3`: final +9.0 ps setup, hold -4.8 ps FF (runs/closure_8.rst, runs/closure_9.rst) |
| Bank sign-off | `bank-budget-1`: no verdict; in its run slack (setup and hold), clocks, LVS, equivalence, power, bench and coverage passed, and DRC, gate-level simulation and mutants had not finished. `bank-depth-3` (`signoff run signoff/occ_bank.toml -j 4` at 292b4a5, 27 min): SIGNOFF FAIL, 27 checks pass; setup +7.1 ps, hold +16.7 ps SS and -1.5 ps FF (`qin_data[78]` to `queue_entry[78]`, func and shift), port skew 27.7 ps, IR 0.32%, power 54.0 mW, DRC clean; the record fails on the depth-24 figures. `bank-eco-2` (depth 24) had SIGNOFF PASS and is superseded |
| Top `ilmenite_occ` | `top-reset-4` (58578bc, the late reset register held for placement): tree -55.6 ps, global route -89.0 ps (TNS -367.7 ps), zero overflow, detailed route clean (72 min), extracted -23.7 ps setup and -27.0 / -32.7 ps hold before the ECO; one ECO round (803 cells added, 51 resized, 1.70%) was still routing at the end of the session. `top-reset-3`: tree -74.0 ps on the late reset into a clock gate enable; `top-reset-2`: global route -130.7 ps. On the depth-24 bank and earlier RTL: `top-unchain-1` (4a0f543) final -39.9 ps setup, -5.6 / -3.4 ps hold, router clean (runs/closure_4.rst to closure_9.rst) |
| Top sign-off | last run on `top-unchain-1` (depth 24, before R25 and the reset mend; `-j 4`, 4 h 23 min, at ec199b1): SIGNOFF OPEN, 26 checks pass (DRC, LVS, power 454.4 mW, IR 1.93% VSS and 1.78% VDD, equivalence, bench, mutants, crossings among them); open on pending rows: setup -39.9 ps, hold -5.6 ps SS and -3.4 ps FF, slew on 19 pins at SS, port skew core_clk 75.4 ps and cam_clk 51.0 ps, and the record |
| Own checks on the routed hierarchy | not run on this RTL. On `top-unchain-1` with `bank-eco-2`: flat timing FAIL (slow setup -54.6 ps, slow hold -29.6 ps, fast hold -9.0 ps), banks 22.2 to 42.7 ps ahead of the top's registers at SS. `top-request-1`: SLVT 2.8% and 5.4%, floor plan 19 of 19 and the top's scan flush pass. `make signoff` runs them on both revisions, `eco1120` at 892.9 ps |
| Timing ECO | on at both levels; the bank runs two rounds, the top one. Endpoints still short of the hold margin after the repair get a buffer at their pin with over 40 ps of setup slack, else their input path's LVT and SLVT buffers go to RVT (635ede5). Bank: `bank-budget-1` as above. Top: `top-reset-4`'s round as above. |
| Revision `eco1120` | bank: `eco1120-bank-3` (292b4a5 on `bank-depth-3`, queue write hold budget 0), SIGNOFF FAIL at 892.9 ps, 28 checks pass; setup +1.9 ps, hold +16.7 ps SS and -1.6 ps FF, disturbance 0.34%, SLVT 2.9%, power 55.2 mW, IR 0.34%; not yet rebuilt on `bank-budget-1`; hold and the record stand on pending rows. The top's revision is not built |

## Targets against measured results

Figures come from the runs named, each recorded with its commit in runs/. Placement timing is at SS with ideal
clocks, 5% derates, 10% on the SRAM and 27.8 ps of setup uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| sustained update rate | at least 3.5 a cycle | 3.78 at queue depth 16 (3.7782, the same as at 24; 3.68 at 8) | `bench-7`, `depth-8` to `depth-24`, `+test=workload` |
| readout latency | at most 9 cycles | 9 from the accepted request (the specification said 8 until the table was corrected, R24), asserted on every read | `bench-4` |
| bank cells | about 22,000 (estimate) | 9,530 synthesized, 12,672 placed and 15,398 at the final stage, queue depth 16 | `depth-16`, `bank-depth-3` |
| top cells | about 16,000 (estimate) | 26,907 placed with repeaters | `top-reset-4` |
| bank utilization | 52% | 53.6% placed, 54.8% final (the outline, 192.3 x 135.5 um, follows the cell area) | `bank-depth-3` |
| channels between banks | at most 12 um | 10.8 um | `top-place-1` |
| outline | about 2:1 | 822.3 x 361.8 um (2.27:1) | `top-reset-2` |
| placed setup slack, 925.9 ps | no worse than -46 ps | bank -28.7 ps (`rsp_valid` to its port), top +4.5 ps | `bank-depth-1`, `top-reset-2` |
| placed setup slack, 892.9 ps | reported | bank -33.6 ps, top -28.5 ps | `bank-depth-1`, `top-reset-2` |
| spine transit, 892.9 ps | met on the routed base | **missed**: -72.9 ps worst once routed and extracted, on the far banks' `rsp_valid` and `rsp_data` across about 700 um of spine into the read gather; no later top is routed | `top-unchain-1` |
| SLVT share | at most 28% per level | bank 2.7%, its `eco1120` 2.9% (final stage, counting taps); top 4.6% (final database, depth 24) | `bank-depth-3`, `eco1120-bank-3`, `top-route-3` |
| static IR drop, top share | 2.5% | 2.02% VDD, 2.04% VSS in sign-off at the bumps, workload activity (1.59% on the floor plan's grid with estimated loads, `top-route-3`) | `top-request-1` |
| static IR drop, bank share | 0.5% | 0.32% VDD, 0.31% VSS in sign-off, workload activity, 54.0 mW | `bank-depth-3` |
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
| bank after the timing ECO, signed off | SIGNOFF PASS | setup +9.3 ps (SS), hold +8.5 ps SS and +0.4 ps FF, IR 0.30%, 54.1 mW (queue depth 24, superseded) | `bank-eco-2` |
| bank at queue depth 16, detailed route | met, clean | setup -14.9 ps (SS), hold +16.7 ps SS and -3.5 ps FF, 1 router violation (an M4 short at an SRAM pin) | `bank-depth-3` |
| bank at queue depth 16, two ECO rounds | met, clean | setup +9.0 ps (SS), -0.9 ps at 892.9 ps, hold +16.7 ps SS and -4.8 ps FF, router clean | `bank-depth-3` |
| bank at queue depth 16, signed off | SIGNOFF PASS | **SIGNOFF FAIL**: hold -1.5 ps at FF on one queue input register, and the record; 27 checks pass, setup +7.1 ps, port skew 27.7 ps | `bank-depth-3` |
| top after global route, reset mend, depth-16 bank | met | setup -130.7 ps (SS), TNS -1,782.2 ps, hold +7.3 ps SS and +5.5 ps FF, zero overflow | `top-reset-2` |
| top after global route, late reset register held | met | setup -89.0 ps (SS), TNS -367.7 ps, hold +7.1 ps SS and +5.4 ps FF, zero overflow | `top-reset-4` |
| top after detailed route, late reset register held | met, clean | setup -23.7 ps (SS), TNS -96.4 ps, -56.7 ps at 892.9 ps, hold -27.0 ps SS and -32.7 ps FF before the ECO, no router violation | `top-reset-4` |
| bank after three ECO builds with leftover steps | met, clean | final hold -0.5, -0.2 and -2.4 ps at FF (setup +0.0, -0.9 and +9.1 ps), router clean | `bank-depth-4` to `bank-depth-6` |
| bank with the queue write's hold from 2%, two ECO rounds | met, clean | setup +6.6 ps (SS), +1.6 ps at 892.9 ps, hold +17.6 ps SS and +6.0 ps FF, router clean | `bank-budget-1` |
| bank at 1.12 GHz by ECO, signed off | SIGNOFF PASS within 3% | **SIGNOFF FAIL**: setup +1.9 ps at 892.9 ps, hold +16.7 ps SS and -1.6 ps FF, 0.34% of the cells touched (`eco1120-bank-2`, depth 24, passed with 0.31%) | `eco1120-bank-3` |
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
