Bank closure: the read request's hold budget and the first routed ECO
=====================================================================

The bank was rebuilt from synthesis twice on a new machine: once on the
committed flow of 22a6d98 at eleven threads (``bank-route-16``), and once
with the read request's hold budget below and the thread count fixed at six
(``bank-route-17``, the flow of commit d5b018e with the stage left out).
The timing ECO stage was tried on both.

Read request hold
-----------------

On ``bank-route-16`` the hold misses left after every repair were the read
request inputs, ``rdq_epoch`` to ``marker_epoch`` and ``rdq_addr`` to
``request_address`` (-16.1 ps at FF). Hold repair stopped there at the tree,
at global route and in the ECO (``RSZ-0064``, one buffer on each path), and
the same paths read -15.6 ps in the sign-off of ``bank-route-15``.

The two checks of these paths cannot both be met with buffers. The input
budget counts from a register at the mean clock arrival, which takes the
late derate at launch and the early one at capture for setup, and the
reverse for hold, over the bank's whole insertion delay of about 355 ps at
SS and 195 ps at FF::

    setup, SS   launch 380.8 + 740.7 ps input delay, capture 321.5 + 925.9 ps
                slack +18.9 ps with one hold buffer (25.6 ps at SS)
    hold, FF    launch 180.7 + 0 ps input delay, capture 206.5 + 8.0 ps
                slack -16.1 ps with the same buffer (11.6 ps at FF)

A buffer gives about 0.45 of its SS delay at FF, so the 22 ps of hold that
are missing (with the 6 ps margin) would cost about 49 ps of setup where 19
are left. The read request leaves a register of the top's read stage and
crosses the spine before it reaches any bank, so the bank now counts its
hold from 5% of the period (``-min`` 46.3 ps on ``rdq_*`` in both modes,
and the sign-off configuration's budget for ``rdq_*`` becomes 5 to 80%).
The top still times the whole hold against the bank's view, and flat timing
times the path end to end.

Thread count
------------

Each level now fixes its thread count (six for the bank, eleven for the
top), whatever make is given, and the count is part of every stage's hash.
``bank-route-16`` ran the flow of ``bank-route-15`` at eleven threads and
came out differently at global route (-29.1 ps against -5.9 ps in
``bank-rd-2``) and in the router (two violations against one). Whether the
thread count alone caused that was not tested.

Figures
-------

``bank-route-16`` is the flow of 22a6d98 at eleven threads,
``bank-route-17`` adds the hold budget and runs at six. Timing at 925.9 ps,
final figures from the final database with fill, functional mode.

=============================  =================  =================
figure                         bank-route-16      bank-route-17
=============================  =================  =================
tree, setup / hold             +4.1 / -26.2 ps    +4.1 / +4.7 ps
tree, hold buffers             n/a                1,433
global route, slow setup       -29.1 ps           -18.7 ps
global route, hold SS / FF     -15.8 / -21.5 ps   +8.9 / -9.2 ps
router, by iteration           6,831, 1,595,      6,902, 1,586,
                               1,231, 65 ... 2    1,157, 35, 20,
                               after 64           20, 11, 7, 7, 6,
                                                  3, 0
router violations kept         2 (M4 shorts at    0
                               SRAM pins)
final, setup WNS / TNS         -27.9 / -256.9 ps  -8.8 / -9.4 ps
final, hold SS / FF            -10.7 / -16.1 ps   -2.9 / -4.9 ps
slew and capacitance           none               none
mean clock arrival SS / FF     354.9 / 195.1 ps   351.3 / 192.9 ps
=============================  =================  =================

The two shorts of ``bank-route-16`` were of the kind seen before, an M4
wire into an SRAM's own obstruction beside its pin:
``g_sram[1].u_port.write_data[109]`` (32.43, 64.51 um, as in
``bank-route-15``) and ``net7017`` at ``g_sram[4]`` (112.84, 91.73 um).
``bank-route-17`` routed without any.

The holds left in ``bank-route-17`` are inside the queue, between entry
registers whose clocks are 30 to 80 ps apart (``u_queue.g_entry[20]``
``storage[33]``, -4.9 ps at FF), and the setup miss is the forwarding loop
again.

Timing ECO
----------

The stage (flow/eco.tcl) repairs slew and capacitance, sizes for setup
without buffering at 925.9 ps and then at 892.9 ps with the cells of
near-critical hold paths kept, repairs hold, removes cells that drive
nothing, legalises with the untouched cells locked, and unroutes the nets
of every changed cell and of the cells within 2 um of one. Its route is a
session of its own.

``bank-eco-1``, round 1 on ``bank-route-17`` (reports/9_eco.txt, timing on
the extraction of the routed database, estimates on the nets it changed):

=======================================  ========  =======  =======  =======
step                                     setup     TNS      hold SS  hold FF
=======================================  ========  =======  =======  =======
before                                   -8.8      -9.4     -2.9     -4.9
after slew and capacitance repair        -0.6      -0.6     -2.9     -4.9
after setup sizing at 925.9 ps           +0.8      0.0      -2.9     -4.9
after sizing at 892.9 ps                 +7.4      0.0      -2.9     -5.2
after hold repair                        +7.4      0.0      +8.5     +4.2
=======================================  ========  =======  =======  =======

It added 88 cells, resized 32 and moved none (0.58% of 20,660 instances),
and removed five clock tree buffers that drove nothing
(``clkbuf_leaf_0_core_clk``, ``_4``, ``_5``, ``delaybuf_0_core_clk`` and
``_1``). WNS at 892.9 ps went from -41.8 to -17.7 ps. 2,481 nets lost their
wires, 2,215 of them beside changed cells.

The route failed. After its second iteration the router stopped with
``DRT-1231`` (no access point on ``u_queue.g_entry[11].storage[34]`` SI, a
pin of a net that the round had not unrouted). The stage removed that net's
wires and ran the router again in the same session, which then held 413
violations (shorts, end-of-line keep-outs and spacing, spread over the bank)
through all its 64 iterations:

::

    round 1 router violations: 0 before, 413 after

The trial on ``bank-route-16`` met the same stop, on the pin of ``net7017``
at ``g_sram[4]``, the net of one of its two shorts, and was stopped by hand
in the router's second attempt. Its hold repair had left the read request
misses at -16.1 ps, which led to the budget above.

The route step now writes the database back after such a stop and starts
the router in a new session (commit d5b018e). ``bank-eco-2`` ran the same
round on ``bank-route-17`` that way: the repair repeated ``bank-eco-1``
exactly, the first router session stopped on the same pin, and the second
went 5,620, 407, 193, 39 and 0 (57 minutes for both sessions at six
threads, on a loaded machine). Timed again on its own extraction, and then
in the final stage with fill:

::

    round 1 router violations: 0 before, 0 after
    round 1 after: setup WNS 8.5 ps, TNS 0.0 ps (SS); hold WNS 8.5 ps (SS),
      0.4 ps (FF); setup WNS at 892.9 ps -15.0 ps
    func slow: setup WNS 8.5 ps, TNS 0.0 ps, hold WNS 8.5 ps, TNS 0.0 ps
    func fast: setup WNS 50.8 ps, TNS 0.0 ps, hold WNS 0.4 ps, TNS 0.0 ps

The final stage reports no slew or capacitance violator, and the mean
register clock arrival is 351.2 ps slow and 192.9 ps fast. The stage is
therefore on at the bank (``ECO_REPAIR`` 1) and left out at the top, where
it has not been run. The sign-off of this database has not been run.

The top on bank-route-16
------------------------

``top-route-4`` rebuilt the top on ``bank-route-16`` with the flow of
22a6d98. Its tree stage repeated ``top-route-3`` (setup -6.2 ps and
hold -14.1 ps). Global route read -101.4 ps of setup at SS
(TNS -31,747 ps) and -8.0 ps of hold, with the input ``rdo_tready`` to the
readout data registers worst: the core clock reaches the top's registers
about 950 ps after its pin at SS, and the derates on that insertion cost a
port path about 95 ps. The run was stopped in the router's first iteration
to leave the machine to the bank, since the top has to be rebuilt on
``bank-route-17`` in any case.

Sign-off of bank-route-17
-------------------------

``signoff run signoff/occ_bank.toml -j 4`` on ``bank-route-17`` (43 minutes,
7.0 GB in its largest process): SIGNOFF FAIL with 25 checks passing, LVS,
DRC, clocks, electrical, power and IR among them. Routing failed only on its
pending row, which no longer applied (the router left no violation) and is
removed. Open are slack and the record::

    fail setup/func/SS: -0.008791 ns, u_queue.write_pointer[3] to
         u_queue.g_entry[3].u_gate.u_icg/ENA; 2 of 5619 endpoints miss
    fail hold/func/FF: -0.004864 ns, u_queue.g_entry[12].storage[33] to
         u_queue.g_entry[20].storage[33] SI; 12 of 5619 endpoints miss

Static drop is 0.29% on VDD and 0.30% on VSS (bank share 0.5%), at 54.1 mW.
The lock check was not applicable in this run, which was made from a
second checkout without the locked limits beside it.

Not done
--------

- The sign-off of ``bank-eco-2``. Its hold margin at FF (+0.4 ps) is
  thin, and flat timing of the hierarchy, which can read a block's hold
  a few picoseconds worse than the block alone, has not been run on it.
- No ECO round at the top, no sign-off of the top, and no flat timing on
  these runs.
- The top was not rebuilt on ``bank-route-17``.
