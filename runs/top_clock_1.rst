Top clock tree and global route, first attempt
==============================================

Runs ``top-clock-1`` and ``top-clock-2`` (side folders ``t1`` and ``t2``):
``make top-cts top-grt`` with the top's clock hook of commit e0c72d4, on
the top placed as in ``top-place-4``, with bank views written from the
bank's clock tree of ``bank-route-2`` (insertion 321.8 ps slow, 172.2 ps
fast). ``t2`` adds clock nets on M5 to M7 and the top's own layer
adjustments (M2 0.6, M3 0.5, M4 0.3, M5 and M6 0.1). Slow corner, 925.9 ps.

The hook takes the eight bank clock pins off the tree, drives them from a
balanced trunk of BUFx12 stages along the spine, and delays the top's
register tree at its root (six BUFx12, about 172 ps in ``t2``) so that each
bank's registers meet the top registers' mean arrival.

================================  ==============  ==============
figure                            top-clock-1     top-clock-2
================================  ==============  ==============
setup WNS after the tree          -405.9 ps       -672.0 ps
hold WNS after the tree           +2.7 ps         +2.9 ps
top register arrival, slow        n/a             987.6 ps
banks against the top mean        n/a             6 to 9 ps early
global-route overflow             0               0
setup WNS after global route      stopped (1)     -356.3 ps
hold WNS after global route       stopped (1)     -9.5 ps (fast)
hold buffers, tree and route      n/a             7,483 and 1,302
================================  ==============  ==============

(1) Stopped after 2.5 hours in hold repair (3,406 endpoints, -108 ps),
with its clock nets routed on M2 and M3, which added about 200 ps of
insertion.

The insertion of about 1 ns is the cause. The trunk to the banks shares only
the root buffer with the top's tree, so the 5% derates cost about 100 ps on
every path across a bank edge. What remains after global route in
``top-clock-2``: bank responses to the east FIFO (454 endpoints, -173 ps),
the lane bus into the slice registers (-190 ps), clock-gate enables from
``rdo_tready`` (-317 ps, gates clocked ahead of their registers),
``scan_out`` of bank 7 in the functional mode (-374 ps) and the camera
outputs (-27 ps). After routing, banks 0 to 3 came out about 42 ps early and
banks 4 to 7 13 to 20 ps early.

Also found: the bank's settings reach a top run through the environment
(``make top-*`` reads ``flow/occ_bank.mk`` first, and backend settings use
``?=``), and an SDC loop variable overwrote the tree stage's own ``chain``
(renamed ``scan_chain`` in the top's SDCs). Suggested next: a shared trunk
for the banks and the top's tree down to the spine columns, global routing
with ``-critical_nets_percentage`` and ``-resistance_aware``, and the level
settings kept out of the other level's sub-make.

Not run: detailed route of the top, its final database, GDS and sign-off.
