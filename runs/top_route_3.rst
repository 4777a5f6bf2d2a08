Top third pass: calibrated clock tree on the rebuilt bank
=========================================================

Run ``top-route-3`` rebuilt the top from its floor plan on ``bank-route-15``
(commits 2cdc103 to 2e4e2ac: the clock wire model measured on
``top-route-2``, bank pins levelled from the routed bank's mean register
arrival, camera and core leaves cut into short runs, the M5-to-M8 stacks
cut to eight rows, and the bank's new pins). ``make top-gds THREADS=11``,
slow corner, 925.9 ps. The bank went into it without a timing ECO.

Stages
------

===========================  ==============  ==============  ==============
stage                        top-route-2     top-route-3     run time
===========================  ==============  ==============  ==============
clock tree, setup            -63.8           -6.2            11 min
clock tree, hold             +2.8            -14.1
global route, slow           -164.2          -132.6          33 min
detailed route               8,651 ... 0     5,931, 721,     48 min
                             (5 iterations)  487, 17, 0
final, func, slow setup      -67.3           -45.4           10 min
final, func, slow hold       -52.5           -36.6
final, func, fast hold       -36.1           -26.2
===========================  ==============  ==============  ==============

The tree stage put every bank within 4.6 ps of the top's registers at the
slow corner and 2.2 ps at the fast one, from the bank's 354.0 and 194.5 ps.
Global route had no overflow. The final stage's electrical report has 151
violator lines, the worst the camera reset synchronizer's set pins
(``u_cam_reset.sync_stage[1]``, 505 ps against 320 ps); they were not
analysed further.

Own checks on the routed hierarchy
----------------------------------

- Flat timing (scripts/flat_timing.sh slow fast): FAIL. The clock skew
  items now pass at both corners: the banks' registers sit 21.4 to 45.0 ps
  ahead of the top's at the slow corner (limit 46.3 ps; 45.4 to 99.4 ps in
  ``top-route-2``) and 17 to 21 ps at the fast one. Slow setup -120.4 ps
  (``u_bank_5/queue_entry[19]`` to the scan input of a queue register of
  ``u_bank_3``), slow hold -61.3 ps and fast hold -26.1 ps (bank
  ``rsp_data`` into the read gather's beat registers). Parasitics fail on
  35 drivers without parasitics (not analysed further this run).
- SLVT: pass, bank 2.9%, top 4.6%.
- Floor plan: 19 of 19 pass.
- Scan flush (scripts/scan_shift_sim.sh): pass through the bank's four
  chains (2,241 flops) and the top's six (24,489 flops).
- Four-state reset simulation (scripts/fourstate_sim.sh): pass.

Not done in this run
--------------------

- The timing ECO at either level. A trial of the reworked ECO stage on
  ``bank-route-15`` (round 1: 74 cells added, 28 resized, setup -38.8 to
  +6.9 ps, one router violation before and after) also made hold worse
  (-10.9 to -15.3 ps slow, -17.5 to -20.3 ps fast); it is not yet part of
  the committed flow.
- The top's sign-off on this run (``-j 6``) did not finish: the machine
  was replaced while it ran, and its logs went with it. Before that it had
  reported lock, size, equiv, design, structure, bench, coverage, rtl,
  gatesim, crossings, placement, mutants and grid as passing, and power and
  lvs as failing only on their pending rows, which no longer applied (power
  ran, and LVS found no short). Memory then stood at 37.4 GB at most, with
  no swap used and 21.6 GB in the largest process. Its other checks gave no
  verdict.
