Top placement on the RTL of the second review
=============================================

Run ``top-place-4``: ``make top-place`` on the RTL of commit a2aa016 (PRIOR
stored in the header beat) and the placement scripts of the commit that adds
this record, on the abstract of the bank placed in ``bank-route-3``. Slow
corner, ideal clocks.

::

    cells 27549 logic, 16005 taps and end caps
    period 925.9 ps: WNS 4.8 ps, TNS 0.0 ps, hold WNS -5.9 ps
      4.8      origin[17]$_SDFFE_PN0P_/QN    applied_count[1]$_SDFF_PN0_/D    19
    period 892.9 ps: WNS -28.2 ps, TNS -176.9 ps, hold WNS -5.9 ps

The input wire from ``rdq_tdata[1]`` that missed by 83.5 ps in
``top-place-2`` no longer appears among the worst paths. The registers that
take ``rdq_tdata`` straight from its port buffers are now held beside their
pins at the east edge during global placement and legalised with the rest,
so the placer can no longer pull one of them 460 um west towards its loads.
A region for the whole read check, as tried in ``top-place-3``, would have
overlapped the camera band.

================  ============  ============
figure            top-place-2   top-place-4
================  ============  ============
WNS, 925.9 ps     -83.5 ps      +4.8 ps
WNS, 892.9 ps     -103.3 ps     -28.2 ps
hold (ideal)      -6.0 ps       -5.9 ps
================  ============  ============

Not run on this placement: the clock tree, routing and the spine report.
