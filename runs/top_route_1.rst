Top first pass: route, final database, GDS and sign-off
=======================================================

Run ``top-route-1``: ``make LEVEL=ilmenite_occ THREADS=8 gds`` from
synthesis on the frozen RTL, with the flow of commit 96ca0de and the bank of
the first pass (``bank-route-6``: its abstract for synthesis and placement,
its views written from the routed bank for the tree and after). Slow
corner, 925.9 ps. Stage times at eight threads: placement 28 minutes, tree
22, global route 57, detailed route (one iteration) 72, final database and
GDS 19.

Stages
------

===========================  ==============  ===============  =============
stage                        setup WNS (ps)  setup TNS (ps)   hold WNS (ps)
===========================  ==============  ===============  =============
global placement             -226.7          -3,440.5         -7.4
detailed placement           +3.9            0.0              -7.2
clock tree (1)               -154.2          -280.7           -2.6
global route, slow           -107.4          -19,483.7        -6.2
global route, fast           +12.3           0.0              -21.8
final, func, slow (2)        -56.4           -1,187.9         -43.8
final, func, fast (2)        +61.0           0.0              -17.3
===========================  ==============  ===============  =============

(1) Placement parasitics, propagated clocks.
(2) From the extraction of the routed database with fill, the bank timed by
    its Liberty view. The stage's shift-mode lines are left out: the final
    stage reads the shift constraints on top of the functional ones without
    a reset, and a fresh session on the bank gave other figures for the same
    database, so only sign-off's shift figures stand.

The tree: 28,021 placed cells grew to 36,001 with 6,234 hold buffers and
725 scan-enable buffers; global route added 1,718 hold buffers. The top's
registers arrive at 994.2 ps (slow) and 574.7 ps (fast); the trunk brought
the eight banks' registers to within -7.1 to -2.6 ps (slow) and -1.3 to
+2.9 ps (fast) of them, by the bank's mean insertion of 332.2 and 177.6 ps.
The gated registers came 112 ps after the ungated ones (1,012.0 against
900.2 ps), so no gate was trimmed, and the builder's chain of seven buffers
below the root stayed.

Worst paths at the final database (functional mode, slow):

* ``u_cam_stage.first_data[503]`` to ``scan_out[4]`` (cam_clk), -56.4 ps:
  the camera chain's last register lies in the spine band, 400 um from the
  west scan pins, and the functional mode gives the scan ports half the
  period.
* ``rdo_tdata`` output registers to their ports, -48.6 to -53.5 ps.
* ``reg_held_addr`` to ``core_rdata`` and ``reg_rdata`` ports (reg_clk).
* Hold: bank outputs into the read gather (``u_bank_4`` to
  ``g_slot[4].beat``), -43.8 ps at the slow corner, and the camera inputs
  into the first camera stage, -17.3 ps at the fast corner.

Electrical: the camera reset synchronizer's set pins see 492 ps of slew
against 320 ps, and some output buffers 385 to 393 ps.

Detailed route
--------------

One iteration by setting, violations kept: 8,993, of which 3,165 are
end-of-line keep-out on M2 and 2,874 unfinished areas on M2 to M4 (``Recheck``, 2,973 on all layers). They lie
in the spine (y 150 to 250 um), most between x 500 and 700 um, where the
read gather meets the bank responses.

Own checks on the routed hierarchy
----------------------------------

Run on the final databases and netlists of ``top-route-1`` and
``bank-route-6`` (the bank that the top was built on):

* Flat timing (scripts/flat_timing.sh; both netlists, the bank's extraction
  read once for each of the eight instances, sta one corner a session):
  FAIL. Slow: setup WNS -82.8 ps (TNS -5,754.8 ps), hold WNS -66.0 ps
  (TNS -4,295.9 ps). Across the bank edge the worst setup is -54.6 ps
  (``qin_valid[14]`` into a bank's scan input) and -27.2 ps
  (``bank_rdq_addr[7]`` into ``u_bank_0``), the worst hold -66.0 ps
  (``u_bank_4/rsp_data[57]`` into the read gather). Fast: setup +59.1 ps,
  hold -25.2 ps, -13.1 ps across banks (``qcr_valid`` into
  ``u_alloc.credit_return_seen``). Clock: the top's registers arrive at a
  mean of 911.3 ps (slow) and 512.6 ps (fast); the upper row of banks
  (``u_bank_0`` to ``u_bank_3``) lies 51.8 to 56.6 ps ahead at the slow
  corner, over the 46.3 ps limit, the lower row 18.4 to 28.4 ps; at the fast
  corner every bank is within 23.7 ps. The tree stage had levelled the
  banks from the bank's mean insertion in its own report (332.2 ps slow),
  while flat timing puts the upper banks' registers 54 ps earlier than the
  top's: the trunk's estimate and the extracted wires differ there. The
  first flat run read 1,208 unannotated drivers: all were the tree
  builder's dummy loads, whose outputs have no net, and the check now
  counts those apart (scripts/flat_timing.tcl); with that the parasitics
  items pass.
* SLVT share (scripts/check_slvt.tcl): pass, bank 3.1% (502 of 16,118
  cells), top 4.5% (1,711 of 38,142).
* Floor plan (scripts/check_floorplan.tcl): pass on every item, bank
  utilization 54.4% (the first run counted the final database's fillers and
  read 93.2%; fillers are now left out), channels 10.836 um at most.
* Scan flush (scripts/scan_shift_sim.sh on the routed netlists): pass, six
  chains, 24,489 flops.

Sign-off
--------

``signoff run signoff/ilmenite_occ.toml -j 8`` (signoff 1.6d) was started on
this database at 20:06 and had not finished when the session closed: its
design rule check cuts the die into 830 sampled windows and had run 122 of
them after 33 minutes. The checks that reported:

==========  ======  =========================================================
check       result  detail
==========  ======  =========================================================
lock        pass
size        pass    cells inside the banks not counted
design      pass
structure   pass
bench       pass    17 of 17
coverage    pass
gatesim     pass
mutants     pass
grid        pass
power       pass
equiv       FAIL    ``u_bank_0/scan_in[0..3]`` differ from the synthesized
                    netlist (the top's chain share stitched ahead of the bank)
rtl         FAIL    the same four inputs against the RTL
lvs         FAIL    the four mirrored banks lie below the die in the GDS
macros      FAIL    the bank LEF in the configuration (routed views) differs
                    from the abstract that the top was placed on
ir          pass
parasitics  pass
corners     pass
crossings   pass
placement   pass
electrical  FAIL    26 pins over 0.32 ns at SS (camera reset synchronizer's
                    set pins at 0.486 ns); ``scan_out[5]`` without a port
                    buffer
slack       FAIL    func SS setup -45.3 ps (update skid's tail gate enable),
                    output -54.8 ps (``scan_out[4]``), hold -43.8 ps (bank
                    responses into the read gather); FF hold -18.6 ps; shift
                    hold -759 ps at the register port's synchronizers, which
                    the shift SDC times across clocks
==========  ======  =========================================================

Routing, clocks, sdc, constrained, exceptions, drc and record had not
reported when the session closed (drc at 307 of 830 windows), and the run
gave no verdict.

The GDS was written again with the writer of commit b3f13c5 (the banks'
LEF read by absolute path), which puts the four mirrored banks on their
places (``m0`` at y = 148.77 um, outline 10.26 to 148.77 um). Sign-off's
LVS on that GDS (``--only lvs``, its own output folder) was killed by the
kernel's out-of-memory handler at 32 GB while the full run and the flat
timing sessions held the rest of the 48 GB, so the connections of the top's
GDS have not been traced yet; that run wants the machine to itself.
