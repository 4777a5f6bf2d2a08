Ilmenite-OCC interface
======================

Ilmenite-OCC keeps a world-aligned occupancy volume of 128 x 128 x 4 voxels.
Each voxel holds eight signed 4-bit class log-odds. This note gives what is
seen at the ports and registers of the top level ``ilmenite_occ`` and of the
bank partition ``occ_bank``, fully enough to verify the block from it.

Edges are rising edges of ``core_clk`` unless another clock is named. A
transfer on a valid/ready interface happens at an edge at which both are 1.
"Edge t" is the edge of a transfer, and "edge t + n" the n-th edge after it.

Top-level ports
---------------

=============  ===  =====  =========  =====  ====================================================
port           dir  width  clock      edge   use
=============  ===  =====  =========  =====  ====================================================
core_clk       in   1      \-         west   core clock, 1.08 GHz
core_rst_n     in   1      async      west   core reset, active low
upd_tvalid     in   1      core_clk   west   update stream valid
upd_tready     out  1      core_clk   west   update stream ready
upd_tdata      in   256    core_clk   west   four 64-bit lanes, or a header in lane 0
upd_tkeep      in   32     core_clk   west   byte keep, eight bits per lane
upd_tuser      in   1      core_clk   west   1 marks a scroll header
rdq_tvalid     in   1      core_clk   east   readout request valid
rdq_tready     out  1      core_clk   east   readout request ready
rdq_tdata      in   30     core_clk   east   x in [14:0], y in [29:15]
rdo_tvalid     out  1      core_clk   east   readout data valid
rdo_tready     in   1      core_clk   east   readout data ready
rdo_tdata      out  256    core_clk   east   word (x, y) in [127:0], word (x ^ 1, y) in [255:128]
rdo_tuser      out  2      core_clk   east   bit i: word i carries the prior
reg_clk        in   1      \-         west   register clock, 100 MHz
reg_rst_n      in   1      async      west   register-port reset, active low
reg_req        in   1      reg_clk    west   four-phase request
reg_ack        out  1      reg_clk    west   four-phase acknowledge
reg_we         in   1      reg_clk    west   1 for a write
reg_addr       in   6      reg_clk    west   word address
reg_wdata      in   32     reg_clk    west   write data
reg_rdata      out  32     reg_clk    west   read data, valid while reg_ack is 1
cam_clk        in   1      \-         north  camera-bus clock, 1.0 GHz
cam_rst_n      in   1      async      north  camera-bus reset, active low
cam_in_valid   in   1      cam_clk    north  camera feature bus in
cam_in_data    in   512    cam_clk    north  camera feature bus in
cam_out_valid  out  1      cam_clk    south  camera feature bus out
cam_out_data   out  512    cam_clk    south  camera feature bus out
scan_en        in   1      \-         west   scan shift enable
test_mode      in   1      \-         west   bypasses the reset synchronizers
scan_in        in   6      per chain  west   chains 0 to 3 core, 4 cam, 5 reg
scan_out       out  6      per chain  west   chains 0 to 3 core, 4 cam, 5 reg
=============  ===  =====  =========  =====  ====================================================

The three clocks are asynchronous to each other. In functional mode
``scan_en`` and ``test_mode`` are 0.

Volume and mapping
------------------

A voxel is addressed by world x and y (15 bits each, wrapping) and z (0 to
3). The window is the set of columns with ``(x - ox) mod 2^15 < 128`` and
``(y - oy) mod 2^15 < 128``, where (ox, oy) is the origin. The physical
column is ``(x[6:0], y[6:0])``, so the index is toroidal. Column (x, y) is
held in bank ``x[2:0] ^ y[2:0]``, SRAM ``x[5:3] ^ y[5:3]``, word
``{x[6], y[6:0]}``.

A word is 128 bits and holds the four voxels of one column, voxel z in bits
``[32z + 31 : 32z]``. A voxel holds class c in bits ``[4c + 3 : 4c]`` as a
signed 4-bit log-odds (-8 to +7).

After reset the origin is (0, 0), PRIOR is 0 and every voxel holds 0.

Update stream
-------------

A beat with ``upd_tuser`` = 0 carries four lanes, lane i in
``upd_tdata[64i + 63 : 64i]`` with keep bits ``upd_tkeep[8i + 7 : 8i]``.

===========  ================================================
lane bits    content
===========  ================================================
[14:0]       world x
[29:15]      world y
[31:30]      z
[63:32]      delta, class c in bits [32 + 4c + 3 : 32 + 4c]
===========  ================================================

- A lane whose eight keep bits are all 1 is present. A lane whose keep
  bits are all 0 is absent and has no effect.
- A lane with mixed keep bits is malformed. It is dropped and counts in
  MALFORMED_COUNT.
- A present lane outside the window (at the origin that stands when the
  lane is taken, see below) is dropped and counts in DROP_COUNT.
- A present lane inside the window counts in UPD_COUNT and fuses its
  delta into the voxel: for each class, ``v = sat(v + d)``, clamped to -8
  and +7.

Saturating addition does not commute, so updates take effect in stream
order: beat order, then lane 0 to lane 3. Two lanes of one beat to one
voxel therefore apply lane 0 first. The block keeps this order for every
voxel.

Scroll headers
--------------

A beat with ``upd_tuser`` = 1 is a header. Lane 0 carries the new origin in
its x and y fields. ``upd_tkeep`` and the other bits are ignored. For a
header the block computes dx = (new ox - old ox) and dy likewise, as signed
15-bit values (-16384 to +16383). On each axis it recycles
``min(|d|, 128)`` slabs. For d > 0 they are the physical indices
``old[6:0], old[6:0] + 1, ...`` (mod 128), for d < 0 the indices
``new[6:0], new[6:0] + 1, ...``. An x-slab is every column with that
physical x, a y-slab every column with that physical y. A recycled voxel
takes the prior value of the recycle in all eight classes.

- The prior of a recycle is the value that PRIOR holds in the cycle in
  which the header is transferred on ``upd_``. A write made in the core at
  that same edge is not included. So a PRIOR write acknowledged before the
  transfer is always used, and one requested after it is never used, even
  while the header still waits in the input stage. For a write whose
  request and acknowledge lie on either side of the transfer the order is
  free.
- Updates ahead of the header in the stream are applied before the slabs
  are recycled, and are lost where they fall in a recycled slab. Updates
  behind the header are checked against the new origin and applied after
  the recycle.
- A header with zero step changes nothing but counts as a header.
- Steps of 128 or more recycle the whole volume on that axis. The most
  negative step, -16384, recycles 128 slabs.
- A header is not taken while an earlier recycle is still pending. The
  beat waits in the input stage, and ``upd_tready`` falls once the
  two-entry input buffer is full.
- SLAB_COUNT counts one per slab per axis. It counts a slab when its clear
  command is issued to the banks, before its words are written. STATUS
  bit 1 tells when the recycle is done.

Readout
-------

A request on ``rdq_`` names column (x, y). The response beat holds word
(x, y) in ``rdo_tdata[127:0]`` and word (x ^ 1, y) in ``rdo_tdata[255:128]``.

- ``rdo_tuser[0]`` is 1 when word (x, y) is outside the window, or lies in
  a slab whose recycle is still pending. That word then carries, in every
  voxel and class, the prior of the most recent header that recycled at
  least one slab, up to the origin that the readout was checked against
  (0 after reset). This is the value taken at that header's transfer, for
  words outside the window and pending words alike. A PRIOR write made
  since then is not seen until a later header recycles with it.
  ``rdo_tuser[1]`` is the same for word (x ^ 1, y).
- Responses come in request order.
- Latency is fixed: for a request transferred at edge t, ``rdo_tvalid``
  of its beat rises after edge t + 8 if no earlier beat is waiting, so with
  ``rdo_tready`` held at 1 the beat is transferred at edge t + 9. That is
  nine cycles from the accepted request, the limit.
- The output buffer holds ten beats. ``rdq_tready`` is 0 whenever one more
  request could not be held with every request in flight. With
  ``rdo_tready`` held at 1, ``rdq_tready`` stays 1, except for pauses
  while banks report that a clear or an update has waited 16 cycles for its
  SRAM. Each report of one bank stops acceptance twice for two cycles,
  three cycles apart. Reports of several banks can join into one longer
  pause, which ends within 16 cycles.
- READ_COUNT counts transferred requests.

A readout returns, for each word, the result of a prefix of that word's
updates and recycles in stream order. It includes every update and recycle
transferred on ``upd_`` before the block became quiet (no update in any
queue or pipeline) and before edge t, and none transferred at edge t or
later. Between the two the order is free, but a later readout of the same
word never returns an earlier prefix.

An idle block with no recycle pending is quiet at most 128 core cycles
after the last transfer on ``upd_`` or ``rdq_``. Under continuous traffic a
readout includes every update and recycle transferred more than 16,100
core cycles before its request. The Ilmenite-OCC specification derives
this bound (section Readout age).

Around a header, a readout is checked against either the old or the new
origin. Each readout uses one origin for both words, and once a readout has
used the new origin every later one does. A readout checked against the new
origin never returns data of a column that left the window: such a word
reads with tuser 1 and the prior until its recycle is done.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``.

1. The host drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds them stable until ``reg_ack`` is 1.
2. The block makes the access in the core domain and raises ``reg_ack``.
   For a read, ``reg_rdata`` is valid while ``reg_ack`` is 1.
3. The host lowers ``reg_req``, and the block then lowers ``reg_ack``.
4. The host starts a new access only after it sees ``reg_ack`` at 0.

``reg_ack`` rises at the fourth ``reg_clk`` edge after ``reg_req`` rises,
and falls at the fourth edge after ``reg_req`` falls. An access requested
within three edges of a register-port reset release takes up to three
edges more.

Register map (word addresses):

=====  ===============  ======  =============================================
addr   name             access  content
=====  ===============  ======  =============================================
0      ID               RO      0x494C4D01
1      PRIOR            RW      eight signed 4-bit prior log-odds, class c in
                                bits [4c + 3 : 4c], reset 0
2      ORIGIN           RO      current origin, ox in [14:0], oy in [29:15]
3      STATUS           RO      bit 0 initial clear busy, bit 1 recycle
                                pending (below)
4      UPD_COUNT        RO      lanes taken inside the window (counted when
                                taken, before they are written)
5      DROP_COUNT       RO      lanes dropped outside the window
6      MALFORMED_COUNT  RO      lanes dropped for mixed keep bits
7      SLAB_COUNT       RO      slabs whose clear command is issued
8      READ_COUNT       RO      readout requests taken
=====  ===============  ======  =============================================

- STATUS bit 1 (recycle pending) is 1 from a header's take until the east
  end uses its origin and every slab of it is recycled, so also for at
  most 16 core cycles after a header with zero step is taken.
- A lane is taken, and counted in UPD_COUNT, DROP_COUNT or
  MALFORMED_COUNT, when its beat leaves the input buffer. A beat that is
  alone in the buffer after its transfer leaves it one core cycle later,
  or two when the beat ahead of it has three or four lanes in one bank,
  provided that the bank queues have room and no header is being turned
  into clear commands.
- Bits not listed read 0. Unmapped addresses (9 to 63) read 0 and ignore
  writes. Writes to RO registers are ignored.
- Counters are 32 bits and wrap. A counter read returns a value that
  includes every event more than 16 core cycles before ``reg_req`` rose.
- ORIGIN changes when a header is taken.

Camera feature bus
------------------

``cam_out_valid`` repeats ``cam_in_valid`` exactly two ``cam_clk`` edges
later. ``cam_out_data`` repeats ``cam_in_data`` two edges later for every
beat with ``cam_in_valid`` at 1, and holds the last valid beat otherwise,
because the output stage loads only behind a valid first stage. The bus
touches no other part of the block.

Resets
------

Every reset is active low, asserted asynchronously and released
synchronously inside the block by a two-stage synchronizer.

=============  ===================  ==================================================
reset          minimum low time     what it clears
=============  ===================  ==================================================
core_rst_n     24 core_clk cycles   the volume (to 0 by the initial clear), PRIOR,
                                    origin, counters, queues, pipelines, output buffer,
                                    the core side of the register port
cam_rst_n      4 cam_clk cycles     both camera-bus stages (valid to 0)
reg_rst_n      4 reg_clk cycles     the reg_clk side of the register port
=============  ===================  ==================================================

Each minimum covers the synchronizer, the staged reset pipeline, and one
edge of every clock gate in front of a register with a reset value, since
such a gate opens while its domain's reset is asserted.

The core minimum is longer than its own pipeline needs because of the
register port. When ``reg_rst_n`` falls together with ``core_rst_n``, the
register side drops a request that it has already registered at its
first ``reg_clk`` edge in reset, up to 10 ns later. The core must still be
in reset when it sees the request low, or it would make that access after
release. The request synchronizer takes at most two ``core_clk`` edges to
show the request low, and the staged release takes at least two edges
after ``core_rst_n`` rises, so 20 ns of low time leave a margin. 24 cycles are
22.2 ns at 1.08 GHz and 21.4 ns at 1.12 GHz. If ``reg_rst_n`` falls later than
``core_rst_n`` while both are low, ``core_rst_n`` must stay low for its
minimum after ``reg_rst_n`` fell.

Release keeps the order of assertion. The ready and acknowledge registers
leave reset one edge before the logic behind them, but no transfer is
accepted, no register access is made and no acknowledge is raised until the
last stage has left reset. A write that waited through
the reset therefore lands in a register that is already out of reset.

Core reset alone:

- ``upd_tready`` and ``rdq_tready`` are 0 from the fall of ``core_rst_n``,
  and nothing is transferred on ``upd_`` or ``rdq_`` after it.
  ``rdo_tvalid`` is 0 from the second ``core_clk`` edge of the reset, so a
  beat may still be transferred at the first. Other readouts in flight and
  buffered beats are lost.
- After release, each bank writes 0 to all of its words (256 cycles).
  ``upd_tready`` and ``rdq_tready`` stay 0, and STATUS bit 0 reads 1, until
  every bank is done.
- An access requested two ``reg_clk`` cycles or more before ``core_rst_n``
  falls is made before the reset. One requested less than that before the
  fall is made before the reset or after the release, and one requested
  during the reset is made after the release. No access is made in the
  reset. An access made before the reset keeps its acknowledge and read
  data, so ``reg_ack`` can still rise up to three ``reg_clk`` cycles after
  the fall, in the reset or after it. The reset clears a PRIOR write made
  so.
- The camera bus and the reg_clk side are not affected.

Camera reset alone: ``cam_out_valid`` is 0 from the second ``cam_clk``
edge of the reset until two edges after the first valid input following
release. Inputs at the first two ``cam_clk`` edges after ``cam_rst_n``
rises are not passed. Every valid input from the third edge on comes out
two edges later. Nothing else changes.

Register-port reset alone: ``reg_ack`` and ``reg_rdata`` are 0 from the
second ``reg_clk`` edge of the reset. ``reg_req`` may still be 1 at the
first ``reg_clk`` edge of the reset. A write whose request was registered
at a ``reg_clk`` edge before ``reg_rst_n`` fell is made. A write whose
request is first seen in the reset is not made. The core side finishes an
access that it had started and lowers its acknowledge when it sees the
request low. The host must hold ``reg_req`` at 0 from the second
``reg_clk`` edge of the reset until release, and start a new access only
when ``reg_ack`` reads 0 after release. The first access after release is
served normally.

Core and register-port reset together: every register reads its reset
value after release, PRIOR included. An access in progress when both
resets fell is never made after them, provided that ``core_rst_n`` keeps
its minimum as given above. The host starts again as after a
register-port reset alone.

Where requests meet
-------------------

=============================================  ==============================================
case                                           outcome
=============================================  ==============================================
two lanes of one beat to one voxel             lane 0 first, then lane 1, and so on
updates to one voxel across beats              beat order
update against a recycle of its slab           stream order: an update ahead of the header is
                                               lost in the recycle, one behind it is applied
                                               to the prior
readout against an update in flight            order free within the window given under
                                               Readout, monotonic per word
readout of a leaving column around a header    old origin: old data with tuser 0; new
                                               origin: prior with tuser 1
readout of an entering column around a header  old origin: prior with tuser 1 (outside);
                                               new origin: prior with tuser 1 until its
                                               recycle is done, then its data
PRIOR written while a header waits or          the header keeps PRIOR from the cycle of its
its recycle runs                               transfer, and so do its clears and substituted
                                               words; later headers use the new value
header while a recycle is pending              waits in the input stage, upd_tready falls
header with zero step                          nothing recycled, origin unchanged, STATUS
                                               bit 1 as given under Register port
steps of 127, 128 and more                     127 or 128 slabs on that axis
most negative step (-16384)                    128 slabs, starting at the new origin
15-bit wrap                                    window and step computed modulo 2^15
lane with mixed keep bits                      dropped, MALFORMED_COUNT
unmapped register address                      reads 0, write ignored
counter wrap                                   wraps to 0 after 0xFFFFFFFF
register access against core reset             see Resets
=============================================  ==============================================

Scan
----

Full scan with mux-D flip-flops. Chain i (0 to 3) runs from ``scan_in[i]``
through chain i of the banks in the order ``u_bank_0``, 2, 4, 6, 7, 5, 3,
1, and then through the top's share of core registers to ``scan_out[i]``.
Chain 4 holds the cam_clk registers, chain 5 the reg_clk registers. The
stages of the reset synchronizers and of the register port's request and
acknowledge synchronizers are in no chain. ``test_mode`` = 1 bypasses the
reset synchronizers. Scan flops of ASAP7 have only an inverting output, so
a chain may invert: the shift test compares with the chain's parity.

Bank partition ``occ_bank``
---------------------------

The partition is one master used eight times. Every input is registered at
the first edge inside the bank, and every output comes from a register.

==============  =====  =====  ======================================================
port            dir    width  use
==============  =====  =====  ======================================================
core_clk        in     1      core clock
core_rst_n      in     1      reset, active low, synchronous, already synchronized
qin_valid       in     2      queue write ports; bit 1 only with bit 0
qin_data        in     92     entry k in [46k + 45 : 46k]; entry 0 is older
qcr_valid       out    1      one queue entry left the queue (credit return)
rdq_valid       in     1      readout request
rdq_addr        in     11     {SRAM[2:0], word[7:0]}
rdq_lane        in     1      response lane (0 low half, 1 high half), returned
rdq_marker      in     1      window marker, ordered ahead of a request in the same cycle
rdq_epoch       in     1      epoch of the header behind the marker
rsp_valid       out    1      response valid
rsp_lane        out    1      lane of the response
rsp_data        out    128    response word, all 0 when rsp_valid is 0
rsp_starved     out    1      a clear or an update has waited 16 cycles for one SRAM (pulses)
rcy_done        out    1      one clear command finished (one pulse per command)
rcy_busy        out    1      initial clear in progress (1 from reset)
scan_en         in     1      scan shift enable
test_mode       in     1      test mode
scan_in         in     4      scan chain inputs
scan_out        out    4      scan chain outputs
==============  =====  =====  ======================================================

Queue entry (46 bits):

=======  ==========================  ===================================================
bits     update (bit 45 = 0)         clear command (bit 45 = 1)
=======  ==========================  ===================================================
44       SRAM[2]                     axis (0 x-slab, 1 y-slab)
43:37    SRAM[1:0], word[7:3]        physical slab index [6:0]
36:34    word[2:0]                   low three bits of the other coordinate in this bank
                                     (index[2:0] ^ bank number)
33       z[1]                        epoch of the header
32       z[0]                        0
31:0     delta                       prior
=======  ==========================  ===================================================

An update entry is ``{0, SRAM[2:0], word[7:0], z[1:0], delta[31:0]}``.

A clear command of an x-slab at index p writes, in SRAM s of the bank, the
words ``{p[6], h, p[5:3] ^ s, low}`` for h = 0 and 1. A y-slab at index p
writes the words ``{h, p}`` in every SRAM. Each command writes two words
in each of the eight SRAMs and gives one ``rcy_done`` pulse.

Timing inside the bank:

- A request registered at edge R reads its SRAM at edge R + 4 on a port
  reserved for it, and ``rsp_valid`` is 1 in the cycle after edge R + 5.
- An update reads its SRAM at issue edge e, is captured at e + 1, fused at
  e + 2 and written back at e + 3. It issues only when neither e nor e + 3
  is reserved on its SRAM, or, when it takes its word from an older update
  still in flight, only e + 3.
- A clear command waits until every older update has written back, a
  marker with the command's epoch has been seen since reset, and five edges
  have passed since that marker was registered, so that every readout ahead
  of the marker has read. Clear writes use free edges only.
- While a clear command is writing, an update to any SRAM that still has an
  unwritten word of that command waits. Otherwise a run of forwarded
  updates in one SRAM could hold the clear off for ever.
- A bank whose clear or update has waited 16 cycles for one SRAM gives two
  one-cycle pulses on ``rsp_starved``, three cycles apart. Each pulse stops
  readout acceptance at the top for two cycles. An update that reads needs
  free edges e and e + 3, and the two pauses free edges f, f + 1, f + 3 and
  f + 4 of the SRAM, so a single pause could never let it issue.
- ``qcr_valid`` pulses once for each entry that leaves the queue storage.
  An entry leaves it when it moves into the head register, so the bank holds
  ``QUEUE_DEPTH`` entries plus the head.
- Every header, zero step included, toggles the epoch and sends one
  marker to every bank. The scheduler takes no header until the east end
  has switched to the previous one, so a bank never holds clear commands of
  two headers whose markers it has not seen.
- After reset the bank writes 0 to all 2,048 words, all SRAMs in parallel,
  and holds ``rcy_busy`` at 1 until that is done.
