Ilmenite-OCC design review
==========================

The plan was reviewed by reading only, against the requirements and the plan
itself, with concrete cases worked through it step by step. Every row below is
a fault shown by its failing case, and the specification now carries the fix.
R11 and R12 were found the same way while the main sizes were derived.
R17 to R19 were found by reading the specification against the
requirements, and each was then run as a directed test on the RTL. R20 came
from the timing of the first clock tree of the top, and R23 from the timing
of the routed top. R24 was found by the review of the first fix for R23,
made in the same way as that of the plan. R25 came from the global route of
the top. Its fix was reviewed in the same way, by reading the change against
the requirements and the specification and by directed and random
simulations of its corner cases, and the review showed no functional fault.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 30 19

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Request (0, 0) read banks 0 and 1 at edge 3, but SRAM 0 of bank 0 had a
       write-back there, so its half came a cycle late and met the lower half
       of request (2, 0) on one OR-bus lane. A second request to one bank also
       overwrote the first in the bank input register.
     - serious
     - Every readout reads its SRAM on a reserved edge, edge 6 after
       acceptance, and reaches the FIFO at edge 8 in request order.
     - ``+test=readout`` with readouts into update bursts and recycles. The
       latency and single-driver assertions check every read of every run.
   * - R2
     - Two clear words and write-backs at edges 3 to 5 on one SRAM, with
       three readouts to it, put the third readout into the FIFO 10 cycles
       after acceptance.
     - serious
     - Readouts own reserved edges, and clear writes and update reads take
       the free ones. A bank whose clear or update waits 16 cycles for one
       SRAM pauses readout acceptance at the east end.
     - Bank pipeline model (latency bound, no starvation, no deadlock).
       ``+test=readout`` with a readout every cycle to one SRAM while a
       recycle is pending.
   * - R3
     - A recycle wrote the prior to seven SRAMs while an update wrote back to
       the eighth at the same edge, over one shared write-data bus. A readout
       and an update read on the two SRAMs of one pair needed the pair's only
       2:1 read select.
     - serious
     - Each SRAM has its own write-data select. Updates and readouts have
       separate 8:1 read selects and capture registers.
     - ``+test=workload``, whose recycles meet write-backs.
       ``+test=readout`` with a readout and an update read on the two SRAMs
       of one pair at one edge.
   * - R4
     - After a header with dx = +1, a readout of the leaving column checked
       against the old origin could read after the clear had written the
       prior, or after an update to column ox + 128, and return it as valid
       data.
     - serious
     - The east end sends a window marker to every bank on the read-request
       path. A bank writes no word of the recycle before that marker and the
       readouts ahead of it.
     - Message model. ``+test=readout`` reads the leaving and the
       entering column in every cycle around a header.
   * - R5
     - The clock gates of PRIOR and of the queue pointers opened only on a
       write or a push, so a core reset in mid-traffic left PRIOR at +7 and
       five stale entries in a queue, which were applied after the initial
       clear.
     - serious
     - The gate wrapper opens while its domain's reset is asserted, and the
       minimum reset length counts that cycle.
     - ``+test=reset_alone`` with PRIOR written and the queues not empty.
       Four-state simulation after reset.
   * - R6
     - The host read ID and the core raised its acknowledge. A core reset
       5 ns later cleared the acknowledge and the read data after the first
       synchronizer stage had sampled the acknowledge, so ``reg_ack`` rose
       with ``reg_rdata`` at 0 or with mixed bits.
     - serious
     - The core-side acknowledge and read-data registers are reset only
       while the synchronized request is low, and no acknowledge is raised
       while the core is in reset.
     - ``+test=reset_register`` with a core reset in every cycle of a
       register read and of a register write.
   * - R7
     - With ``upd_tvalid`` and ``upd_tready`` at 1 and ``core_rst_n``
       falling just after edge t, the beat was taken at edge t + 1, the edge
       at which the skid buffer was cleared.
     - minor
     - Resets are staged. Ready and acknowledge registers enter reset one
       cycle ahead of the logic behind them. That still left the beat at the
       first edge after the fall, so the port readies are now also gated by
       the synchronizer's output and fall with ``core_rst_n`` itself.
     - ``+test=reset_together`` with each reset alone and together, asserted in
       every phase of an accepted beat, and an assertion that no handshake
       completes into logic at its reset edge.
   * - R8
     - A beat whose four lanes hit one column filled one bank at two entries
       a cycle, while updates to one SRAM issued at 0.5 a cycle.
     - minor
     - The sustained workload is stated (uniformly random, every lane
       present). An update whose word is in flight skips its SRAM read, so
       runs to one word issue one a cycle.
     - ``+test=same_word``, which reports its rate and fails when a run to
       one word in any bank is taken at less than 0.9 a cycle.
       ``+test=workload`` measures the sustained rate.
   * - R9
     - Scaled from measured ASAP7 blocks, a 50 um bump array with VDD and
       VSS alternating dropped about 2.6% to 5.4% at the top against a share
       of 2.0%, while a bank needs far less than 1.0%.
     - serious
     - The split is 0.5% in a bank and 2.5% at the top. Bumps are at 35 um
       pitch in a checkerboard and feed the grid over their 16 um pads. Wide
       M8 and M9 straps run through every bump and along each SRAM row.
     - The top's IR check on the grid of the first floorplan.
   * - R10
     - At 892.9 ps the 650 um spine transit left about 387 ps of wire.
       Repeated M4 takes about 480 ps there with derate, and an ECO of 3% of
       the top's instances cannot repair a whole bus.
     - serious
     - Full-length spine nets route on M6 (about 360 ps). Bank inputs are
       registered within 15% of the period of the pin. Spine transit must
       close at 892.9 ps on the routed ``base``.
     - Placed and routed timing of the spine paths, reported at 892.9 ps.
   * - R11
     - The host requests column (0, 0) in every cycle, so SRAM 0 of banks 0
       and 1 has a readout at every edge. An update to column (0, 64) waits
       for SRAM 0 of bank 0. After 16 cycles the east end pauses for two
       cycles, which frees edges f and f + 1 only. The update needs its read
       edge e and its write-back edge e + 3 both free, so it never issues.
       The bank queue fills and ``upd_tready`` stays low for as long as the
       readouts go on.
     - serious
     - The bank pulses its flag twice, three cycles apart. The two pauses of
       two cycles free edges f, f + 1, f + 3 and f + 4, so the update reads at
       f and writes back at f + 3.
     - Bank pipeline model with an update waiting under a readout at every
       edge. ``+test=pauses`` reads one column pair in every cycle, and also
       random words of one SRAM, while updates go to other words of that
       SRAM, and bounds the ``upd_tready`` stall at 160 cycles.
   * - R12
     - The bank outline of 180 x 149 um is narrower than its own SRAM row.
       Eight SRAMs of 16.72 um and four pin channels of 12 to 14 um need
       181.8 to 189.8 um, so the first floorplan would overlap macros or
       squeeze a channel below its track count.
     - minor
     - The width is set by the row (186 um with 13 um channels) and the
       height by the area at 52% (144 um), which makes the die 800 x 378 um.
       Bank pins of each bus sit on the half of the edge that faces its far
       end, which keeps the longest spine run at about 620 um.
     - The first floorplan run (legal macro placement, bank utilization) and
       the floorplan check in CI. Spine timing as for R10.
   * - R13
     - A header with zero step toggled the epoch but sent no marker. The next
       header, with step +1, carried the epoch that the banks held from reset,
       so its clear wrote the prior into the leaving column before the east
       end had changed the origin. A readout of that column against the old
       origin then returned the entering column's prior with tuser 0. Found
       by the message model.
     - serious
     - Every header, zero step included, toggles the epoch and sends a
       marker. The scheduler takes no header until the east end has switched
       to the previous one, and a bank clears only after a marker with the
       command's epoch has been seen since reset.
     - ``+test=recycle`` (zero step followed by +1, with readouts around it).
       The RTL's variant is not held by the model, which keeps the variant
       in which only headers with a nonzero step send a marker.
   * - R14
     - A clear ready to write, and a run of younger updates to one word of
       the same SRAM outside the slab. Each forwarded update owns its
       write-back edge, so the clear found no free edge for as long as the
       run lasted, and the readout pause cannot help. Found by the bank
       pipeline model.
     - serious
     - While a clear is writing, updates to any SRAM that still has an
       unwritten word of that clear wait.
     - Bank pipeline model (fixed pattern, not part of ``make model``).
       ``+test=clears`` in every bank, with the run starting behind the
       header and with the run already going when the header comes. STATUS
       must show the one-slab recycle done 160 cycles after the header.
   * - R15
     - Readouts to one column pair every cycle with update bursts on the same
       SRAMs. Both banks of the pair report starvation, and their pauses join,
       so ``rdq_tready`` stayed low for 7 cycles with ``rdo_tready`` high,
       where the interface allowed two. Found by the testbench.
     - minor
     - The interface now allows pauses of several banks to join, each ending
       within 16 cycles. No change to the design.
     - ``+test=readout`` asserts the pause bound.
   * - R16
     - First placement of the top at 892.9 ps. The lane bus from the west
       register crossed about 600 um of spine and then four levels of the
       slice's select into the bank pin, and missed by 146 ps. R10 counted
       the wire but not the select.
     - serious
     - Each slice output is registered beside its bank. The spine cycle then
       holds the wire and the select, and the bank's own input path gets the
       next cycle.
       Updates reach the bank one cycle later, which the queue credits absorb.
     - Placed timing of the top at 892.9 ps (run records).
   * - R17
     - A ``reg_clk`` edge registers a PRIOR write, and both resets fall
       0.5 ns later at their minimum lengths. The register side drops the
       request only at its second edge in reset, 10 to 20 ns later, but the
       core left its 8-cycle reset after about 10 ns, saw the request still
       high and made the write. PRIOR read the written value after both
       resets.
     - serious
     - The core minimum is 24 cycles (at least 20 ns at either clock), so
       the core sees the request low while it is still in reset. No RTL
       change. The host lowers ``reg_req`` by the first edge of its reset.
       Since the reset mend of the port readies, the register side drops
       the request at its first edge in reset.
     - ``+test=reset_together`` asserts both resets at minimum length at 20
       offsets after a PRIOR write is registered, with the host dropping the
       request one edge into the reset, and reads PRIOR as 0 each time.
       It failed at 0.3 ns on the 8-cycle minimum.
   * - R18
     - Release is staged like assertion, so the acknowledge logic leaves
       reset one edge before PRIOR. A write that waited through the reset
       could be acknowledged at the edge where PRIOR is still being
       cleared, and be lost.
     - serious
     - The specification now states the release order. The access is made
       only when both stages are released, which the RTL already did, so
       the write lands after PRIOR has left reset.
     - ``+test=reset_register`` requests a PRIOR write during a core reset
       and moves the release across the request's arrival in half-cycle
       steps. PRIOR must hold the written value. Passed before any change.
   * - R19
     - PRIOR is A and a long recycle is pending. A header is transferred
       and waits in the input buffer. PRIOR is then written to B and
       acknowledged. The scheduler took the header later and latched B, so
       the new slab read B. The interface allowed either value, but a
       scoreboard counting from the handshake expects A, and which prior a
       substituted word carries was not stated.
     - minor
     - The input stage stores PRIOR in the unused delta bits of the header
       beat at its transfer, and the scheduler takes the prior from there.
       Substituted words, outside the window or pending, carry the prior of
       the last recycling header. The reference model flags any header
       transferred during a PRIOR write.
     - ``+test=recycle`` writes PRIOR while a header waits behind a
       128-slab recycle and reads the new slab. It failed on the old RTL
       (B read, A expected).
   * - R20
     - First clock tree of the top at 925.9 ps. ``rdo_tready`` reached the
       enables of the output, next and slot gates of the readout FIFO
       through one or two gates and missed by up to 358 ps, because a gate
       is clocked about 240 ps ahead of its registers and the port leaves
       60% of the cycle. ``rdq_tvalid`` and ``cam_in_valid`` did the same at
       the request register and the first camera stage, and the late core
       reset reached every gate through the wrapper (-100 ps at the slice
       gates).
     - serious
     - Gate enables come from registered state only. A late port input
       drives a hold select in front of its register, or the register loads
       whenever a transfer is possible. Gates of registers without a reset
       take no reset. The first camera stage is ungated. Behaviour at the
       ports is unchanged.
     - All bench runs, with ``rdo_tready`` random against a full FIFO.
       A query of the synthesized netlist finds no input port in the
       enable cone of a core_clk or cam_clk gate, and only
       three gates (PRIOR, register read data, east window state) with the
       late reset in an enable cone. Timing after the next clock tree.
   * - R21
     - Routed bank, ``bank-route-13``. The bank's signal pins sit on the
       south edge every 0.675 um on M5, and its M5 supply pairs run to the
       same edge every 5.4 um, so every eighth ``qin_data`` pin fell on the
       track beside a VSS strap. The router kept 30 shorts and spacing
       faults there, and the top's LVS found VDD and VSS joined to
       ``qin_data[105]`` and ``[111]`` through those pins.
     - serious
     - Each pin keeps two free M5 tracks between it and a strap pair, and
       moves east to the next such track (flow/occ_bank/pins.tcl). Pin
       order and sides are unchanged; a pin moves by at most 0.5 um.
     - ``bank-route-15``: sign-off's LVS of the bank finds no short, and
       the closest pin stands 0.096 um from a strap. The top's LVS on the
       rebuilt bank is pending its sign-off run.
   * - R22
     - Routed bank, ``bank-route-16``. Hold repair stopped at -16.1 ps at FF
       on the read request inputs (``rdq_epoch`` to ``marker_epoch``,
       ``rdq_addr`` to ``request_address``). With a minimum input delay of
       0, counted from a register at the mean clock arrival, the derates on
       the bank's 355 ps insertion left about 19 ps of setup at SS where
       the hold buffers needed about 49.
     - serious
     - The bank counts the read request's hold from 5% of the period, the
       least time the request takes from a register of the top's read stage
       across the spine (constraints, both modes, and the sign-off
       configuration's budget of 5 to 80%). The top times the rest of the
       hold against the bank's view.
     - ``bank-route-17``: the tree meets hold, the router ends with no
       violation, and the bank's sign-off fails only on -8.8 ps of setup and
       -4.9 ps of hold inside the queue. Flat timing of the top on this bank
       is still to be run.
   * - R23
     - Routed top, ``top-unchain-1``, 925.9 ps at SS. ``rsp_valid`` of
       ``u_bank_1`` leaves the bank 455 ps after its clock pin, crosses
       about 350 ps of spine repeaters and, with ``rsp_lane``, gates both
       lanes of the OR bus (fan-out 83 after buffering, about 200 ps of
       wire). The merged bit then went to the ten registers of the output
       FIFO, and setup failed by 39.9 ps on 160 endpoints.
     - serious
     - A readout reads one even and one odd bank, and an idle bank returns
       zero, so each lane is the OR of the even or of the odd banks. The
       delay line that holds the check result carries the parity of the
       request's first bank and picks the lanes. The banks' ``rsp_valid``
       and ``rsp_lane`` are left open. Latency and rate are unchanged.
     - ``bench-4`` (every run, data against the reference model). Routed
       timing of the top with the change is to follow (``top-lanes-1``).
   * - R24
     - The first fix for R23 added an arrival register after the OR bus and
       took it as the one spare cycle of latency. One request into an empty
       FIFO with ``rdo_tready`` at 1: transfer at edge 0, request register
       at edge 0, bank request register at edge 1, bank input register at
       edge 2, capture in the bank at edge 7, arrival register at edge 8,
       ``rdo_tvalid`` from edge 9 and the beat transferred at edge 10. From
       the accepted request that is ten cycles, over the limit of nine.
       The specification's table had put the request register at edge 1,
       so it read eight cycles where the RTL had nine.
     - serious
     - The arrival register was dropped for the fix in R23. The latency
       table now puts the request register at edge 0 and names the bank
       request register at edge 1, and the latency is nine cycles, the
       limit.
     - On every read of every run, the bench fails a beat that is valid
       before cycle 9 and a readout with no beat valid from cycle 9 on
       while the FIFO holds nothing older (``READ_LATENCY``).
   * - R25
     - Global route of the top, ``top-ptrim-1``, 925.9 ps at SS.
       ``rdo_tready`` has 60% of the period inside the block, less about
       95 ps of derate on the clock insertion, and it drove the hold selects
       of the output buffer's 258 next registers and 258 output registers
       (``rdo_tdata``, ``rdo_tuser``). The worst path missed by 125.9 ps,
       and their endpoints (257 and 273) were 530 of the 779 failing
       endpoints and about -30,400 of the -38,200 ps of TNS. Placing the cone at the east edge had made it
       worse (``top-route-5``).
     - serious
     - Two output registers take turns at the port behind a select
       register, and the register not shown is filled from the slots or
       the OR bus. Every load enable in the buffer comes from registered
       state, so ``rdo_tready`` reaches only ``rdo_tvalid``,
       ``output_select`` and ``second_valid`` there. A register whose beat
       is taken loads one edge later at the earliest, so an arriving beat
       must find at most nine held, which the read check's limit of ten
       outstanding requests gives. Port behaviour is unchanged.
     - ``bench-5``: every run, with a check that each beat enters the
       buffer behind at most nine held beats. Coverage and ``mutants-4``.
       The review's simulations ran the old and new buffer side by side
       behind the read check against an ideal ten-beat FIFO (two seeds of
       about 270,000 cycles with mid-traffic resets, no error), and the
       same bench with a credit of eleven failed on a slot overflow. The
       new port path, ``output_select`` through 258 selects to the pins,
       reads 266.3 ps without wires at SS against about 336 ps left of
       the output budget after the derates, and is judged at the global
       route of ``top-pair-1``.
