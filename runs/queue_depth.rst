Queue depth and bank size
=========================

The update queue depth is the main size lever of the bank. We synthesized
the bank at the three depths with Yosys (``synth -flatten``, ``dfflibmap``
and ``abc`` on the RVT SS libraries, SRAMs as black boxes) on the bank RTL of
commit 1b958dc.

=====  ===============  ===========  ===========
depth  standard cells   flip-flops   clock gates
=====  ===============  ===========  ===========
8      6,555            1,471        17
16     7,979            1,856        25
24     9,354            2,240        33
=====  ===============  ===========  ===========

Each entry costs about 170 cells. The plan estimated 22,000 cells per bank,
and even the deepest queue gives less than half of that, so we set
``QUEUE_DEPTH`` to 24, the nearest to the estimate. No logic was added to
reach a size. The flow's own synthesis at depth 24 (run ``bank-place-1``)
gave 11,298 cells with LVT and SLVT available and buffering by ABC.

The sustained rate with depth 24 is 3.79 updates per cycle (bench run
``+test=workload``), against the specification's 3.5.
