Top placement on the final east end
===================================

Run ``top-place-2``: ``make top-place top-picture RUN=r2 THREADS=6`` with
the flow of commit f5dc9c2 on the RTL of commit 85e26b2, whose east end lets
``rdo_tready`` pick only between precomputed next states. Figures are from
``build/ilmenite_occ_r2/reports/6_dpl.txt``.

::

    period 925.9 ps: WNS -83.5 ps, TNS -83.5 ps, hold WNS -6.0 ps
      -83.5    rdq_tdata[1]                     u_read_check.partner_x[1]$_DFF_P_/D     1
      5.0      head_data[81]$_DFF_P_/QN         dropped_count[1]$_SDFF_PN0_/D          18
      5.5      u_read_check.done_ahead[32]      u_read_check.done_ahead[61]            15
    period 892.9 ps: WNS -103.3 ps, TNS -707.9 ps

The ``rdo_tready`` paths of run ``top-place-1`` are gone. One path misses:
the input ``rdq_tdata[1]`` reaches the register ``u_read_check.partner_x[1]``
through a BUFx12 at x = 526 um and a 460 um wire to the register at x = 68 um
(84.4 fF of wire, 735 ps of slew at the pin). The placer had pulled the
request's partner-column register to the west end, and repair did not split
the net. Every other path has at least +5.0 ps at 925.9 ps.

=======================  ===============  ===============
figure                   ``top-place-1``  ``top-place-2``
=======================  ===============  ===============
WNS at 925.9 ps          +6.7 ps          -83.5 ps
TNS at 925.9 ps          0.0 ps           -83.5 ps
WNS at 892.9 ps          -26.3 ps         -103.3 ps
second-worst at 925.9    +9.3 ps          +5.0 ps
logic cells              27,337           27,400
=======================  ===============  ===============

We tried a region for the request register, the read check and the output
buffer at the east end of the spine (3,044 cells from x = 622.3 um) in run
``top-place-3``. Global placement gave -85.1 ps at 925.9 ps on
``origin[16]`` to ``applied_count[1]`` (20 cells), and detailed placement
stopped with ``DPL-0017 cannot place instance u_cam_stage.first_data[0]``,
because the region overlapped the camera band between x = 622 and 670 um.
The region was taken out of the flow again. A region that ends where the
camera band begins, or a placement of the partner-column register by its
input pin, is the next step.
