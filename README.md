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

The placed top (run `top-place-1`): eight banks in two rows of four, the top
row upright and the bottom row mirrored, with the spine between them. The
camera register stages sit in the band along the middle of the spine, the
update path at the west end and the readout path at the east end. The placed
bank is in [runs/occ_bank_placed.png](runs/occ_bank_placed.png).

## Status

The design is **not signed off**. RTL freeze is declared at commit
72827b0. The bank has a first routed database, GDS and views and a sign-off
verdict, SIGNOFF FAIL, whose misses stand in signoff/pending: its detailed
router does not converge (31,079 violations kept after one iteration, run
`bank-route-6`, runs/bank_route_3.rst). The top was not routed after its
clock tree and has no verdict. The figures below name the run that made them; the runs are
recorded in [runs/](runs/index.rst). CI passed in a fresh clone at commit 6a9aab8 (11 of 11 steps).

| item | state |
|---|---|
| RTL, both levels, full size | frozen at 72827b0; bench passes all runs (17 of 17, sustained 3.78); mutants 30/30 and 19/20 at the top (run on the frozen RTL less the scan-order change, which touches no functional path), 28/30 and 17/20 in the bank |
| Coverage | 100% of lines and 99.6% of branches on the frozen RTL (`signoff run --only coverage`); part of CI from the freeze |
| Ordering models | two Murphi models pass (`make model`); the pipeline model is bounded to eight edges |
| Bank `occ_bank` | placed +0.4 ps, clock tree -19.6 ps, global route -31.8 ps setup and zero overflow with cell padding; detailed route in one iteration with 31,079 violations kept (`bank-route-6`), concentrated under the SRAM row; final database, GDS and views written from it. The timing ECO stage stopped in the resizer and is left out of this pass. Clock slew at the flattened gate branches is 179 ps at TT against 60 ps |
| Top `ilmenite_occ` | placed and clock tree on the RTL before the freeze (`top-clock-3`): -370.7 ps, from the bank scan chains ending at the east column and from handshake inputs in clock-gate enables, both changed in the frozen RTL; not routed this session |
| Sign-off (`signoff run`, every check) | bank: SIGNOFF FAIL, 20 checks pass (bench, coverage, mutants, gate-level simulation, equivalence, crossings, constraints, placement, grid, power, IR among them); structure, routing, DRC, LVS, slack, clocks and electrical fail and are listed in signoff/pending, and record awaits its first `--record` row (flow of 0ccade2, configuration of e24fb24). Top: not run |
| Own checks | four-state reset simulation passes; scan flush passes through every chain of both levels on placed netlists, and through the four chains of the routed bank (2,241 flops, `bank-route-6`); flat timing and the SLVT check are written and seen to fail on bad inputs, not yet run on a routed hierarchy |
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
| SLVT share | at most 28% per level | bank 2.9% after the tree, top 0.2% (placed) | `bank-route-3`, `top-place-4` |
| static IR drop, top share | 2.5% | 1.52% on the floor plan's grid, estimated loads | `top-place-1` |
| static IR drop, bank share | 0.5% | not run | |
| bank after the clock tree | met, hold at FF too | setup -13.6 ps, hold -18.8 ps | `bank-clock-i` |
| bank after global route | met | setup -1.8 ps, hold -28.5 ps at FF, zero overflow, with the SRAM row flipped (-178.2 ps before) | `bank-route-4`, `bank-route-3` |
| bank after detailed route (one iteration) | met, clean | setup -33.1 ps, hold -25.8 ps slow and -27.7 ps fast, 31,079 router violations | `bank-route-6` |
| routed timing at both corners, 1.12 GHz by ECO | signed off | not run | |

The top is timed on the bank's Liberty view, so its slack leaves out paths
inside a bank. Flat timing across the hierarchy has not been run on a
routed design.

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
| `make bank-cts bank-grt bank-drt bank-eco bank-final bank-gds bank-views` | the bank's clock tree, routing, timing ECO (left out in the first pass), final database, GDS and its LEF and Liberty views, one corner a session |
| `make signoff` | both levels to GDS, `signoff run` on each, then flat timing, the SLVT check, the floor-plan check, the scan flush of both levels and the four-state simulation on what was built |
| `make model` | the two Murphi models of the ordering protocol (outside CI, about two minutes) |

Stages keep a database each in `build/<level>/` and rerun when the content
of their inputs changes. `build/` is a link to a folder outside the checkout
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
