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

The routed top of run `top-reset-5` (flow of 24cdd9c, queue depth 16, four ECO
rounds; flow/routed_picture.py on its GDS, M2 to M9; the grey M8 and M9 bump
straps lie over everything): eight banks in two rows of four with the spine
between them. The bank of run `bank-budget-1` (queue depth 16, commit cea9a9a;
flow/routed_picture.py on its GDS; `bank-budget-2` gave the same figures at
every stage) is in [runs/occ_bank_routed.png](runs/occ_bank_routed.png), and
the placed pictures of `top-route-2` and `bank-route-8` are beside it.

## Status

The design is **not signed off**: every level passes sign-off in both
revisions (the bank and the top, base and `eco1120`), but flat timing
across the hierarchy, one of the project's own checks, fails in both
revisions (signoff/pending). RTL freeze was declared at commit 72827b0, and four changes
have followed it: the read gather's lane select (89523f6, R23), its output
buffer (6db0762, R25), port readies that fall with their reset and a
register port that takes no request in its reset (2125317), and an update
queue of 16 entries instead of 24 (cfe34e3). The last two are mends: the
testbench's `reset_alone`, `reset_register` and `reset_together` failed
on the RTL before 2125317, and depth 24 had been chosen to approach the
plan's cell estimate, while 16 gives the same sustained rate (3.78 updates
a cycle) for 1,741 fewer cells and 384 fewer flip-flops a bank
(runs/queue_depth.rst). Both levels were therefore laid out again from
synthesis (runs/closure_8.rst to closure_11.rst). Each figure below names its
run, and the runs are recorded in [runs/](runs/index.rst) with the commit
of the flow that made them.

**Bank.** `bank-budget-2` is the committed flow of 44573ae run from
synthesis in an empty build folder (runs/closure_10.rst); every stage gave
the figures of `bank-budget-1` (cea9a9a, from placement): tree -3.7 ps,
global route -9.7 ps, one M4 short at an SRAM pin after the detailed route,
two ECO rounds (106 cells added, 7 resized) that clear it, final setup
+6.6 ps, hold +17.6 ps SS and +6.0 ps FF. `signoff run
signoff/occ_bank.toml -j 4` gave **SIGNOFF PASS** (29 checks) on it at
the files of 0a101af: setup +4.65 ps, hold +6.2 ps FF,
port skew 25.9 ps, IR 0.32%, power 53.9 mW, DRC clean; an earlier whole run
with `--record` wrote the figures to runs/signoff.csv. The queue write's
hold counts from 2% of the period (cea9a9a), as the read request counts its
own from 5%, after three ECO builds on a budget of 0 (`bank-depth-4` to
`-6`) had ended 0.2 to 2.5 ps short at FF. The earlier signed-off bank
(`bank-eco-2`, depth 24) is superseded.

**Revision eco1120 of the bank.** `eco1120-bank-4`: the revision's two
rounds at 892.9 ps on `bank-budget-2`'s ECO database with the committed ECO
script (6 cells added, 8 resized, router clean). `signoff run
signoff/occ_bank-eco1120.toml -j 4 --record` gave **SIGNOFF PASS** (29
checks): setup +2.65 ps at 892.9 ps, hold +6.2 ps FF, disturbance 0.09%,
frozen logic, pins, outline and tree unchanged, IR 0.34%, power 55.1 mW.
The bank's scan flush passes on both revisions (1,857 flops in 4 chains).

**Top.** `top-reset-5`, from synthesis on `bank-budget-2` (flow of 2c742d7
through its second ECO round, then the rounds that 6385f61 and 24cdd9c add):
placed +7.9 ps, tree -55.6 ps (TNS -385.4 ps), global route -84.5 ps (TNS
-1,144.0 ps), zero overflow, detailed route clean in 74 min and -43.6 ps
before the ECO. Four ECO rounds, each routed clean: two of flow/eco.tcl
(setup -59.8 ps, then -1.3 ps, after their routes), one of
flow/eco_fix.tcl, which buffers halfway the 33 spine nets whose routed slew
the rounds' own repair had left over 288 ps (15 pins were over the
libraries' 320 ps), and one of flow/eco_clock.tcl, which delays the two
clock leaves of the update skid's port registers (54.9 ps early at SS in
sign-off, against 46.3 ps) and repairs the hold that this takes. Final:
setup +6.9 ps, hold +8.1 ps SS and +3.7 ps FF, -26.1 ps at 892.9 ps, no
electrical violator, SLVT 4.6%. The whole sign-off of the third round's
database (`signoff run signoff/ilmenite_occ.toml -j 10` at 349fa8f, 74
min) was SIGNOFF OPEN with 28 checks passing, DRC, LVS, equivalence, IR
(2.13% VSS, 1.99% VDD) and power (453.9 mW) among them, and only port skew
and the record open. On the fourth round's final database `signoff run
signoff/ilmenite_occ.toml -j 12 --record` (864487a, 69 min) gave **SIGNOFF
PASS** (29 checks) and wrote the top's figures to runs/signoff.csv: setup
+6.89 ps, hold +8.1 ps SS and +3.7 ps FF, core_clk port skew 27.8 ps,
cam_clk 44.8 ps, DRC and LVS clean, IR 2.14% VSS and 1.99% VDD, power
453.9 mW. The second to fourth rounds were resumed by hand from the
database before them with the recipe's commands, and a stage restarted by
an edited comment removed the rounds' databases before round 3
(runs/closure_11.rst); a rebuild from the committed files runs all four
rounds from the detailed route. The top's registers are clocked about 1 ns
after the root at SS, and the branches to the banks and to the top's
registers part near the root, so that a bank-to-top path carries the 5%
derates over that length on both sides with a few picoseconds of
reconvergence credit (runs/closure_10.rst). A path from the core reset
synchronizer to `rdq_tready` is false, with its reason in the SDC. Spine
transit at 892.9 ps, the precondition of the top's `eco1120` plan, is
still missed (-26.1 ps on the far banks' responses into the read gather),
and the top's `eco1120` closes it by its own rounds (below).

**Revision eco1120 of the top.** `eco1120-top-1` (runs/closure_12.rst):
the revision's rounds on the signed-off base top with the bank of
`eco1120-bank-4`, at 892.9 ps. Two rounds of flow/eco.tcl read -27.1 and
-30.9 ps once routed (their own estimates -4.1 and -4.4 ps: each reroutes
every net on a bank pin, the spine paths among them), one of
flow/eco_fix.tcl (14 nets over 288 ps of slew split) -7.7 ps on two
endpoints, and a last round of flow/eco_vt.tcl (5b4afc3), which swaps
thresholds on the cells of paths still short with every wire kept: five
cells, +2.6 ps setup, hold +8.0 ps SS and +1.4 ps FF, routed clean; the
clock-leaf round of the base is left out, since the revision keeps the
base's tree (a0c0c03). Rounds 1 to 3 ran in the make; round 4's repair ran
in the build folder and its route in a scratch folder on a byte-identical
database, whose results were copied in. A first `signoff run
signoff/ilmenite_occ-eco1120.toml -j 10 --record` (at 5b4afc3, 70 min)
failed on `levels` alone, since this build folder held no sign-off run of
the bank's revision; `signoff run signoff/occ_bank-eco1120.toml -j 4` then
gave **SIGNOFF PASS** (30 checks, its figures matching runs/signoff.csv),
and the top's run again, beside it, with `--record` (80 min) gave
**SIGNOFF PASS**, 30 checks: setup +2.61 ps at 892.9 ps, hold +8.0 ps SS
and +1.4 ps FF, port skew 27.7 ps (core_clk, 44.6 ps allowed) and 44.8 ps
(cam_clk), no electrical violator, DRC (258 rules) and LVS clean, 0 opens
of 37,400 nets, frozen logic, pins, outline and tree unchanged,
disturbance 0.49%, power 463.9 mW, IR 2.21% VSS and 2.06% VDD. The run's
final stage report is not valid (built for the GDS alone, it timed the top
by the bank's abstract views; de61061 mends the flow).

CI passed in a fresh clone at commit de61061 (11 of 11 steps, 9 min beside a sign-off), which has every RTL, testbench, constraint, flow and sign-off configuration change, the revision's fourth top round and the final stage's views among them; later commits change records, the pending list, the integration notes, runs/signoff.csv (written by the sign-off) and this README only.

| item | state |
|---|---|
| RTL, both levels, full size | frozen at 72827b0; since then R23 (89523f6), R25 (6db0762), the reset mend (2125317) and queue depth 16 (cfe34e3). Bench 17 of 17 (sustained 3.7782, `bench-7`); mutants 30 of 30 and 19 of 20 control after the readout test's full-buffer rounds (`mutants-9`; the one survivor changes no output); the bank's own draw 28 of 30 and 18 of 20 (`mutants-bank-2`, three equivalent, and the bank's `rsp_valid` reset value, which no test of the top can see since the top leaves it open) |
| Coverage | 100% of lines and 99.6% of branches (`signoff run --only coverage`, at depth 16); part of CI |
| Ordering models | two Murphi models pass (`make model`); the pipeline model is bounded to eight edges |
| Bank `occ_bank` | `bank-budget-2` (44573ae, from synthesis, the figures of `bank-budget-1` of cea9a9a at every stage): tree -3.7 ps, global route -9.7 ps (TNS -20.7 ps), router 1 violation (an M4 short at an SRAM pin), two ECO rounds (106 cells added, 7 resized), router clean after the second; final +6.6 ps setup, +1.6 ps at 892.9 ps, hold +17.6 ps SS and +6.0 ps FF, SLVT 2.5%. `bank-depth-4` to `-6` (ECO leftover steps on `bank-depth-3`'s route, queue write hold budget 0): final hold -0.5, -0.2 and -2.4 ps at FF (runs/closure_8.rst to closure_10.rst) |
| Bank sign-off | `bank-budget-2`: **SIGNOFF PASS**, 29 checks (`signoff run signoff/occ_bank.toml -j 4`, 28 min, files of 0a101af; figures recorded by a whole run with `--record` just before): setup +4.65 ps, hold +17.6 ps SS and +6.2 ps FF, port skew 25.9 ps, clock slew 33.7 ps, IR 0.32% VDD and 0.31% VSS, power 53.9 mW, DRC clean, mutants 28 of 30 and 18 of 20. `bank-eco-2` (depth 24) had SIGNOFF PASS and is superseded |
| Top `ilmenite_occ` | `top-reset-5` (from synthesis on `bank-budget-2`; flow of 2c742d7 to its second ECO round, then 6385f61 and 24cdd9c): placed +7.9 ps, tree -55.6 ps, global route -84.5 ps (TNS -1,144.0 ps), zero overflow; detailed route clean, -43.6 ps and -29.9 / -18.4 ps hold before the ECO; after each ECO round's route setup -59.8, -1.3, +7.1 and +6.9 ps, every route clean; final +6.9 ps setup, hold +8.1 ps SS and +3.7 ps FF, -26.1 ps at 892.9 ps, SLVT 4.6%, 35,378 logic cells (runs/closure_10.rst, closure_11.rst). Earlier tops: `top-reset-4` (58578bc) routed clean, -23.7 ps before an ECO that was cut off; `top-unchain-1` (depth 24) final -39.9 ps |
| Top sign-off | `top-reset-5` after its third round (349fa8f, `-j 10`, 74 min): SIGNOFF OPEN, 28 checks pass: setup +7.12 ps, hold +4.6 ps SS and +4.1 ps FF, no slew, capacitance or fanout violator, DRC (258 rules) and LVS clean, 0 router violations, power 453.9 mW, IR 2.13% VSS and 1.99% VDD, equivalence, bench, gate-level simulation, mutants 30 of 30 and 19 of 20, crossings, exceptions; open: core_clk port skew 54.9 ps at SS (22 port registers of the update skid) and the record. After its fourth round (864487a, `-j 12 --record`, 69 min): **SIGNOFF PASS**, 29 checks: setup +6.89 ps, hold +8.1 ps SS and +3.7 ps FF, core_clk port skew 27.8 ps (46.3 ps allowed), cam_clk 44.8 ps (50 ps), DRC and LVS clean, 0 opens of 37,366 nets, IR 2.14% VSS and 1.99% VDD, power 453.9 mW, mutants 30 of 30 and 19 of 20; the figures are in runs/signoff.csv |
| Own checks on the routed hierarchy | on `top-reset-5`'s final database after the fourth round with `bank-budget-2` (runs/closure_11.rst): SLVT pass (bank 3.1%, top 6.6% of logic cells), floor plan 19 of 19, the top's scan flush pass (21,424 flops in 6 chains), the bank's on both revisions (1,857 flops in 4 chains); flat timing FAIL: 62 drivers without parasitics (clock buffers whose output drives nothing, in the top and in each bank), setup -213.2 ps on the reset path to `rdq_tready` that the SDC declares false and that the check did not take as false, hold -24.5 ps SS (`rdo_tready` into the read gather) and -18.1 ps FF (`upd_tkeep[2]` into the skid), where the level sign-offs pass, and the banks' registers 49.0 to 55.3 ps ahead of the top's at SS against 46.3 ps (31 to 37 ps at FF); flat timing stands in signoff/pending under `flat_timing` with these figures and the causes found so far: the SDC's false-path pattern for the reset path matches no cell in a session that reads the Verilog netlist (a probe with sta), and the flat session's port budgets count from a bank register, since most core_clk registers of the hierarchy are in the banks. On `eco1120-top-1` with `eco1120-bank-4` at 892.9 ps (the `eco1120` steps of scripts/signoff_all.sh, run one by one; runs/closure_12.rst): SLVT pass (bank 3.1%, top 6.7%), floor plan 19 of 19, scan flush pass at both levels; flat timing FAIL with the same misses (setup -229.5 ps SS and -54.6 ps FF on the reset path, -29.1 ps on `rdo_tdata[119]`, hold -24.7 ps SS and -13.4 ps FF on input ports, banks 48.9 to 55.3 ps ahead at SS against 44.6 ps, 62 drivers without parasitics) and one more, setup -11.4 ps at SS on a scan link from `u_bank_5` into `u_bank_3` timed in the functional mode, not traced; it stands in signoff/pending under `flat_timing_eco1120` |
| Timing ECO | on at both levels, two rounds of flow/eco.tcl each; at the top two more, one of flow/eco_fix.tcl (nets over 288 ps of slew at SS get a buffer halfway, then setup sizing) and one of flow/eco_clock.tcl (clock leaves of port registers more than 4% of the period early get clock buffers, then hold repair), from 6385f61 and 24cdd9c; the top's `eco1120`, which keeps the base's clock tree, runs the first of the two only (a0c0c03) and then flow/eco_vt.tcl (5b4afc3: threshold swaps on the cells of paths short of 3 ps of setup, wires kept, hold down to 1 ps at most). Endpoints still short of the hold margin at FF after a round's repair get a buffer at their pin with over 40 ps of setup slack, else their input path's LVT and SLVT buffers go to RVT (635ede5). Open weaknesses: the sizing passes after the hold repair read the SPEF again, which misreads the nets split by new hold buffers (round 1 of `top-reset-5`: -24.0 ps against +7.2 ps on the same netlist; round 2 did not show it), and the leftover step buffers on that reading; the two top-only scripts repeat lines of flow/eco.tcl and of each other (legalisation, removal of wires around changed cells, figures) rather than share them, since a change to flow/eco.tcl rebuilds the bank and a change to either script reruns the top's ECO stage from its detailed route, and flow/eco_vt.tcl repeats their round set-up; eco_fix.tcl looks at SS only; the rounds of flow/eco.tcl reroute every net on a bank pin, so their sizing of the spine paths does not survive the route (top `eco1120`: -4.1 ps estimated, -27.1 ps routed); the base top's fix-round settings (SPLIT_SLEW and the like) are not in its ECO hash, as the revision's are (ECO_FIX_SETTINGS) |
| Revision `eco1120` | bank: `eco1120-bank-4` (committed ECO script on `bank-budget-2`, two rounds at 892.9 ps): **SIGNOFF PASS**, 29 checks, with `--record`: setup +2.65 ps at 892.9 ps, hold +13.7 ps SS and +6.2 ps FF, disturbance 0.09%, SLVT 2.5%, power 55.1 mW, IR 0.34%; run again this session beside the top's: SIGNOFF PASS, 30 checks. Top: `eco1120-top-1` (four rounds, the last of flow/eco_vt.tcl): **SIGNOFF PASS**, 30 checks, with `--record`: setup +2.61 ps at 892.9 ps, hold +8.0 / +1.4 ps, disturbance 0.49%, frozen logic, pins, outline and tree unchanged, power 463.9 mW, IR 2.21% |

## Targets against measured results

Figures come from the runs named, each recorded with its commit in runs/. Placement timing is at SS with ideal
clocks, 5% derates, 10% on the SRAM and 27.8 ps of setup uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| sustained update rate | at least 3.5 a cycle | 3.78 at queue depth 16 (3.7782, the same as at 24; 3.68 at 8) | `bench-7`, `depth-8` to `depth-24`, `+test=workload` |
| readout latency | at most 9 cycles | 9 from the accepted request (the specification said 8 until the table was corrected, R24), asserted on every read | `bench-4` |
| bank cells | about 22,000 (estimate) | 9,530 synthesized, 12,672 placed and 15,265 at the final stage (logic, without taps), queue depth 16 | `depth-16`, `bank-budget-2` |
| top cells | about 16,000 (estimate) | 26,907 placed with repeaters (`top-reset-4`); 35,378 logic cells at the final stage, after four ECO rounds | `top-reset-4`, `top-reset-5` |
| bank utilization | 52% | 53.6% placed, 54.8% final (the outline, 192.3 x 135.5 um, follows the cell area) | `bank-budget-2` |
| channels between banks | at most 12 um | 10.8 um | `top-place-1` |
| outline | about 2:1 | 822.3 x 361.8 um (2.27:1) | `top-reset-2` |
| placed setup slack, 925.9 ps | no worse than -46 ps | bank -28.7 ps (`rsp_valid` to its port), top +4.5 ps | `bank-depth-1`, `top-reset-2` |
| placed setup slack, 892.9 ps | reported | bank -33.6 ps, top -28.5 ps | `bank-depth-1`, `top-reset-2` |
| spine transit, 892.9 ps | met on the routed base | **missed** on the base: -26.1 ps after the fourth ECO round, routed and extracted, on the far banks' responses into the read gather (-72.9 ps on `top-unchain-1`); met in the revision after its own rounds (+2.6 ps) | `top-reset-5`, `eco1120-top-1` |
| SLVT share | at most 28% per level | bank 2.5%, its `eco1120` 2.5%, top 4.6% (final stage, counting taps); the own check counts 3.1% and 6.6% of logic cells | `bank-budget-2`, `eco1120-bank-4`, `top-reset-5` |
| static IR drop, top share | 2.5% | 2.13% VSS, 1.99% VDD in sign-off at the bumps, workload activity, after the third ECO round | `top-reset-5` |
| static IR drop, bank share | 0.5% | 0.32% VDD, 0.31% VSS in sign-off, workload activity, 53.9 mW | `bank-budget-2` |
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
| flat timing across the hierarchy | met | **FAIL**: setup -213.2 ps on a path the SDC declares false, hold -24.5 ps (SS) and -18.1 ps (FF) on input ports, 62 drivers without parasitics; across banks setup +1.3 ps and hold +2.7 ps (SS) | `top-reset-5` on `bank-budget-2` |
| clock skew, bank against top registers | at most 5% of the period (46.3 ps) | **missed** at SS: banks 49.0 to 55.3 ps ahead; 31.0 to 37.0 ps at FF | `top-reset-5` |
| bank after the timing ECO, signed off | SIGNOFF PASS | setup +9.3 ps (SS), hold +8.5 ps SS and +0.4 ps FF, IR 0.30%, 54.1 mW (queue depth 24, superseded) | `bank-eco-2` |
| bank at queue depth 16, detailed route | met, clean | setup -14.9 ps (SS), hold +16.7 ps SS and -3.5 ps FF, 1 router violation (an M4 short at an SRAM pin) | `bank-depth-3` |
| bank at queue depth 16, two ECO rounds | met, clean | setup +9.0 ps (SS), -0.9 ps at 892.9 ps, hold +16.7 ps SS and -4.8 ps FF, router clean | `bank-depth-3` |
| bank at queue depth 16, signed off | SIGNOFF PASS | **SIGNOFF FAIL**: hold -1.5 ps at FF on one queue input register, and the record; 27 checks pass, setup +7.1 ps, port skew 27.7 ps | `bank-depth-3` |
| bank from synthesis in an empty build folder, signed off | SIGNOFF PASS | SIGNOFF PASS, 29 checks: setup +4.65 ps, hold +17.6 ps SS and +6.2 ps FF, port skew 25.9 ps; every stage as in `bank-budget-1` | `bank-budget-2` |
| top after global route, reset mend, depth-16 bank | met | setup -130.7 ps (SS), TNS -1,782.2 ps, hold +7.3 ps SS and +5.5 ps FF, zero overflow | `top-reset-2` |
| top after global route, late reset register held | met | setup -89.0 ps (SS), TNS -367.7 ps, hold +7.1 ps SS and +5.4 ps FF, zero overflow | `top-reset-4` |
| top after detailed route, late reset register held | met, clean | setup -23.7 ps (SS), TNS -96.4 ps, -56.7 ps at 892.9 ps, hold -27.0 ps SS and -32.7 ps FF before the ECO, no router violation | `top-reset-4` |
| bank after three ECO builds with leftover steps | met, clean | final hold -0.5, -0.2 and -2.4 ps at FF (setup +0.0, -0.9 and +9.1 ps), router clean | `bank-depth-4` to `bank-depth-6` |
| bank with the queue write's hold from 2%, two ECO rounds | met, clean | setup +6.6 ps (SS), +1.6 ps at 892.9 ps, hold +17.6 ps SS and +6.0 ps FF, router clean | `bank-budget-1` |
| top after global route, banks of `bank-budget-2` | met | setup -84.5 ps (SS), TNS -1,144.0 ps, hold +7.5 ps SS and +5.4 ps FF, zero overflow | `top-reset-5` |
| top after detailed route, banks of `bank-budget-2` | met, clean | setup -43.6 ps (SS), TNS -587.1 ps, -76.6 ps at 892.9 ps, hold -29.9 ps SS and -18.4 ps FF before the ECO, no router violation | `top-reset-5` |
| bank at 1.12 GHz by ECO, signed off | SIGNOFF PASS within 3% | SIGNOFF PASS: setup +2.65 ps at 892.9 ps, hold +13.7 ps SS and +6.2 ps FF, 0.09% of the cells touched (`eco1120-bank-3`, on the queue write hold budget of 0, failed hold at FF by 1.6 ps) | `eco1120-bank-4` |
| top after four ECO rounds, committed flow | met, clean | setup +6.9 ps (SS), -26.1 ps at 892.9 ps, hold +8.1 ps SS and +3.7 ps FF, no router violation, no electrical violator | `top-reset-5` |
| top signed off | SIGNOFF PASS | SIGNOFF PASS, 29 checks: setup +6.89 ps, hold +3.7 ps FF, port skew 27.8 ps, IR 2.14%, 453.9 mW | `top-reset-5` |
| top at 1.12 GHz by ECO | signed off within 3% | SIGNOFF PASS, 30 checks: setup +2.61 ps at 892.9 ps, hold +1.4 ps FF, 0.49% of the cells touched, IR 2.21%, 463.9 mW | `eco1120-top-1` |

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
