Bank clock tree and global route, first attempt
===============================================

Run ``bank-route-1``: ``make bank-cts bank-grt`` with the back-end scripts of
commit 3024f0e on the placed bank of run ``bank-place-2``, and a side run
``bank-route-1-blk`` on a copy of that placement with hard blockages over
the four SRAM pin channels. Slow corner for setup, the worse of both corners
for hold.

The clock tree is built of BUFx12 cells with the SRAM clock pins taken off
the tree builder and hung on buffers from the register tree, and with
``set_wire_rc -clock -layer M5``. Setup repair ran with scan held, hold
repair with ``scan_en`` free and a margin of 6 ps. Global routing used
adjustments of 0.1 on M2 to M6 and stops on any overflow.

::

    bank as placed:   WNS -40.1 ps, TNS -199.6 ps, hold WNS -111.1 ps
    global route:     51,579 overflow after 3 passes (M2 30,005, M3 7,921, M4 11,594, M5 2,059)
    side run:         WNS -18.5 ps, TNS -92.6 ps, hold WNS -70.5 ps
    global route:     1 overflow after 30 passes, at (65.0, 48.5) um, the mouth of channel 2

=============================  ================  =================
figure                         bank as placed    channels blocked
=============================  ================  =================
setup WNS after the tree       -40.1 ps          -18.5 ps
hold WNS after repair          -111.1 ps         -70.5 ps
global-route overflow          51,579            1
=============================  ================  =================

Of the congested spots, 86% had no horizontal capacity, over the SRAMs. The
placer fills the SRAM pin channels with logic, the capture selects among it,
so the read buses must cross the SRAMs on M4, which the SRAMs block. With the
channels blocked the overflow almost vanished. Global placement still left
cells in the blocked channels, so the side run legalized with a large
displacement and then removed the blockages, which the flow does not do yet.

Hold misses of 50 to 110 ps remain at the qin and rdq input registers. The
tree's insertion delay is 300 to 400 ps with the 5% derates, and the port
budgets count from the mean arrival, which shares no path with the port
registers, so hold repair at the inputs breaks their setup. A shallower tree
near the pin edge is the next step.

Not run: detailed routing, fill, extraction, the GDS of a routed bank, the
bank's views from the routed database and ``signoff run`` on the bank. The
next run puts soft channel blockages into the placement scripts and routes
again from there.
