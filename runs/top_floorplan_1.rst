Top floorplan and first placement on a stand-in bank view
=========================================================

Run ``top-place-0``: the top's floorplan, grid, IR and a timing-driven
global placement, built before the bank's abstract existed. The bank was a
190 x 150 um stand-in view with the bank's ports on its south edge and M5
supply pins, and a Liberty stand-in with 15% of the period at every pin.
Every figure here is therefore an estimate, and the run is repeated on the
bank's own abstract.

The die is 813.0 x 391.0 um (2.08:1): two 10.26 um rings, four banks of
190 um and three channels of 10.8 um across, two banks of 150 um and a
70.2 um spine high. The camera bus has 515 pins on M7 at 1.024 um over the
middle of the north edge and the same x positions on the south edge.

IR on the floorplan's grid
--------------------------

From ``build/ilmenite_occ/reports/ir_floorplan.txt``. TT at 0.7 V, 372 mW
(eight banks of 24 mW of SRAM and an estimated 20 mW of logic, 20 mW of top
logic), bumps at 35 um in a checkerboard with feed points 4 um apart on the
M9 straps under each 16 um pad, M8 and M9 at 8.4e-3 and 8.9e-3 ohm per um.

::

    net  load    feed points  worst drop mV   % supply  limit %  worst at
    VDD  bank           1016          23.70       3.39      2.5  u_bank_4
    VDD  cell           1016           6.84       0.98      2.5  ...
    VSS  bank           1008          25.21       3.60      2.5  u_bank_5
    VSS  cell           1008           7.64       1.09      2.5  ...

The top's own cells stay under 1.1%. Each bank's current entered the
stand-in view at one node in its centre, which puts the whole bank current
on one strap crossing, so the bank figure is pessimistic and not yet a
result. The finding R9 stays open until the run on the bank's abstract, and
sign-off reads M8 and M9 at a higher resistance (0.4 ohm a square) than this
run did.

Spine transit at 892.9 ps
-------------------------

With ideal clocks and ``repair_design`` only, the worst path ran from the
west lane-bus register to ``u_bank_7/qin_data[80]`` with slack -145.7 ps:
about 456 ps in the buffered 600 um run and 160 ps in four levels of the
slice's select. The OR bus to the output buffer had +53 ps, and
``cam_out_`` -45 ps against the 45% budget. The fix was to register each
slice's output beside its bank (finding R16, commit 88a7609).
