Top clock tree on the final placement
=====================================

Run ``top-clock-3``: ``make LEVEL=ilmenite_occ cts`` on the top placed
from the flipped bank's abstract (the placement stages of ``top-place-4``
rerun), with the clock hook of this commit's parent and bank views written
from the flipped bank's global route (``bank-route-4``, insertion 341.8 ps
slow and 181.5 ps fast). Slow corner, 925.9 ps, timing from placement
parasitics with propagated clocks.

The tree itself came out as in ``top-clock-2``: top registers at 1008.7 ps
(slow) and 582.2 ps (fast), banks 7 to 10 ps ahead of them, 5,975 hold
buffers. The new gate step found the gated registers later than the ungated
ones, not earlier (1,003.5 ps against 891.7 ps, 38 gates), so it trimmed
none. A side run with ``-balance_levels`` added to the tree builder gave the
same tree to the picosecond, so that flag is not kept.

After setup repair on the tree, the misses left are two kinds, both in the
RTL rather than the tree::

    -370.7  u_bank_7/scan_out[2]  -> scan_out[2]                 (func)
    -313.5  u_bank_7/scan_out[0]  -> scan_out[0]
    -213.2  rdo_tready            -> u_read_gather.u_output_gate/ENA
    -142.5  rdo_tready            -> u_read_gather.g_slot[2].u_slot_gate/ENA
    -66.1   cam_in_valid          -> u_cam_stage.u_first_gate/ENA
    -28.5   cam_out_data[265]     -> cam_out_data[265]            (port)

The bank chains ended at ``u_bank_7`` in the east column, 800 um from the
``scan_out`` pins on the west edge, and that run counts against half a
period in the functional mode. The chains now run east along the upper row
and back along the lower one and end at ``u_bank_1``, beside the pins.

The gate enables are handshake inputs that reach a clock gate through one
or two gates. A gate leads its registers by its own subtree (about 240 ps
for the output register), and the port leaves 60% of the period inside,
so no tree can meet them. They are taken out of the enables in the RTL.

===============================  ==============  ==============
figure                           top-clock-2     top-clock-3
===============================  ==============  ==============
setup WNS, end of the stage      -672.0 ps       -370.7 ps
setup TNS, end of the stage         n/a             -5,111.7 ps
hold WNS, end of the stage       +2.9 ps         +3.9 ps
hold buffers                     7,483           5,975
top register arrival, slow       987.6 ps        1,008.7 ps
===============================  ==============  ==============

Not run on this tree: global and detailed route. The stage's inputs changed
before it was routed (cell padding in the common scripts, the scan order in
the RTL).
