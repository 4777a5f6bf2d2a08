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

The placed top of run `top-route-1` (flow/picture.py on its detailed
placement; registers red, other cells and the bank macros green): eight
banks in two rows of four, the top row upright and the bottom row mirrored,
with the spine between them. The camera register stages run along the
middle of the spine, the update path sits at the west end and the read
gather toward the east. The placed bank of run `bank-route-8`, with its
logic spread over the band below the SRAM row, is in
[runs/occ_bank_placed.png](runs/occ_bank_placed.png).

## Status

The design is **not signed off**. RTL freeze is declared at commit
72827b0. Both levels now have a routed database, a GDS and a sign-off
verdict, both SIGNOFF FAIL, with their misses in signoff/pending. Neither
level's detailed router has been run to convergence: each pass routes in one
iteration and keeps its violations. The figures below name the run that
made them; the runs are recorded in [runs/](runs/index.rst), with the commit
of the flow that made them. CI passed in a fresh clone at commit f26d6e7
(11 of 11 steps); the commits after it change only the README, records and
pictures.

Two flows stand behind the figures. The top (`top-route-1`,
runs/top_route_1.rst) was built with the flow of commit 96ca0de on the
bank of that flow (`bank-route-6`). The bank's second pass (`bank-route-8`,
runs/bank_clock_2.rst) was built with the flow of commit 902d1dc, which
changed the bank's clock gates, hold repair and placement density; the top
has not been rebuilt on it. The top's GDS was written again with the GDS
writer of commit b3f13c5, which places the mirrored banks correctly.

| item | state |
|---|---|
| RTL, both levels, full size | frozen at 72827b0; bench passes all runs (17 of 17, sustained 3.78); mutants pass at both levels in the sign-off runs below |
| Coverage | passes in both sign-off runs (the bank's read 100% of lines and branches); 100% of lines and 99.6% of branches on the frozen RTL (`signoff run --only coverage`); part of CI |
| Ordering models | two Murphi models pass (`make model`); the pipeline model is bounded to eight edges |
| Bank `occ_bank` | second pass `bank-route-8` (flow of 902d1dc): clock tree -8.8 ps, global route -13.1 ps and zero overflow, one router iteration with 29,602 violations kept, final -49.9 ps setup and -28.6 ps hold at FF. Clock slew now 52 ps against 60 ps. A run of the router to convergence (`bank-route-9`) was started and stopped at the session's end; see runs/bank_clock_2.rst |
| Bank sign-off | `bank-route-8`: SIGNOFF FAIL, 19 checks pass; routing, DRC, LVS (404 shorts), slack and record are open in signoff/pending; structure, clocks and electrical failed only because three pending rows had become stale (test_mode, clock slew, the scan_out port buffer now pass) and those rows are removed here; electrical keeps a slew miss (98 pins, 0.40 ns) |
| Top `ilmenite_occ` | first pass `top-route-1` (flow of 96ca0de, on bank `bank-route-6`): placed +3.9 ps, tree -154.2 ps, global route -107.4 ps and zero overflow, one router iteration with 8,993 violations kept, final -56.4 ps setup and -43.8 ps hold (slow), runs/top_route_1.rst |
| Top sign-off | started on `top-route-1` and not finished when the session closed: its DRC runs 830 sampled windows at about four a minute. Reported: lock, size, design, structure, bench, coverage, gatesim, mutants, grid, power, IR, parasitics, corners, crossings and placement pass; equiv and rtl (the top's scan share stitched ahead of `u_bank_0`), lvs (mirrored banks misplaced in the GDS; writer fixed in b3f13c5, its LVS rerun ran out of memory beside the other runs), macros (abstract against view LEF), electrical and slack fail, each in signoff/pending with its cause. No verdict yet |
| Own checks on the routed hierarchy | flat timing FAIL (slow setup -82.8 ps, hold -66.0 ps; upper banks 52 to 57 ps ahead of the top's registers at SS, limit 46.3 ps); SLVT 3.1% and 4.5% pass; floor plan pass (bank 54.4%, channels 10.84 um); scan flush pass through six chains (24,489 flops); four-state reset simulation passes |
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
| bank after detailed route, second pass | met, clean | setup -49.9 ps (SS), hold -22.9 ps SS and -28.6 ps FF, 29,602 router violations | `bank-route-8` |
| top after detailed route (one iteration) | met, clean | setup -56.4 ps (SS), hold -43.8 ps SS and -17.3 ps FF on the bank's view, 8,993 router violations | `top-route-1` |
| flat timing across the hierarchy | met | setup -82.8 ps, hold -66.0 ps (SS); hold -25.2 ps (FF) | `top-route-1` on `bank-route-6` |
| clock skew, bank against top registers | at most 5% of the period (46.3 ps) | 51.8 to 56.6 ps on the upper row (SS), within 28.4 ps elsewhere | `top-route-1` |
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
