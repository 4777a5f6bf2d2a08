Bank global route with free pin channels, and a first detailed route
====================================================================

Runs ``bank-route-2`` (side folder, placement with soft channel blockages,
tree and global route with the scripts of commit 1accd8e) and
``bank-route-3`` (the bank's own folder, placement of commit 6595cf8, tree
and global route of commit 517ea83, detailed route of commit 73e28ab cut
short at two iterations). Slow corner, 925.9 ps.

Channels and overflow
---------------------

With soft blockages over the four SRAM pin channels the placer left 1,114
cells in them instead of 5,802, but 982 of those were repeaters that repair
had put on the nets to the SRAM pins. Global routing then still overflowed
(8,743 after three passes), mostly where read-data nets crossed an SRAM,
which leaves no horizontal track::

    ('Horizontal', 'sram', capacity 0)   4,053
    ('Vertical', 'sram', capacity 0)     2,015
    ('Vertical', 'channel')              1,788
    net:g_sram[].u_sram.rdata[]          4,287 of 5,929 congested cells

Hard blockages broke the row check on the channel taps (DPL-0004 on 2,568
taps) and a wide legaliser reach took ten minutes a call, so each
legalisation now moves cells out of the soft blockages first. Global routing
then met zero overflow at the first pass, with a 10% reserve in
``bank-route-2`` and 8% in ``bank-route-3``.

Timing after global route
-------------------------

==============================  ===============  ==============
figure                          bank-route-2     bank-route-3
==============================  ===============  ==============
setup WNS after the tree        -100.3 ps        -13.6 ps
hold WNS after the tree         -53.2 ps         -18.8 ps
overflow, first pass            0                0
setup WNS after global route    -116.5 ps (1)    -178.2 ps
hold WNS after global route     -24.4 ps (1)     -36.1 ps (fast)
==============================  ===============  ==============

(1) From the run on the placement of commit 6595cf8 before the SRAM trim;
``bank-route-2`` itself stopped on one overflow after repair.

The global-route misses are all on paths into the SRAM pins::

    -178.2  g_sram[3].u_port.write_back -> g_sram[3].u_sram.u_ram/wd_in[80]
            wire8555 (BUFx3) drives 56.4 fF, slew 581 ps at the pin, 260 ps of wire

The SRAM pins run the full 84 um height of the channel. With the repeaters
moved out of the channel, a net to a pin near the top is one unrepeated run
from below the mouth, and global routing lengthened some of them further.
Hold repair also put two or three buffers on ``write_back``, whose other
loads need them, ahead of this setup path.

The SRAM's LEF puts its pins in this order up the edge: ``rd_out`` from 0
to 37 um, ``wd_in`` from 39 to 76 um, then ``addr_in``, ``we_in``, ``ce_in``
and ``clk`` from 78 to 84 um. With the SRAMs upright, the address, enables
and clock, whose paths are the short register-to-pin ones, are the farthest
from the logic below, and the read data, which has most of a cycle to reach
its capture registers, is the nearest.

Next: flip the SRAM row about its horizontal axis (MX and R180), so that
the controls and the clock stand at the channel mouths and the read data at
the far end, keep some repeaters in the channels (a partial blockage) rather
than none, and leave setup-critical SRAM nets out of hold repair.

Detailed route
--------------

The full detailed route of the earlier global route was stopped after 33
minutes at 60% of the first iteration (26,678 violations) to leave time for
the rest of the flow. ``bank-route-3`` was started with
``ROUTE_ITERATIONS=2``, on eight threads::

    iteration 0:  49,694 violations, 65 minutes (Short 14,297, eolKeepOut 16,616, Metal Spacing 11,830)
    iteration 1:  36,285 violations, 40 minutes

The router's ``-droute_end_iter 2`` then began a third iteration, which
would not have ended in the time left, so the run was stopped there and no
routed database was written. At this rate the router does not converge on
this placement; the SRAM pin channels have to change first (above). Not run:
fill, extraction, GDS, the routed views and ``signoff run`` on the bank.

Flipped SRAM row
----------------

Run ``bank-route-4``: ``make bank-grt RUN=flip SRAM_ROW_FLIP=1`` with the
scripts of commit 8859f33, from the synthesized netlist of the
same netlist. The SRAM row is mirrored about its horizontal axis (R180 and
MX), so address, enables and clock stand at the channel mouths and the read
data at the far end.

==============================  ==============  ==============
figure                          bank-route-3    bank-route-4
==============================  ==============  ==============
placed setup WNS                -7.7 ps         +0.4 ps
setup WNS after the tree        -13.6 ps        -2.7 ps
setup WNS after the tree,       -28.0 ps        -15.4 ps
892.9 ps
overflow, first pass            0               0
global-route wire length        409,398 um      382,871 um
setup WNS after global route    -178.2 ps       -1.8 ps
hold WNS after global route     -18.1 / -36.1   -12.6 / -28.5
(slow / fast)
==============================  ==============  ==============

The flipped row is now the default. Not run on it: detailed route and the
rest of the flow.
