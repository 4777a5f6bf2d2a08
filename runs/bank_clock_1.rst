Bank clock tree and port windows
================================

Runs ``bank-clock-a`` to ``bank-clock-e``: the bank's clock-tree stage
(``flow/cts.tcl`` with its repairs) rebuilt on the placed bank of
``bank-place-2``. Run ``bank-route-2`` placed the bank again with the SRAM
pin channels kept free (below) and went through the tree to global route,
and ``bank-clock-h`` rebuilt its tree with flattened gate branches. Slow
corner for setup, the worse corner for hold, 925.9 ps.

The first tree (``bank-route-1``) had a mean register arrival of about
375 ps at the slow corner. The tree builder balances each clock gate's
subtree against the ungated registers by chains of delay buffers (five
BUFx12 on the ungated branch, about 200 ps, and three on some gated
branches), and every gated branch had three levels below its gate. The SRAM
clock pins, hung two levels above the leaves, were clocked at 440 to 480 ps,
up to 100 ps after the registers, which gave hold misses of up to 105 ps at
the SRAM inputs.

The port windows set the real limit. An input's budget counts from the mean
arrival, so a register on a port path sees, within the bank's share of the
period, the setup and hold times, 27.8 + 8 ps of uncertainty, and the 5%
early and late derates on the part of the tree that it does not share with
the reference register::

    window = share - uncertainty - (setup + hold) - 2 x 0.1 x latency
    15% at 375 ps: 138.9 - 35.8 - 34 - 75 = -6 ps
    15% at 320 ps: 138.9 - 35.8 - 34 - 64 = +5 ps
    30% at 320 ps: 277.8 - 35.8 - 34 - 64 = +144 ps

With a 15% share no tree of this depth leaves room for the hold buffers, and
hold repair stopped at the first input (RSZ-0064, only 4 to 36 buffers
inserted) because every buffer broke setup. We kept 15% for outputs and gave
the queue write 30% inside the bank, since its slice registers stand beside
the pins, and the read request 20%.

======================================  ===========  ===========  ============
run (tree options)                      setup (ps)   hold (ps)    mean (ps)
======================================  ===========  ===========  ============
bank-route-1 (BUFx12, as committed)     -40.1        -111.1       375
bank-clock-a (-balance_levels)          -60.5        -113.8       375
bank-clock-b (BUFx4f/x8/x12, 30 sinks)  -23.7        -93.0        375
bank-clock-d (port balancing, SRAMs     -42.8        -113.8       374
by estimated arrival)
bank-clock-e (d with BUFx4f/x8/x12)     -9.0         -98.2        386
bank-route-2 (d, new placement)         -100.3       -53.2        322
bank-clock-h (route-2, flat gates)      -6.6         -20.0        333
======================================  ===========  ===========  ============

``bank-clock-c`` (b with ``-balance_levels``) gave the figures of b.

``-balance_levels`` and ``-delay_buffer_derate`` (0 and 0.5, stopped after
the tree showed the same chains) changed nothing; the chains come from the
builder's balancing of clock-gate subtrees, which these options do not
reach.

The tree stage now removes buffers from the ungated chain until the port
registers below it meet the mean arrival, and hangs each SRAM pair on the
ungated tree net whose arrival plus the repeated wire to the pair (0.7 ps/um
and one buffer, both estimates) comes nearest the mean. On the placement of
``bank-place-2`` the port registers below the chain already sat 16 ps after
the mean, so no buffer was removed there.

The new placement shortened the tree to 322 ps, but a clock gate's enable
then missed by 100 ps. The gate was clocked about 140 ps ahead of its
registers, with two or three buffer levels between it and them, and the
gate's own setup time at the slow corner is 75 ps::

    -100.3  g_sram[3].u_port.write_back$_SDFF_PN0_/QN -> u_queue.u_head_gate.u_icg/ENA  (depth 25)

The tree stage now gives each gate with up to 64 registers a single buffer
for them (``flow/occ_bank/clock.tcl``), which took the miss to -6.6 ps on the
same placement. The remaining hold misses were at the reset and read-request
inputs, which then still had a 15% share. The reset now has 30% like the
queue write.

Global route of ``bank-route-2`` reached zero overflow with a 10% reserve
in 9.5 minutes, and then stopped on one overflow at (79.2, 43.9) um, the
mouth of the second channel, when repair rerouted its nets. The bank now
keeps an 8% reserve. The SRAM clock estimate was 140 ps short in that run,
because the pair's buffer is moved below its channel and drives the 84 um
run to the pins alone, so that run now counts as 160 ps with its buffer.
