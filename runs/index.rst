Runs
====

Timing is at SS with 5% derates, 10% on the SRAM and 27.8 ps of setup
uncertainty, at 925.9 ps unless marked. Placement figures use ideal clocks.
Hold before the clock tree is with ideal clocks and no repair. Overflow and
DRC counts come only from routed runs.

================  ============  ===================  ===========  ===========  ========  ========  =====  ===========================  ==========================
run               level         stage reached        WNS (ps)     TNS (ps)     hold      overflow  DRC    area                         record
================  ============  ===================  ===========  ===========  ========  ========  =====  ===========================  ==========================
bank-place-1      occ_bank      detailed placement   -42.0        -42.0        -9.4      n/a       n/a    192.3 x 138.5 um, 52.2%      bank_placement_1.rst
bank-place-2      occ_bank      detailed placement   +0.4         0.0          -9.5      n/a       n/a    192.3 x 138.5 um, 52.2%      bank_placement_1.rst
top-place-0       ilmenite_occ  global placement     -145.7 (1)   n/a          n/a       n/a       n/a    813.0 x 391.0 um (2)         top_floorplan_1.rst
top-place-1       ilmenite_occ  detailed placement   +6.7         0.0          -5.9      n/a       n/a    822.3 x 367.7 um, 72.7% (3)  top_placement_1.rst
top-place-2       ilmenite_occ  detailed placement   -83.5        -83.5        -6.0      n/a       n/a    822.3 x 367.7 um, 72.7% (3)  top_placement_2.rst
top-place-3       ilmenite_occ  global placement     -85.1        -1261.3      -5.9      n/a       n/a    822.3 x 367.7 um, 72.8% (3)  top_placement_2.rst
bank-route-1      occ_bank      global route         -40.1 (4)    -199.6       -111.1    51,579    n/a    192.3 x 138.5 um, 53.4%      bank_route_1.rst
bank-clock-b      occ_bank      clock tree           -23.7 (4)    -38.6        -93.0     n/a       n/a    192.3 x 138.5 um             bank_clock_1.rst
bank-clock-e      occ_bank      clock tree           -9.0 (4)     -36.1        -98.2     n/a       n/a    192.3 x 138.5 um             bank_clock_1.rst
bank-route-2      occ_bank      global route         -100.3 (4)   -223.9       -53.2     1 (5)     n/a    192.3 x 138.5 um, 54.6%      bank_route_2.rst
bank-clock-h      occ_bank      clock tree           -6.6 (4)     -37.1        -20.0     n/a       n/a    192.3 x 138.5 um             bank_clock_1.rst
bank-clock-i      occ_bank      clock tree           -13.6 (4)    -46.1        -18.8     n/a       n/a    192.3 x 138.5 um, 54.6%      bank_clock_1.rst
bank-route-3      occ_bank      detailed route (6)   -178.2       -1144.1      -36.1     0         36285  192.3 x 138.5 um             bank_route_2.rst
bank-route-4      occ_bank      global route         -1.8         -3.2         -28.5     0         n/a    192.3 x 138.5 um             bank_route_2.rst
top-place-4       ilmenite_occ  detailed placement   +4.8         0.0          -5.9      n/a       n/a    822.3 x 367.7 um, 72.7% (3)  top_placement_3.rst
top-clock-2       ilmenite_occ  global route         -356.3       -125796      -9.5      0         n/a    822.3 x 367.7 um             top_clock_1.rst
bank-route-5      occ_bank      detailed route (7)   -1.8         -3.2         -28.5     0         28516  192.3 x 138.5 um             bank_route_3.rst
bank-route-6      occ_bank      detailed route (8)   -33.1        -575.7       -27.7     0         31079  192.3 x 138.5 um             bank_route_3.rst
top-clock-3       ilmenite_occ  clock tree           -370.7 (4)   -5111.7      +3.9      n/a       n/a    822.3 x 367.7 um             top_clock_2.rst
bench-1           ilmenite_occ  RTL bench            n/a          n/a          n/a       n/a       n/a    n/a                          bench_1.rst
bench-2           ilmenite_occ  RTL bench            n/a          n/a          n/a       n/a       n/a    n/a                          bench_1.rst
mutants-2         ilmenite_occ  RTL mutants          n/a          n/a          n/a       n/a       n/a    n/a                          mutants.rst
bench-3           ilmenite_occ  RTL bench            n/a          n/a          n/a       n/a       n/a    n/a                          bench_2.rst
bench-4           ilmenite_occ  RTL bench            n/a          n/a          n/a       n/a       n/a    n/a                          closure_5.rst
mutants-3         ilmenite_occ  RTL mutants          n/a          n/a          n/a       n/a       n/a    n/a                          closure_5.rst
bank-clock-1      occ_bank      clock tree           -22.2 (4)    -468.5       -24.2     n/a       n/a    192.3 x 138.5 um, 54.7%      bank_clock_2.rst
bank-clock-2      occ_bank      clock tree           -95.6 (4)    -10165.9     -83.4     n/a       n/a    192.3 x 138.5 um, 55.0%      bank_clock_2.rst
bank-clock-3      occ_bank      clock tree           -8.8 (4)     -9.9         -20.2     n/a       n/a    192.3 x 138.5 um, 54.6%      bank_clock_2.rst
bank-route-8      occ_bank      detailed route (9)   -49.9        -1044.1      -29.8     0         29602  192.3 x 138.5 um             bank_clock_2.rst
top-route-1       ilmenite_occ  detailed route (9)   -56.4        -1187.9      -43.8     0         8993   822.3 x 367.7 um             top_route_1.rst
bank-study-1      occ_bank      detailed route (10)  -6.9         -30.7        -27.4     0         29712  192.3 x 138.5 um             bank_route_study.rst
bank-study-3      occ_bank      global route         -92.4        -275.8       -29.2     0         n/a    192.3 x 138.5 um             bank_route_study.rst
bank-study-4      occ_bank      detailed route (10)  -17.3        -44.7        -24.5     0         17413  192.3 x 138.5 um             bank_route_study.rst
bank-study-6      occ_bank      detailed route (10)  -50.3        -290.6       -17.9     0         12438  192.3 x 138.5 um             bank_route_study.rst
bank-study-7      occ_bank      detailed route (11)  -81.3        -193.5       -22.3     0         1363   192.3 x 138.5 um             bank_route_study.rst
bank-route-10     occ_bank      detailed route (9)   -61.3        -1354.5      -29.2     0         29712  192.3 x 138.5 um             top_route_2.rst
top-route-2       ilmenite_occ  detailed route (12)  -67.3        -869.4       -52.5     0         0      822.3 x 367.7 um             top_route_2.rst
bank-route-12     occ_bank      detailed route (14)  -81.3        -193.5       -22.3     0         517    192.3 x 138.5 um             bank_route_study.rst
bank-rd-1         occ_bank      detailed route (15)  -23.5        -259.0       -24.1     0         3349   192.3 x 138.5 um             bank_route_study.rst
bank-route-13     occ_bank      detailed route (14)  -23.5        -259.0       -24.1     0         37     192.3 x 138.5 um             bank_route_study.rst
bank-route-14     occ_bank      detailed route (14)  -28.1        -2097.6      -47.4     0         427    192.3 x 138.5 um             bank_route_study.rst
bank-rd-2         occ_bank      detailed route (15)  -5.9         -20.5        -19.2     0         5445   192.3 x 138.5 um             bank_route_study.rst
bank-rd-3         occ_bank      global route         -0.0         -0.0         -21.6     0         n/a    192.3 x 138.5 um             bank_route_study.rst
bank-route-15     occ_bank      detailed route (16)  -38.8        -435.8       -17.5     0         1      192.3 x 138.5 um             bank_route_study.rst
top-clock-4       ilmenite_occ  clock tree (13)      -3.0 (4)     -5.7         +3.9      n/a       n/a    822.3 x 367.7 um             top_clock_3.rst
top-clock-5       ilmenite_occ  clock tree           -3.0 (4)     -5.7         +3.9      n/a       n/a    822.3 x 367.7 um             top_clock_3.rst
top-clock-6       ilmenite_occ  clock tree           -3.0 (4)     n/a          +3.0      n/a       n/a    822.3 x 367.7 um             top_clock_3.rst
top-clock-7       ilmenite_occ  clock tree           -3.0 (4)     n/a          +3.1      n/a       n/a    822.3 x 367.7 um             top_clock_3.rst
top-route-3       ilmenite_occ  detailed route (12)  -45.4        -2079.6      -36.6     0         0      822.3 x 367.7 um             top_route_3.rst
bank-route-16     occ_bank      detailed route (16)  -27.9        -256.9       -16.1     0         2      192.3 x 138.5 um             bank_closure_1.rst
top-route-4       ilmenite_occ  global route (17)    -101.4       -31747.1     -8.0      0         n/a    822.3 x 367.7 um             bank_closure_1.rst
bank-route-17     occ_bank      detailed route (18)  -8.8         -9.4         -4.9      0         0      192.3 x 138.5 um             bank_closure_1.rst
bank-eco-1        occ_bank      timing ECO (19)      +7.4         0.0          +4.2      n/a       413    192.3 x 138.5 um             bank_closure_1.rst
bank-eco-2        occ_bank      timing ECO (20)      +8.5         0.0          +0.4      n/a       0      192.3 x 138.5 um             bank_closure_1.rst
top-route-5       ilmenite_occ  global route (21)    -239.3       -179144.6    -4.8      0         n/a    822.3 x 367.7 um             closure_2.rst
top-readout-1     ilmenite_occ  global route         -203.5       -120630.7    +1.9      0         n/a    822.3 x 367.7 um             closure_2.rst
eco1120-bank-1    occ_bank      timing ECO (22)      -6.5         -24.5        +0.4      n/a       0      192.3 x 138.5 um             eco1120_1.rst
eco1120-bank-2    occ_bank      timing ECO (22)      +4.6         0.0          +0.7      n/a       0      192.3 x 138.5 um             eco1120_1.rst
top-route-6       ilmenite_occ  global route         -256.8       -359199.0    +4.9      0         n/a    822.3 x 367.7 um             closure_3.rst
top-request-1     ilmenite_occ  global route         -228.1       -271478.7    +4.4      0         n/a    822.3 x 367.7 um             closure_3.rst
top-ref-1         ilmenite_occ  global route         -132.3       -56862.1     -13.9     0         n/a    822.3 x 367.7 um             closure_3.rst
top-request-1     ilmenite_occ  final (23)           -95.0        -3729.2      -38.2     0         0      822.3 x 367.7 um             closure_3.rst
top-ref-1         ilmenite_occ  detailed route (24)  -58.6        -6186.1      -40.4     0         0      822.3 x 367.7 um             closure_4.rst
top-ref-eco-1     ilmenite_occ  timing ECO (25)      -40.2        -3328.1      +6.0      n/a       n/a    822.3 x 367.7 um             closure_4.rst
top-unchain-1     ilmenite_occ  timing ECO (25)      -1.8         -1.8         +6.0      n/a       n/a    822.3 x 367.7 um             closure_4.rst
top-unchain-1     ilmenite_occ  ECO route (26)       -39.9        -1231.7      -5.6      n/a       0      822.3 x 367.7 um             closure_4.rst
top-unchain-1     ilmenite_occ  final (27)           -39.9        -1231.7      -5.6      0         0      822.3 x 367.7 um             closure_4.rst
top-lanes-1       ilmenite_occ  detailed placement   +5.7         0.0          -5.3      n/a       n/a    822.3 x 367.7 um             closure_5.rst
top-lanes-1       ilmenite_occ  clock tree           -14.1        -60.1        +3.2      n/a       n/a    822.3 x 367.7 um             closure_5.rst
top-lanes-1       ilmenite_occ  global route (28)    -158.0       -33643.4     -12.2     0         n/a    822.3 x 367.7 um             closure_5.rst
top-lanes-1       ilmenite_occ  detailed route (29)  -73.4        -3997.6      -56.8     0         0      822.3 x 367.7 um             closure_5.rst
top-lanes-1       ilmenite_occ  timing ECO (30)      -40.3        -899.6       -4.7      n/a       n/a    822.3 x 367.7 um             closure_6.rst
bank-ecocheck     occ_bank      timing ECO (31)      +8.5         0.0          +0.4      n/a       0      192.3 x 138.5 um             closure_6.rst
top-ptrim-1       ilmenite_occ  clock tree (32)      -15.8        -70.1        +3.4      n/a       n/a    822.3 x 367.7 um             closure_6.rst
top-ptrim-1       ilmenite_occ  global route (33)    -125.9       -49162.4     -10.0     0         n/a    822.3 x 367.7 um             closure_6.rst
bench-5           ilmenite_occ  RTL bench            n/a          n/a          n/a       n/a       n/a    n/a                          readout_buffer.rst
mutants-4         ilmenite_occ  RTL mutants          n/a          n/a          n/a       n/a       n/a    n/a                          readout_buffer.rst
mutants-5         ilmenite_occ  RTL mutants          n/a          n/a          n/a       n/a       n/a    n/a                          readout_buffer.rst
top-gather-1      ilmenite_occ  synthesis            n/a          n/a          n/a       n/a       n/a    n/a                          readout_buffer.rst
bench-6           ilmenite_occ  RTL bench            n/a          n/a          n/a       n/a       n/a    n/a                          mutants_6.rst
mutants-6         ilmenite_occ  RTL mutants          n/a          n/a          n/a       n/a       n/a    n/a                          mutants_6.rst
mutants-7         ilmenite_occ  RTL mutants          n/a          n/a          n/a       n/a       n/a    n/a                          mutants_6.rst
top-ptrim-1       ilmenite_occ  detailed route (34)  n/a          n/a          n/a       0         7834   822.3 x 367.7 um             closure_7.rst
top-pair-1        ilmenite_occ  detailed placement   +4.5         0.0          -5.2      n/a       n/a    822.3 x 367.7 um, 72.7% (3)  closure_7.rst
top-pair-1        ilmenite_occ  clock tree (35)      -5.3         -12.2        -60.3     n/a       n/a    822.3 x 367.7 um             closure_7.rst
top-pair-1        ilmenite_occ  global route (36)    -248.4       -6992.5      -45.9     0         n/a    822.3 x 367.7 um             closure_7.rst
top-pair-2        ilmenite_occ  global route (37)    -162.9       -5478.8      -1.8      0         n/a    822.3 x 367.7 um             closure_7.rst
top-pair-3        ilmenite_occ  global route (38)    -94.7        -1090.0      +4.0      0         n/a    822.3 x 367.7 um             closure_7.rst
bank-grtcheck     occ_bank      global route (39)    n/a          n/a          n/a       n/a       n/a    192.3 x 138.5 um             closure_7.rst
bench-7           ilmenite_occ  RTL bench            n/a          n/a          n/a       n/a       n/a    n/a                          queue_depth.rst
bench-7           occ_bank      RTL bench (40)       n/a          n/a          n/a       n/a       n/a    n/a                          queue_depth.rst
mutants-8         ilmenite_occ  RTL mutants          n/a          n/a          n/a       n/a       n/a    n/a                          queue_depth.rst
depth-8           ilmenite_occ  RTL bench (41)       n/a          n/a          n/a       n/a       n/a    n/a                          queue_depth.rst
depth-16          ilmenite_occ  RTL bench (41)       n/a          n/a          n/a       n/a       n/a    n/a                          queue_depth.rst
depth-24          ilmenite_occ  RTL bench (41)       n/a          n/a          n/a       n/a       n/a    n/a                          queue_depth.rst
depth-8           occ_bank      floor plan (42)      n/a          n/a          n/a       n/a       n/a    192.3 x 133.1 um             queue_depth.rst
depth-16          occ_bank      scan (42)            n/a          n/a          n/a       n/a       n/a    192.3 x 135.5 um             queue_depth.rst
depth-24          occ_bank      floor plan (42)      n/a          n/a          n/a       n/a       n/a    192.3 x 138.5 um             queue_depth.rst
mutants-bank-1    occ_bank      RTL mutants (43)     n/a          n/a          n/a       n/a       n/a    n/a                          mutants_8.rst
mutants-bank-2    occ_bank      RTL mutants (43)     n/a          n/a          n/a       n/a       n/a    n/a                          mutants_8.rst
bench-8           ilmenite_occ  RTL bench            n/a          n/a          n/a       n/a       n/a    n/a                          mutants_9.rst
mutants-9         ilmenite_occ  RTL mutants          n/a          n/a          n/a       n/a       n/a    n/a                          mutants_9.rst
bank-depth-1      occ_bank      global route (44)    -68.3        -811.1       +0.2      0         n/a    192.3 x 135.5 um, 53.6%      closure_8.rst
bank-depth-2      occ_bank      timing ECO (45)      -0.3         -0.3         -0.9      n/a       1      192.3 x 135.5 um             closure_8.rst
bank-depth-3      occ_bank      timing ECO (46)      +9.0         0.0          -4.8      n/a       0      192.3 x 135.5 um, 54.8%      closure_8.rst
eco1120-bank-3    occ_bank      timing ECO (47)      +0.5         0.0          -4.8      n/a       0      192.3 x 135.5 um             closure_8.rst
top-reset-1       ilmenite_occ  detailed placement   -99.8        -99.8        -7.2      n/a       n/a    822.3 x 361.8 um, 72.3%      closure_8.rst
top-reset-2       ilmenite_occ  global route (48)    -130.7       -1782.2      +5.5      0         n/a    822.3 x 361.8 um             closure_8.rst
bank-depth-4      occ_bank      timing ECO (49)      +0.0         0.0          -0.5      n/a       0      192.3 x 135.5 um             closure_9.rst
bank-depth-5      occ_bank      timing ECO (50)      -0.9         -0.9         -0.2      n/a       0      192.3 x 135.5 um             closure_9.rst
bank-depth-6      occ_bank      timing ECO (51)      +9.1         0.0          -2.4      n/a       0      192.3 x 135.5 um             closure_9.rst
top-reset-3       ilmenite_occ  clock tree (52)      -74.0        -591.7       +4.3      n/a       n/a    822.3 x 361.8 um             closure_9.rst
top-reset-4       ilmenite_occ  detailed route (53)  -23.7        -96.4        -32.7     0         0      822.3 x 361.8 um             closure_9.rst
bank-budget-1     occ_bank      timing ECO (54)      +6.6         0.0          +6.0      n/a       0      192.3 x 135.5 um             closure_9.rst
bank-budget-2     occ_bank      timing ECO (55)      +6.6         0.0          +6.0      n/a       0      192.3 x 135.5 um, 54.8%      closure_10.rst
eco1120-bank-4    occ_bank      timing ECO (56)      +4.3         0.0          +6.0      n/a       0      192.3 x 135.5 um             closure_10.rst
top-reset-5       ilmenite_occ  timing ECO (57)      +6.9         0.0          +3.7      0         0      822.3 x 361.8 um             closure_11.rst
eco1120-top-1     ilmenite_occ  timing ECO (58)      +2.6         0.0          +1.4      0         0      822.3 x 361.8 um             closure_12.rst
================  ============  ===================  ===========  ===========  ========  ========  =====  ===========================  ==========================

(1) Worst spine path at 892.9 ps on a stand-in bank view.
(2) Floor plan on the stand-in bank view of 190 x 150 um.
(3) Utilization of the top counts the banks as macros.
(4) After the clock tree, with propagated clocks.
(5) After repair; the first pass had none.
(6) Stopped in the third iteration; timing is from global route, DRC is the router's count after the second iteration.
(7) Stopped after the second iteration; timing is from global route.
(8) One iteration by setting, violations kept; timing from the extraction of the routed database, before fill.
(9) One iteration by setting, violations kept; timing from the final database with fill, functional mode; hold is the worse corner.
(10) One iteration, violations kept; timing from global route.
(11) Stopped after nine iterations; timing from global route, DRC is the router's count after the last.
(12) The router stopped at zero violations after five of its sixteen iterations; timing from the final database with fill, functional mode; hold is the worse corner.
(13) Global route stopped by hand in hold repair; its setup repair had ended at -93.3 ps.
(14) Stopped by hand at the router violations given; timing from global route.
(15) Stopped after the router's second (bank-rd-1) or first (bank-rd-2) iteration; timing from global route.
(16) The router's own stop after 64 iterations, its violations kept; timing from the final database with fill, functional mode, before the timing ECO; hold is the worse corner.
(17) On bank-route-16, stopped by hand in the router's first iteration to free the machine; its tree stage gave the figures of top-route-3.
(18) The router's own stop at zero violations after twelve iterations; timing from the final database with fill, functional mode, no timing ECO; hold is the worse corner.
(19) Timing after the round's repair, with extracted parasitics on unchanged nets and estimates on changed ones; DRC is the router's count after the round's route.
(20) One round on bank-route-17, its route restarted in a new session after DRT-1231; timing from the final database with fill, functional mode; hold is the worse corner.
(21) On bank-eco-2, stopped by hand in the router's first iteration; timing from global route; hold is the worse corner.
(22) Revision eco1120 on the database of bank-eco-2 before fill, at 892.9 ps: one round (eco1120-bank-1) or two (eco1120-bank-2); timing from the final database with fill, functional mode; hold is the worse corner; DRC is the router's count after the last round.
(23) On bank-eco-2, flow of 79c72df, router clean after five iterations, no timing ECO; timing from the final database with fill, functional mode; hold is the worse of SS (-38.2 ps) and FF (-30.4 ps); DRC is the router's count.
(24) Flow of 13cdd8e (the committed flow's files), routed at a133a70: router clean after seven iterations; timing from the extraction of the routed database before the ECO; hold is the worse of SS (-40.4 ps) and FF (-25.2 ps).
(25) One ECO round on top-ref-1's routed database (top-ref-eco-1: commit 49b63c7; top-unchain-1: commit 4a0f543, with the chain removal); timing after the round's hold repair, extracted parasitics on unchanged nets and estimates on changed ones, before its route; hold is the worse corner.
(26) top-unchain-1's round after its route: router clean after seven iterations; timing from the extraction of the routed database before fill; hold is the worse of SS (-5.6 ps) and FF (-3.4 ps).
(27) Commit 4a0f543: top-ref-1's route with one ECO round; timing from the final database with fill, functional mode; hold is the worse of SS (-5.6 ps) and FF (-3.4 ps); 41 slew lines; not signed off.
(28) Commit 6fba566 (the read gather's lane select, tie cells, no M3 or M5 capacity across the bank rows, early derate on the bank views); hold is the worse of SS (+10.6 ps) and FF (-12.2 ps); 1,177 hold buffers.
(29) Router clean after five iterations; timing from an extraction of the routed database before the ECO, in a scratch session; hold is the worse of SS (-56.8 ps, camera inputs) and FF (-51.4 ps).
(30) One ECO round on top-lanes-1's routed database (flow of 6fba566): 841 cells added, 399 resized (2.40%); timing after the round's last sizing, extracted parasitics on unchanged nets and estimates on changed ones, before its route; hold is the worse of SS (+8.5 ps) and FF (-4.7 ps).
(31) The bank's ECO stage run again with the flow of 59b4e54 on a copy of bank-route-17's stages: the same 88 cells added and 32 resized, and a database identical byte for byte to bank-eco-2's.
(32) Commit 5d663ea on top-lanes-1's detailed placement: the tree stage with the leaf balance (fifth try); core_clk's port registers -16.7 to +8.2 ps from the mean at SS, cam_clk's -29.6 to +24.6 ps; 3,854 hold buffers.
(33) Hold is the worse of SS (+8.9 ps) and FF (-10.0 ps); 826 hold buffers; the worst setup path is rdo_tready into the rdo_tdata registers' enables.
(34) Started again from top-ptrim-1's global route and stopped by hand in the router's second iteration, 77 min in, to free the machine; the router's count after its first iteration.
(35) Commit 86b470c (the readout output buffer of R25, RTL of 6db0762), from synthesis; the tree stage's hold repair stopped at RSZ-0064 after 326 buffers.
(36) The stage's report after its incremental route; its setup repair had ended at -145.4 ps on its own estimate, having removed 134 buffers; hold is the worse of SS (+5.6 ps) and FF (-45.9 ps).
(37) The global route stage of flow 651b092 (repeaters kept) on top-pair-1's tree stage; its setup repair ended at -75.7 ps on its own estimate; 1,339 hold buffers; hold is the worse of SS (+4.7 ps) and FF (-1.8 ps).
(38) The global route stage of flow f895a93 (repeaters kept, a second repair on the routes of the first) on top-pair-1's tree stage; hold is the worse of SS (+8.4 ps) and FF (+4.0 ps); 1,632 hold buffers over both passes.
(39) The bank's global route and ECO stages run again with the flow of f895a93 on a copy of bank-eco-2's stages: for each a database identical byte for byte to the signed-off bank's.
(40) The bank's configuration, which runs the top's bench on the eight bank instances; commit cfe34e3, queue depth 16.
(41) A scratch copy of the RTL of commit cfe34e3 with only the queue depth changed; +test=workload at seeds 1 to 5, and at depths 8 and 24 every run of the bench once.
(42) The same scratch copy through the flow's synthesis and the bank's floor plan, which sets the outline from the cell area, and at depth 16 the scan stage; not placed.
(43) The bank's configuration at queue depth 16, with design and bench; mutants-bank-1 on commit 94c3054, mutants-bank-2 on 1215b88 with the top's design and bench beside it.
(44) Commit cfe34e3 (queue depth 16) and the committed flow, from synthesis; the tree stage read -52.7 ps; stopped by hand in its detailed route; hold is the worse of SS (+3.4 ps) and FF (+0.2 ps).
(45) Flow of c59df54 (tree buffers kept from repair, branch balance) from the tree stage, one ECO round; timing from the final database; hold is the worse of SS (+15.5 ps) and FF (-0.9 ps); sign-off FAIL (setup -1.6 ps, hold -3.9 ps, port skew 55.0 ps, one short, record).
(46) Flow of b924e59 (port registers hung again, two ECO rounds) from the tree stage; timing from the final database; hold is the worse of SS (+16.7 ps) and FF (-4.8 ps); GDS written again at 292b4a5; sign-off FAIL on hold at FF (-1.5 ps) and the record, 27 checks passing.
(47) Revision eco1120 on bank-depth-3's ECO database, flow of 292b4a5, two rounds at 892.9 ps (WNS at 892.9 ps); timing from the final database; hold is the worse of SS (+16.7 ps) and FF (-4.8 ps).
(48) Commit bd84cfb (the reset mend and a false path from the core reset synchronizer to the two readies) on bank-depth-3's early views and bank-depth-2's routed LEF; tree -60.9 ps; hold is the worse of SS (+7.3 ps) and FF (+5.5 ps); 1,262 hold buffers at global route.
(49) Flow of 03fc3ca (a buffer at hold endpoints below zero after the repair), two ECO rounds on bank-depth-3's detailed route; timing from the final database; hold is the worse of SS (+16.7 ps) and FF (-0.5 ps); not signed off.
(50) Flow of ae97a57 (the leftover step takes endpoints short of the hold margin), two ECO rounds on bank-depth-3's detailed route; timing from the final database; hold is the worse of SS (+16.7 ps) and FF (-0.2 ps); not signed off.
(51) Flow of 635ede5 (a buffer only with over 40 ps of setup slack, else swaps to RVT), two ECO rounds on bank-depth-3's detailed route; timing from the final database; hold is the worse of SS (+16.7 ps) and FF (-2.4 ps); not signed off.
(52) Commit 10c086c on bank-depth-3's early views and routed LEF; stopped by hand in its global route; hold +4.3 ps after the tree stage's repair.
(53) Commit 58578bc (the late reset register held for placement); tree -55.6 ps, global route -89.0 ps (TNS -367.7 ps, hold +7.1 / +5.4 ps); timing from the extraction of the routed database before the ECO; hold is the worse of SS (-27.0 ps) and FF (-32.7 ps); its ECO round's route was still running at the end of the session.
(54) Commit cea9a9a (the queue write's hold from 2% of the period), from placement, two ECO rounds with the flow of 635ede5; timing from the final database; hold is the worse of SS (+17.6 ps) and FF (+6.0 ps); router clean after the second round.
(55) Commit 44573ae from synthesis in an empty build folder; every stage as in bank-budget-1; timing from the final database; hold is the worse of SS (+17.6 ps) and FF (+6.0 ps); SIGNOFF PASS (29 checks).
(56) Revision eco1120 on bank-budget-2's ECO database, committed ECO script, two rounds at 892.9 ps (WNS at 892.9 ps); timing from the final database; hold is the worse of SS (+14.8 ps) and FF (+6.0 ps); SIGNOFF PASS (29 checks).
(57) Commit 2c742d7 from synthesis on bank-budget-2 (the floor plan on a LEF of the bank's detailed route, identical to its final LEF); tree -55.6 ps (TNS -385.4 ps), global route -84.5 ps (TNS -1,144.0 ps, hold +7.5 / +5.4 ps, 951 hold buffers); router clean after four iterations, -43.6 ps (TNS -587.1 ps) and hold -29.9 / -18.4 ps extracted before the ECO (closure_10.rst); then two ECO rounds of 2c742d7, a third of 6385f61 and a fourth of 24cdd9c, each routed clean, the second to fourth resumed by hand with the recipe's commands; timing from the final database; hold is the worse of SS (+8.1 ps) and FF (+3.7 ps); sign-off after the third round SIGNOFF OPEN (28 checks pass; port skew and the record open), after the fourth SIGNOFF PASS (29 checks).
(58) Revision eco1120 on top-reset-5's ECO database with eco1120-bank-4's views, at 892.9 ps (WNS at 892.9 ps): two rounds of flow/eco.tcl, one of flow/eco_fix.tcl and one of flow/eco_vt.tcl (5b4afc3), each routed clean, the fourth's route in a scratch folder on a byte-identical database; timing from the fourth round's extraction (the final report was timed by the bank's abstract views); hold is the worse of SS (+8.0 ps) and FF (+1.4 ps); sign-off FAIL on levels alone (no run of the bank's revision in the build folder), 29 checks passing; run again beside a sign-off of eco1120-bank-4 (SIGNOFF PASS, 30 checks): SIGNOFF PASS (30 checks).
