Bank placement, first full-size runs
====================================

Run ``bank-place-1``: ``make bank-place THREADS=4`` on the RTL of commit
1b958dc (``QUEUE_DEPTH`` 24) with the flow scripts as committed in 03d0391.
Figures are from ``build/occ_bank/reports/5_gpl.txt`` and ``6_dpl.txt``,
timed at the SS corner with ideal clocks, 5% derates, 10% on the SRAM and
27.8 ps setup uncertainty.

The first global placement missed the period on the bank's port paths. An
output register fed its port through a buffer chain across the bank, and the
port budget leaves 15% of the period inside (111 ps at 925.9 ps).

::

    period 925.9 ps: WNS -135.5 ps, TNS -4754.5 ps, hold WNS -8.0 ps
      -163.6   rcy_busy$_SDFFE_PN1P_/QN      rcy_busy          6
      -105.7   rsp_data[28]$_SDFF_PN0_/QN    rsp_data[28]      4

We weighted the port nets in timing-driven placement, buffered the ports and
moved each port register and its inverter next to its pin buffer
(``flow/port_registers.tcl``). After detailed placement only ``rcy_busy``
missed, because its register also drives the clear engine's own loads.

::

    period 925.9 ps: WNS -42.0 ps, TNS -42.0 ps
      -42.0    rcy_busy ... rcy_busy (out)
    period 892.9 ps: WNS -47.0 ps, TNS -50.1 ps
      -47.0    rcy_busy ... rcy_busy (out)
      -3.2     head_entry[42] ... u_queue.count[4]/D   depth 16

=============================  ================  ==================
figure                         global placement  detailed placement
=============================  ================  ==================
WNS at 925.9 ps                -135.5 ps         -42.0 ps
TNS at 925.9 ps                -4754.5 ps        -42.0 ps
WNS at 892.9 ps                -140.5 ps         -47.0 ps
hold WNS (ideal clocks)        -8.0 ps           -9.4 ps
cells (taps and end caps)      11,416 (3,540)    11,417 (3,540)
utilization                    52.2%             52.2%
SLVT share                     0.0%              1.9%
=============================  ================  ==================

The bank core is 188.0 x 134.2 um inside a die of 192.3 x 138.5 um. The
eight SRAMs stand as four face-to-face pairs (MY, R0) with 13.55 um pin
channels. Commit 88a7609 then gave ``rcy_busy`` a register of its own beside
the pin. Hold, clock tree and routing were not run here, and routing
congestion in the two busy pin channels was not judged.

Run ``bank-place-2`` repeated the stages on the RTL of commit fa9446d
(``rcy_busy`` port register) with the flow of commit f5dc9c2, except that
commit's change to detailed placement, which came after this run.

::

    period 925.9 ps: WNS 0.4 ps, TNS 0.0 ps, hold WNS -9.5 ps
      0.4      rsp_data[34]$_SDFF_PN0_/QN    rsp_data[34]                   6
    period 892.9 ps: WNS -23.9 ps, TNS -39.8 ps
      -23.9    g_sram[0].u_port.update_word[6]$_DFF_P_/QN   u_queue.count[4]$_SDFF_PN0_/D   15

It gave 11,398 logic cells and 3,540 taps and end caps at 52.2%
utilization, with 1.9% SLVT. The worst path at 892.9 ps is logic depth in
the queue's count update.
