Bank routability: clock spacing rule, M2 reserve and channel mouths
===================================================================

The bank's detailed router had never been run to convergence. One
iteration left about 30,000 violations on 16,000 logic cells, and global
routing needed more than 40 extra congestion iterations to reach zero
overflow. This record covers runs ``bank-study-1`` to ``bank-study-7``,
which looked for the cause and tested the fixes. They start from the
synthesized netlist of commit ffa3f64 and use four threads unless noted.
``bank-study-1`` is the bank's own build of that commit (eight threads).
Runs 2 and 4 to 6 reuse its placement and clock tree, run 3 builds its
own grid, placement and tree, and run 7 is placed again.
Timing is at SS, 925.9 ps, after global route and its repair.

Where the violations are
------------------------

The first iteration of ``bank-study-1`` ended with 30,058 violations, and
29,712 were kept after post-processing::

    by layer   M1 40   M2 14,307   M3 8,178   M4 5,313   M5 512   vias 1,362
    M2         end-of-line keep-out 5,201, short 4,306, metal spacing 3,037
    by y       0-10 um 1,292   10-20 um 7,942   20-30 um 4,954
               30-40 um 5,979   40-50 um 8,790   above 50 um 755
    densest    x 110-130 um, y 30-50 um (channel 3 mouth), 6,414
    cpu time = 02:47:29, elapsed time = 00:21:25, peak = 12570 MB

We traced three causes in the report, the global route and the placement.

- Clock spacing rule. The tree builder gives its nets a double-spacing
  rule, and ``insert_buffer`` carries it on to the nets that the clock hook
  splits off. 272 clock nets had it, including the leaf nets of the
  flattened gate branches (``gate_clkbuf_*``, about twelve registers each).
  These nets hold 1,863 of the bank's 55,950 pins but took part in 7,321
  violations, 4,555 of them on the leaf nets. Global routing also dropped
  the rule on ``sram_clknet_2`` after 29 extra iterations and needed 13
  more to clear its overflow.
- M2 carried more wire than M4. M2 is the pin-access layer of every cell,
  and one of its seven tracks in a row lies under the rail. With 8% reserve
  the global router planned 191,949 units of demand on M2 and 139,888 on
  M4, and the guides held 61,131 boxes on M2 against 11,839 on M4. Counted
  from the guides, M2 held 88% of its usable track length in the strip 35
  to 50 um high, below the SRAM row, and 70% over the whole band. The
  router laid 95,418 um on M2 with 171,664 vias up to M3.
- Channel mouths. Each legalization moves the repair buffers of the SRAM
  nets out of the channel blockages onto the row just below the mouth
  (362, 1,054 and 730 cells in the three calls of the placement stage).
  The mouths of channels 2 and 3 then held 62 to 81% cell area in 5 um
  bins, against 15 to 35% elsewhere in the band. This is where the roughly
  530 wires of each channel turn into the band, and the densest violations
  lie there.

Two other suspects were looked at and left alone:

- Power via stacks. The M4 pad of each M2-to-M5 stack lies off the 48 nm M4
  grid in seven rows of eight, so it blocks about 1.9 tracks, and a third
  of the M4 tracks are cut every 5.4 um. Global routing does not see this,
  since its M4 resources rose by only 0.8% at twice the pitch
  (``bank-study-3``). Only 2,276 violations (8%) name VDD or VSS. At a
  10.8 um pitch the static drop rose from 0.33% to 0.61%, over the bank's
  0.5% (OpenROAD's analysis fed from the M5 straps, activity 0.2; sign-off
  read 0.34% on the present grid). The worst drop sits at the SRAM clock
  buffers under the mouths and grows with the length of rail between
  straps. The grid is left as it is.
- SRAM pin access. Only 403 violations lie above the SRAM row's lower edge.

Fixes
-----

- ``CLOCK_SPACING_RULE`` 0 (flow/global_route.tcl) takes the rule off
  every clock net before global routing. The bank is 192 um wide, so its
  clock wires are short.
- ``LAYER_ADJUSTMENTS`` gives M2 30% reserve, so the long horizontal runs
  move to M4. M3 stays at 8%. With 25% on M3 as well, the channel mouths
  kept 13 overflows after 30 iterations (``bank-study-5``), and 50% on M2,
  with the clock rule still on, had not converged after 93 iterations
  (``bank-study-2``, stopped).
- ``CHANNEL_CELL_PADDING`` 6 gives each cell that legalization moves out of
  a channel six free sites on each side (flow/common.tcl). The mouth bins
  then hold 45 to 58% cell area, and the pile reaches down to about 35 um.

The three settings stand in flow/occ_bank.mk. ``bank-study-7`` took them
from the command line with the same values.

Results
-------

============  ========================  ==========  ===========  =========  ================  ===========  ================
run           change                    extra GRT   wire         setup WNS  hold WNS          violations,  router cpu
                                        iterations  length (um)  (ps)       slow / fast (ps)  iteration 0  (elapsed)
============  ========================  ==========  ===========  =========  ================  ===========  ================
bank-study-1  none (eight threads)      42 (1)      424,674      -6.9       -19.3 / -27.4     30,058       167 min (21 min)
bank-study-2  M2 50%                    over 93     n/a          n/a        n/a               not run      n/a
bank-study-3  strap pitch 10.8 um       42 (1)      419,306      -92.4 (2)  -24.6 / -29.2     not run      n/a
bank-study-4  clock rule off            12          421,769      -17.3      -18.7 / -24.5     17,413       42 min (11 min)
bank-study-5  rule off, M2 30%, M3 25%  30 (3)      462,780      n/a        n/a               not run      n/a
bank-study-6  rule off, M2 30%          16          441,515      -50.3 (2)  -13.1 / -17.9     12,438       36 min (9 min)
bank-study-7  as 6, channel padding 6   17          443,173      -81.3 (2)  -13.1 / -22.3     11,709       34 min (9 min)
============  ========================  ==========  ===========  =========  ================  ===========  ================

(1) Including a second round after the rule was dropped on
    ``sram_clknet_2``.
(2) One SRAM net that global routing took far round the channel mouth
    (``rd_out[121]`` of SRAM 2 at 64.8 fF in run 3, ``wd_in[20]`` of SRAM 5
    at 50.6 fF in run 6, ``rd_out[8]`` of SRAM 6 at 45.3 fF in run 7). The
    next path in run 7 is at -39.7 ps.
(3) Stopped on 13 overflows (M3 5, M5 8).

In ``bank-study-6`` the violations on M2 fell to 5,718 and the band from 10
to 20 um, where the gated registers sit, from 7,942 to 1,551. The mouths
of channels 2 and 3 kept 63% of what was left (y 30 to 50 um). The router
took about a quarter of the baseline's cpu time or less in runs 4, 6 and
7. Its peak memory was 11 to 12 GB at four threads against 12.6 GB at
eight, since most of it is the design.

Convergence
-----------

``bank-study-7`` was routed on with the router's own schedule
(``ROUTE_ITERATIONS=64``) and stopped after nine iterations, at 53 minutes:

=========  ==========  =================
iteration  violations  cpu (elapsed)
=========  ==========  =================
0          11,709      34 min (8.7 min)
1          5,934       41 min (10.6 min)
2          6,001       27 min (7.1 min)
3          2,690       24 min (6.9 min)
4          2,135       14 min (4.5 min)
5          1,739       11 min (3.6 min)
6          1,585       8 min (3.0 min)
7          1,481       8 min (3.4 min)
8          1,363       10 min (4.5 min)
=========  ==========  =================

After iteration 7, 1,415 of the 1,481 violations lay in the 20 x 20 um
below the mouth of channel 3 (x 110 to 130 um, y 30 to 50 um), and 66 in
the rest of the bank. The count still fell by about 8% an iteration there,
so the run was not followed to the end, and the trend does not show that
the router reaches zero. Channel 3's mouth is the next thing to look at.

The same settings, committed in d6ed50f with twenty router iterations,
were run as ``bank-route-11`` (four threads, from the placement and global
route of ``bank-study-7``). Its first nine iterations repeated the counts
above, and the tenth left 1,183, about five minutes an
iteration; the run was stopped in its eleventh iteration at the end of the
session, so it has no routed database.

Utilization (54.6% after the tree, from the 52% floorplan), the grid and
its drop, the pin side, the SRAM row and the layers that the top sees are
unchanged.

Not checked
-----------

- Timing on the routed and extracted bank with the new settings, and the
  clock skew and slew without the spacing rule. The setup figures after
  global route are dominated by single SRAM nets routed far round the
  channel mouths, which repair does not reach. Those nets must be checked
  on the routed database before the settings are taken over.
- Sign-off of any of these runs, and the top with a rebuilt bank.
- The read multiplexers of the capture and readout paths. These are
  one-hot AND-OR trees over all eight SRAMs. The read data from the SRAM
  pins to the multiplexer cells makes up at least 30% of the bank's
  horizontal pin span after placement (45,500 of 152,500 um). Combining
  the two SRAMs of each channel at its mouth would roughly halve that part,
  but it needs an RTL change.
- Clock nets on M4 and M5 only, M2 rails removed, and a power grid whose M4
  pads sit on the track grid.

Read multiplexers and pins
--------------------------

``bank-route-12`` routed the global route of ``bank-route-11`` again with
the router's own schedule at ten threads. It repeated the counts above and
went on to 1,183, 772, 619 and 517 violations after thirteen iterations
(55 minutes). After the seventh, 1,450 of the 1,585 violations lay in the
20 x 10 um below the third channel mouth (x 110 to 130, y 35 to 45 um),
and the nets named there were the SRAMs' read data (182) and write data
(47), with repair buffers. The area held 713 cells after global route, 390
of them buffers: 140 came with the electrical repair after placement, 200
with the setup repair of the detailed placement stage and 50 with the
tree. Both read multiplexers (capture and readout) are one-hot AND-OR trees
over all eight SRAMs, so every read data bit is a three-pin net from a
channel mouth to two multiplexer cells, and the placer put both trees
near the third mouth. The route guides there asked for 1.29, 1.16 and 1.05
times the M2, M3 and M4 tracks on average, against 1.12, 1.02 and 0.90
below the second mouth, which routed.

The placer ran timing-driven only. With its routability mode on as well
(``ROUTABILITY_DRIVEN``, run ``bank-rd-1``, which stopped after the
router's second iteration by setting), it inflated the cells where the
estimated wire demand was highest, and the placement and global route
came out as follows:

=============================  ===============  ===============
figure                         bank-route-12    bank-rd-1
=============================  ===============  ===============
cells in the hot area, 5_gpl   433              314
cells in the hot area, 7_cts   708              601
guide overload, worst 10 um    211              155
global route setup, slow       -81.3 ps         -23.5 ps
global route hold, fast        -22.3 ps         -17.7 ps
router, iteration 0            10,385           8,475
router, iteration 1            5,855            3,349
=============================  ===============  ===============

The same run to the router's own stop is ``bank-route-13`` (commit
5643588, twelve threads): 8,475, 3,349, 3,023, 597, 357, 267, 204, 198,
191, 113, 50, 37 and 37 violations, about two minutes an iteration at the
end. It was stopped there. Of the 37, thirty were shorts, spacing and
end-of-line faults on M5 between sixteen ``qin_data`` pins and the VSS
straps at the south edge (``qin_data[3]``, ``[11]``, ``[19]`` and every
eighth bit after them). The pins are spread at 0.675 um and the M5
supply pairs stand every 5.4 um, so every eighth pin fell on the track
beside a strap; the grid generator had cut those straps back to 0.264 um
above the edge, and the router could not clear them. The top's LVS short
between VDD, VSS and ``qin_data[105]`` and ``[111]`` in ``top-route-2``
is likely the same fault seen through the bank's pins. The other seven
lay at two SRAM pins on M4 and in the hot area.

The pin placement now moves such a pin east until two free M5 tracks lie
between it and the pair (commit 3b8f43e); the closest pin is then 0.096
um from a strap, where it was 0.024 um inside one. The bank is rebuilt
from its floorplan as ``bank-route-14``.

``bank-route-14`` (commit 3b8f43e, twelve threads) came out worse than
``bank-route-13``: global route setup -28.1 ps and hold -47.4 ps at the
slow corner, and 10,046, 4,601, 4,923, 2,135, 1,647, 1,313, 1,200, 1,103,
833, 783, 532 and 427 router violations, most of them below the third
channel mouth again, now with the write data of ``g_sram[4]`` (226 net
references) ahead of the read data (88). The pins had moved by at most
0.5 um, so the spot sits close to the limit of what the placer's default
inflation clears. It was stopped after twelve iterations.

Two side runs from the same floor plan and grid, each to global route and
then the router's first iteration (three threads):

===========================  ===============  ===============  ===============
figure                       bank-route-14    bank-rd-2        bank-rd-3
===========================  ===============  ===============  ===============
change                       none             inflation x2,    density 0.34
                                              at most 4x area
guide overload, worst 10 um  187              71               140
global route setup, slow     -28.1 ps         -5.9 ps          0.0 ps
global route hold, slow      -47.4 ps         -13.7 ps         -21.6 ps
router, iteration 0          10,046           5,445            not run
===========================  ===============  ===============  ===============

The stronger inflation (``-routability_inflation_ratio_coef 5
-routability_max_inflation_ratio 4``) is taken over in commit f640899, and
its run to the router's stop is ``bank-route-15``.

``bank-route-15`` (commit f640899, twelve threads) reached the router's
stop: 5,445, 1,476, 1,215, 84, 29 and then single figures, 4 for thirty
iterations, and 1 after the 64th (17 minutes, 13.9 GB peak). The one
violation left is an M4 short between ``g_sram[1].u_port.write_data[109]``
and the SRAM's own geometry at its west pin edge (x 32.43, y 64.51 um);
``bank-route-13`` kept two of the same kind. In the final database, before
the timing ECO, setup is -38.8 ps at the slow corner (TNS -435.8 ps, the
forwarding loop from ``u_rmw.capture_source`` to ``fuse_word`` again), hold
-10.9 ps slow and -17.5 ps fast, and the stage reports no slew or
capacitance violator. The mean register clock arrival is 354.0 ps slow and
194.5 ps fast.
