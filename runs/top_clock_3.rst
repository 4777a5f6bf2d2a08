Top clock tree calibrated to the routed top
===========================================

Runs ``top-clock-4`` and ``top-clock-5``: the top's tree stage alone, at
three and one threads, in side folders on the placed top of ``top-route-2``
(``6_dpl.odb`` rebuilt after commit 7f43b33), with the bank views of
``bank-route-10`` (``views_8_grt`` for the tree). Slow corner, 925.9 ps.

Cause
-----

In ``top-route-2`` the tree stage put the banks 12.9 ps before the top's
registers, and flat timing of the routed hierarchy found them 45 to 99 ps
before. Three figures in the stage were off, and all three in the same
direction.

- Clock wires were estimated at M5's 0.172 fF/um. The routed clock nets
  of the top read 0.146 fF per routed um in the extraction (0.144 per um of
  estimated length), so every BUFx12 stage read about 3 ps slow and the long
  trunk stages to the banks up to 20 ps slow. The estimate of the routed
  database put the top's registers 84 ps and the bank clock pins 89 to
  142 ps later than the extraction.
- The bank's insertion came from its own tree report (340.7 ps at the slow
  corner). The routed bank gives 321.1 ps in its extraction.
- After routing, the bank pins differ by column: the trunk branch to
  ``u_bank_4`` and ``u_bank_5`` took 78 um of M5 where the others stayed on
  M6, and arrived 52 ps after ``u_bank_0``.

Per unit length, the extraction of the top's clock nets gives:

==========  ==============  ==============
layer       C (fF/um)       R (ohm/um)
==========  ==============  ==============
M2 to M4    0.130           25.2
M5          0.144           15.9
M6, M7      0.128           10.9
==========  ==============  ==============

Each via adds 18.4 ohm and each sink 0.065 fF. Leaf nets are routed on M2
to M4 even with the clock layers set to M5 and up (17,000 of the 31,000 um
of core_clk wire).

Fix
---

- The top estimates its clock wires at 10.9 ohm/um and 0.144 fF/um
  (flow/ilmenite_occ/layers.tcl). On the routed database of ``top-route-2``
  this estimate gives:

  ==========================  ============  ============  ============
  figure (ps)                 extracted     M5 model      calibrated
  ==========================  ============  ============  ============
  top registers, slow         935.9         1,020.3       936.1
  top registers, fast         529.4         588.5         520.5
  cam_clk registers, slow     407.5         466.3         417.7
  bank clock pins, slow       520 to 574    661 to 662    549 to 550
  bank clock pins, fast       302 to 346    399 to 401    311 to 312
  ==========================  ============  ============  ============

  A resistance of 35 ohm/um (the mean with vias) put the top's registers at
  1,062 ps, because the estimate spreads via resistance along the wire.
- The bank's final stage appends its mean register arrival at each corner
  from its extraction to ``reports/final_clock.txt``, and the top reads that
  file (``BANK_CLOCK_REPORT``). The top's tree then waits for the bank's
  final stage.
- Gates whose port registers arrive early are delayed to the mean of all
  registers. The update skid's head gate was 44.9 ps early and took one
  buffer.
- The cam_clk leaves are split into runs of at most eight registers within
  20 um, each behind its own buffer, and the gated second stage is balanced
  against the first. A run more than 60 um from its leaf buffer moves to
  the nearest leaf of its branch (18 runs in ``top-clock-5``).

Results
-------

The stage's own levelling, at the end of the clock hook::

    slow: top registers 859.2 ps, bank insertion 321.1 ps
      u_bank_0/core_clk pin  545.7 ps, registers about  866.8 ps,   +7.6 ps from the top
      u_bank_6/core_clk pin  544.7 ps, registers about  865.8 ps,   +6.7 ps from the top
    fast: top registers 478.7 ps, bank insertion 181.5 ps
    cam_clk: ungated registers at 474.5 ps, gated at 496.5 ps: 1 buffers

Figures of the finished stage, from placement parasitics with one corner
loaded a session, as sign-off loads them. The same measure on the routed
and extracted ``top-route-2`` gave sign-off's cam_clk figures exactly and
its core_clk port skew within 2 ps. Port skew here counts registers within
three levels of logic of a port, 172 on core_clk where sign-off counts
1,109.

===================================  ==================  ==================  ==================
figure                               top-route-2,        top-clock-4         top-clock-5
                                     extracted
===================================  ==================  ==================  ==================
top registers, slow / fast           935.9 / 529.4 ps    860.9 / 479.0 ps    860.9 / 479.0 ps
banks against the top, slow          -94.4 to -40.5 ps   +8.1 to +9.8 ps     +8.1 to +9.8 ps
banks against the top, fast          n/a                 +12.8 to +14.3 ps   +12.8 to +14.3 ps
core_clk port skew, slow             -74.7 ps            -23.6 ps            -23.6 ps
cam_clk port skew, slow / fast / TT  70.8 / 55.3 / 60.8  57.0 / 36.3 / 44.3  41.4 / 29.1 / 33.7
cam_clk clock slew, TT               130.6 ps            16.0 ps             15.9 ps
core_clk clock slew, TT              109.4 ps (48 pins)  80.5 ps (36 pins)   80.5 ps (36 pins)
setup WNS, end of the stage          -63.8 ps (1)        -3.0 ps             -3.0 ps
hold WNS, end of the stage           +2.8 ps (1)         +3.9 ps             +3.9 ps
run time                             13 min, 8 threads   15 min, 3 threads   17 min, 1 thread
===================================  ==================  ==================  ==================

(1) The tree stage of ``top-route-2``, on the placement before 7f43b33.

In ``top-clock-4`` one camera register 200 um from the rest of its leaf
got two repeaters of its own and arrived 57 ps after the mean. The runs
now move such a run to a nearer leaf, which ``top-clock-5`` shows.

Sign-off's slew limit binds on core_clk too: 48 of the 185 pins over 60 ps
at TT in ``top-route-2`` were core_clk leaves (``u_read_check``), and the
new tree still has 36 of them at the estimate. Leaf slews read low from
placement (117 against 142 ps at SS on cam_clk in ``top-route-2``), so
these need their own leaves cut, as cam_clk's were.

Global route of ``top-clock-4`` (two threads) was stopped in hold repair
after 54 minutes. Its setup repair had ended at -93.3 ps (endpoint TNS
-27,758 ps) where ``top-route-2`` ended at -112.2 ps (-30,269 ps), both
on bank responses into the read gather. Hold before repair was worse:
1,456 endpoints and -46.5 ps against 917 and -30.6 ps. The top's own tree
spreads wider now, with the spine bus registers (``bus_entry``) 63 ps
before the mean and the bank queue registers (``qin_data``) 23 ps after
it, the reverse of the skew that cost ``bus_entry[151]`` to
``qin_data[703]`` its setup in ``top-route-2``.

Not run: the end of global route, detailed route, extraction and sign-off
on the new tree. Global route times the clock nets with the platform's
layer figures (0.15 to 0.18 fF/um), so its skew between banks and top
registers still leans late. The bank pins' spread by column comes from
routing and is not in any estimate.

Core clock leaves and port skew
-------------------------------

Runs ``top-clock-6`` and ``top-clock-7``: the tree stage alone, one thread,
in a side folder on the same placed top and bank views as ``top-clock-5``.

The core_clk pins over the slew limit sat on a few long leaves. The read
check registers (``u_read_check.origin``, ``prior``) lie strung out along
the spine, and the builder gave their leaves 4 to 15 registers on 74 to
204 um of wire. Other leaves of the same kind were the bank queue valid
registers (``qin_valid``, four registers on 204 um) and two read check
leaves behind wire repeaters (95 and 98 um). Placement parasitics
read these slews about a quarter low (80.5 against 109.4 ps at TT), so we
aimed at 50 ps at the estimate.

- A leaf whose registers see more than 45 ps at the slow corner (about
  39 ps at TT) is cut into runs of at most ten registers within 40 um
  (``CORE_LEAF_SLEW``, ``CORE_LEAF_SINKS``, ``CORE_LEAF_SPAN``). The leaf
  buffer moves to the centre of the run nearest to it, and every other run
  gets a copy of the leaf buffer on the same input net. No register moves
  deeper in the tree. In ``top-clock-6`` 22 of 609 leaves were cut, with
  25 copies.
- A cut leaf loses most of its wire delay. In ``top-clock-6`` the read
  handshake register ``read_taken`` came 31 ps earlier and sat 45.9 ps
  before the mean at SS, 0.4 ps inside the limit. Every run that arrives
  more than half a buffer earlier than before the cut is now delayed back
  by whole buffers (``top-clock-7``, 3 buffers).

Port skew was measured as sign-off counts it: the capturing register of
every path from an input port (clocks and paths under
``set_max_delay`` aside) and the launching register of every path to an
output with an output delay. On the routed ``top-route-2`` (``final.odb``
and ``final.spef``, routed bank views) this gives sign-off's figures
exactly, 1,109 core_clk port registers, -76.4 ps at
``u_upd_skid.tail_entry[64]`` with 310 over at SS and -54.5 ps with 97 over
at TT. Figures of the tree stage are from placement parasitics, one corner
a session. The limit is 46.3 ps.

====================================  ===============  =============  =============  =============
figure                                top-route-2,     top-clock-5    top-clock-6    top-clock-7
                                      extracted
====================================  ===============  =============  =============  =============
core_clk clock slew, TT               109.4 (48)       80.5 (36)      34.4 (0)       34.4 (0)
core_clk clock slew, slow             n/a              93.5           44.9           44.9
core_clk port skew, slow              -76.4 (310)      -31.0 (0)      -45.9 (0)      -39.9 (0)
core_clk port skew, fast              -41.4 (0) (1)    -28.1 (0)      -34.0 (0)      -27.0 (0)
core_clk port skew, TT                -54.5 (97)       -28.0 (0)      -37.2 (0)      -30.6 (0)
banks against the top, slow           -94.4 to -40.5   +8.1 to +9.8   +6.0 to +7.7   +6.0 to +7.7
setup / hold WNS, end of the stage    n/a              -3.0 / +3.9    -3.0 / +3.0    -3.0 / +3.1
run time, one thread                  n/a              17 min         16 min         17 min
====================================  ===============  =============  =============  =============

Slews in ps with the count of pins over 60 ps, port skew in ps over the
1,109 port registers with the count over the limit. (1) From the sign-off
report.

Not run: global route and the later stages on the new tree, and sign-off.

The worst core_clk port register is now ``rdq_tready``, 39.9 ps before the
mean at SS (20.9 ps in ``top-clock-5``). It came 19 ps earlier in
``top-clock-6``, and the delay back, which acts only on runs more than
15 ps early, left it there. The margin to the limit fell from 15.3 to
6.4 ps. A finer delay step than one BUFx12 (30 ps) would win it back,
which we did not try. In ``top-route-2`` the update skid registers went
from 40 ps before the mean at the estimate to 76 ps before it once
extracted, so this margin is thin. The leaf cut adds 25 buffers on the
parent nets of the cut leaves, whose own slew is not checked by sign-off
and was not measured.
