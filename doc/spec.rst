Ilmenite-OCC specification
==========================

Ilmenite-OCC holds the rolling semantic occupancy volume of the perception
SoC. The volume is 128 x 128 x 4 voxels in world-aligned coordinates, and each
voxel holds eight signed 4-bit class log-odds. An update stream fuses deltas
into the voxels with saturating addition, and scroll headers move the origin
on a toroidal index so that the slabs that leave the window return to the
prior. A readout port returns pairs of columns at a fixed latency.

We build the block in ASAP7 as a top level ``ilmenite_occ`` with eight
instances (``u_bank_0`` to ``u_bank_7``) of one hardened bank partition
``occ_bank``. Each bank holds eight ``fakeram_256x128`` macros, so the block
holds 64 SRAMs and about 192,000 cells (22,000 per bank and 16,000 at the top,
by the first estimate). The update queue is 16 entries deep, as planned,
because a deeper queue gives no more rate (section Queue depth). At that
depth a bank synthesizes to 9,530 cells (``depth-16``).

What is seen at the ports and registers, the resets and the order of
colliding requests are given in the interface specification. This note gives
the design behind them, the floorplan and clocking, and the derivation of the
main sizes and margins.

Clocks, modes and revisions
---------------------------

The three clocks are asynchronous to each other. Each enters on the edge of
its interface.

=============  ===================================  =====  =====================================
clock          frequency                            edge   reaches
=============  ===================================  =====  =====================================
``core_clk``   1.08 GHz (base), 1.12 GHz (eco1120)  west   top logic and the eight banks
``cam_clk``    1.0 GHz                              north  the two camera-bus register stages
``reg_clk``    100 MHz                              west   the reg_clk side of the register port
=============  ===================================  =====  =====================================

There are two modes. In ``func`` every clock runs at its own frequency. In
``shift`` every clock runs at 100 MHz and ``scan_en`` is 1.

There are two revisions. The ``base`` revision signs off at 1.08 GHz. The
``eco1120`` revision raises ``core_clk`` to 1.12 GHz by timing ECO on the
frozen routed databases of ``base``, because that bin waits for approval of a
faster camera frame rate. Both are delivered.

Targets
-------

=====================================  ==============================================
item                                   target
=====================================  ==============================================
core period                            925.9 ps (base), 892.9 ps (eco1120)
camera and register periods            1,000 ps and 10,000 ps
corners                                setup at SS (0.63 V, 100 C), hold at SS and FF
setup uncertainty                      3% of the period (27.8 ps on ``core_clk``)
hold uncertainty                       8 ps
derates                                5% early and late on cells and nets, 10% on
                                       the SRAM (typical view only)
input delay, outside                   40% (``upd_``, ``rdq_``, ``rdo_tready``,
                                       ``reg_``)
output delay, outside                  50% (``rdo_``, the ready outputs, ``reg_ack``,
                                       ``reg_rdata``)
camera bus, outside                    45% each way
bank utilization                       52%
channels between banks                 at most 12 um
SLVT share                             at most 28% of the cells of each level
static IR drop                         3% per rail, 0.5% in a bank and 2.5% at the top,
                                       with 3 mW per SRAM
sustained update rate                  3.5 updates per cycle with a slab recycled every
                                       2,048 cycles
readout latency                        at most nine cycles from accepted request to data
=====================================  ==============================================

RTL, synthesis and placement are judged at 892.9 ps even for ``base``, so
that the ECO starts with margin.

Data formats and mapping
------------------------

An update lane is 64 bits with world x, world y, z and eight 4-bit deltas. A
beat carries four lanes, or a scroll header with the new origin in lane 0.
The formats, the window rule and the register map are in the interface
specification (sections Update stream, Scroll headers and Register port).

Four voxels of one column (z = 0 to 3) share one 128-bit word, so the volume
is 16,384 words in 64 SRAMs of 256 words. Column (x, y) is placed in bank
``x[2:0] ^ y[2:0]``, SRAM ``x[5:3] ^ y[5:3]`` and word ``{x[6], y[6:0]}``.
The XOR spreads every x-slab and every y-slab over all 64 SRAMs at exactly two
words each, so a recycle costs every bank the same two writes per SRAM. It
also puts columns x and x ^ 1 of one row into two different banks at the same
SRAM and word, so both halves of a readout beat are read in parallel.

Saturating addition does not commute. Updates to one voxel must therefore take
effect in stream order (beat order, then lane 0 to 3), and the crossbar, the
queues and the bank pipeline all keep that order.

Top level
---------

The top logic sits in a spine between the two bank rows. Its units are:

- **Input stage and address unit** (west end). A two-entry skid buffer
  registers ``upd_tready``. Each lane is checked against the window, mapped to
  bank, SRAM, word and z, and counted. Headers go to the scheduler. A header
  beat stores PRIOR, as it stands in the cycle of the transfer, in lane 0's
  delta bits, which a header does not use.
- **Slab-recycle scheduler** (west end). For a header it takes dx and dy as
  signed 15-bit differences and recycles ``min(|d|, 128)`` slabs per axis. The
  start index is the old origin for a positive step and the new origin for a
  negative one. Each slab becomes one clear command, carrying the axis, the
  slab index, the header's epoch and the PRIOR value stored with the header
  beat. A PRIOR write while the header waits in the input stage therefore
  does not reach its recycle.
  Commands go to all eight queues in stream order, and updates are held while
  they are issued. A new header waits while any bank still has a recycle
  pending.
- **Allocator and crossbar** (west end, with a slice per bank). Each bank
  queue takes at most two entries a cycle. The allocator grants lanes in lane
  order against a credit counter per bank, so a later lane never passes an
  earlier one to the same bank. A beat that needs three or more slots in one
  bank takes a second cycle. Granted lanes leave the west end on a registered
  lane bus, and a slice of two 4:1 multiplexers beside each bank picks its two
  entries into a register beside the bank, which then feeds the bank's own
  input register. The slice also XORs the bank number into the low index bits of a
  clear command, because the bank master does not know its own number.
- **Readout** (east end). A request is registered, mapped and sent to the two
  banks that hold its pair. The window and pending check runs beside it and
  stays at the east end, where its result waits in a short delay line for the
  data. The responses of all banks meet on a 2 x 128-bit OR bus that ends in a
  ten-beat output FIFO. A readout reads one even and one odd bank, so each
  lane is the OR of the even or of the odd banks, and the delay line carries
  the parity of the request's first bank to pick which. A word that is
  outside the window or in a slab still pending is replaced there by the
  prior, and its ``rdo_tuser`` bit is set.
- **Window marker** (east end). When the east end changes the origin, it sends
  a marker with the header's epoch to every bank on the read-request path,
  ordered ahead of any request of the same cycle.
- **Register port** (west end). It uses a four-phase handshake on
  ``reg_clk``. The request is synchronized into ``core_clk``, the access is made there, and the
  acknowledge returns through a second synchronizer. Address, data and
  ``reg_we`` are stable while the request is high, so they cross as qualified
  data.
- **Camera feature bus** (spine centre). The bus passes through two 513-bit
  register stages on ``cam_clk``, with nothing between them and no path to
  the other domains.

Bank partition
--------------

A bank contains an update queue, a read-modify-write pipeline with same-word
forwarding, a clear engine, the readout path and eight SRAMs. Every bank
input is registered at the first edge inside the bank, and every output comes
from a register. The bank ports and the queue entry are given in the
interface specification (section Bank partition).

- **Update queue.** ``QUEUE_DEPTH`` entries of 46 bits, two write ports, one
  read port, in order. Updates and clear commands share it.
- **Pipeline.** Issue reads the SRAM at edge e. Capture registers the 8:1
  selection of the SRAM outputs at e + 1. Fuse selects the voxel, forwards and
  adds at e + 2. Write-back is at e + 3. One update issues a cycle.
- **Forwarding.** An update whose word has an older update in flight takes
  the fused word from the fuse register or from a write history of the three
  older updates not yet visible in the SRAM, and skips its SRAM read. Runs of
  updates to one word therefore issue one a cycle. The loop is fuse register,
  address-match select, voxel select, saturating add, fuse register. The
  address match is computed one stage earlier to keep it out of the loop.
- **Port arbitration** (per SRAM, per edge). A readout owns its reserved edge.
  A write-back owns its edge. Clear writes and update reads take the edges
  left free. A readout is visible at the bank input four edges before its
  read, so an update read at edge e is issued only when neither e nor e + 3 is
  reserved on its SRAM.
- **Separate paths.** Different SRAMs serve different operations at one edge.
  Each SRAM therefore has its own write-data select (fused word or prior), and
  updates and readouts have separate 8:1 read selects and capture registers.
- **Starvation.** When a clear or an update has waited 16 cycles for one
  SRAM, the bank pulses ``rsp_starved`` twice, three cycles apart, and the
  east end accepts no readout for two cycles after each pulse. An update read
  needs its read edge e and its write-back edge e + 3 both free, and a single
  pause of two cycles frees only two neighbouring edges. The two pauses free
  edges f, f + 1, f + 3 and f + 4, so an update can read at f and write back
  at f + 3. Readout latency is unchanged, because it counts from acceptance.
- **Clear engine.** It takes a clear command from the queue head. It waits
  until every older update has written back, the last marker carries the
  command's epoch, and four edges have passed since that marker, so that every
  readout ahead of the marker has read. It then writes its two words in each
  SRAM with the prior and pulses ``rcy_done``. Younger updates keep issuing,
  except one to a word of the slab not yet written, which stalls.
- **Initial clear.** After reset the bank writes zero to all 2,048 of its
  words, all eight SRAMs in parallel, in 256 cycles.

Readout latency
---------------

The edges are counted from the one at which the request is transferred on
``rdq_`` (edge 0).

======  ==============================================================
edge    step
======  ==============================================================
0       request transferred on ``rdq_`` into the request register at the
        east end
1       bank request and check registers at the east end, after the
        mapping to the two banks and the window and pending check
2       bank input register, the readout is visible to the port arbiter
        and update reads that would collide with it stop
3 to 5  write-backs of updates issued before edge 2 (the last at edge 5)
6       SRAM read on the reserved edge
7       capture register in the bank, ``rsp_valid``
8       OR bus into the east FIFO, ``rdo_tvalid`` when the FIFO was empty
======  ==============================================================

``rdo_tvalid`` is 1 from edge 8, so counted from the cycle in which the
request is accepted (cycle 0) it is first 1 in cycle 9, and with
``rdo_tready`` at 1 the beat is transferred at edge 9. The latency is
therefore nine cycles whatever the traffic, which is the limit. The bank
request register at the east end is a stage that the first plan did not
have: it keeps the mapping off the spine crossing. A testbench assertion
checks the latency on every read, and the bench compares every beat with
the reference model, so a lane with two drivers fails it whenever the
second word is not zero.

The FIFO depth follows from the same count. With ``rdo_tready`` held at 1, a
request every cycle keeps nine requests outstanding (eight in flight and one
beat in the FIFO) when the registered ``rdq_tready`` is decided, so ten beats
keep the port at full rate.

Output buffer
~~~~~~~~~~~~~

The FIFO holds its ten beats in two output registers and eight slots. The
register shown at the port is picked by ``output_select``, and the other
one holds the beat after it while ``second_valid`` is 1. The slots hold the
rest in arrival order, between one-hot write and read pointers.

=====================  ==================================================
register               loads
=====================  ==================================================
shown output register  an arriving beat, when the buffer is empty
other output register  when it is empty while the shown one holds a beat,
                       from the slots while any beat waits there,
                       otherwise an arriving beat
slot                   an arriving beat, while both output registers are
                       full or a beat waits in the slots
=====================  ==================================================

``rdo_tready`` arrives with 60% of the period left, less the derates on the
clock insertion. In the buffer it reaches only ``rdo_tvalid``,
``output_select`` and ``second_valid``. A transfer toggles
``output_select`` when the other register holds a beat after that edge, and
otherwise leaves the emptied register shown. Every load enable comes from
registered state, so the data registers sit behind clock gates with no hold
select. The port data is a 2:1 select of the two output registers, so the
output path starts at ``output_select``, whose fan-out of 258 selects must
fit the output budget.

A register whose beat is transferred at an edge cannot load at that edge,
because that would need ``rdo_tready``, so it loads one edge later at the
earliest. Unlike an ideal FIFO, a full buffer therefore cannot take an
arriving beat at the edge of a transfer. The read check keeps this from
happening. It accepts a request only while fewer than ten are outstanding,
and an arriving beat's own request is one of them, so a beat enters the
buffer at edge 8 with at most nine beats held. The testbench checks that
bound at every arrival. A change to the credit or to the latency must keep
it.

Readout age
-----------

A readout reads its SRAM six edges after its request, so it returns every
update that has written back by then. Under continuous traffic the
interface specification bounds how long an update or a recycle can wait
before that, and we derive the bound here for the slowest order of work
ahead of one update. It holds for any pattern of readouts.

Ahead of an update in its bank there can be at most:

- 512 clear commands. A recycle in progress has up to 256 (128 per axis),
  and a header waiting in the input buffer ahead of the update has up to
  256 more. A third recycle cannot stand ahead, because the buffer holds
  two beats and a header is not taken while a recycle is pending.
- 22 updates: the 16 entries (``QUEUE_DEPTH``) that the bank's credit
  covers, the queue head, the command in the clear engine and the four
  lanes of the beat in the lane registers.

A readout request reads one word in each of two banks, so readouts hold at
most one SRAM of a bank at each edge. The starvation rule then bounds the
time that each entry spends at the head of its queue:

- An update waits at most 16 cycles before its bank reports. The two
  pauses leave every SRAM of the bank free of readouts at 10, 11, 13 and
  14 edges after the report. The 10 edges are one to ``rsp_starved``, one
  to the east end's register, one to ``rdq_tready``, one to the first
  refused transfer and six from a transfer to its SRAM read. The update
  reads at the first freed edge, so it leaves the head within 26 cycles
  and writes back three edges later.
- A clear command starts writing at most three cycles after it is taken,
  once the updates issued before it have written back. The SRAMs that are
  not held write their two words within a few edges, so only one SRAM is
  left when the bank reports after 16 cycles, and it writes on the first
  two freed edges. The next entry is taken one cycle after the last write,
  so a command takes at most 3 + 16 + 11 = 30 cycles.

The banks work on the same commands in parallel. The allocator stops only
for a bank whose credits are all in use, and that bank then has work, so
the time adds up over the entries of the slowest bank. Each of the two
headers adds about 20 cycles between the last clear report of the previous
recycle and its own first clear write, and the update itself takes six
cycles from ``upd_`` to its queue and 29 at the head and in the pipeline.

======================================  =======  ======  ======
work ahead of the update                entries  cycles  total
======================================  =======  ======  ======
clear commands of two recycles          512      30      15,360
updates in the bank and lane registers  22       26      572
header hand-over                        2        20      40
the update itself                       1        35      35
sum                                                      16,007
======================================  =======  ======  ======

A request at edge t reads at t + 6 and so sees an update that writes back
by then. We give the bound as 16,100 cycles, which leaves about 100 cycles
for the hand-over estimate. The bound is loose, because the second pause of
a report also frees edges for the next command in the queue. A header waits
for at most one recycle and the 22 updates, about 8,300 cycles, so the
same bound covers recycles.

Sustained rate
--------------

The sustained workload has four present lanes in every beat, uniformly random
over the window, a one-voxel scroll every 2,048 cycles and one readout every
eight cycles.

A beat takes a second cycle when three or four of its lanes fall in one bank.
With eight banks::

    P(split) = 8 * 4 * (1/8)^3 * (7/8) + 8 * (1/8)^4
             = 0.0547 + 0.0020 = 0.057

Allocation alone then allows 4 / 1.057 = 3.78 updates a cycle. At the target
of 3.5, each bank receives 3.5 / 8 = 0.44 updates a cycle against one issue a
cycle.

A recycle costs one stream cycle for the header and one per clear command,
so a one-voxel scroll every 2,048 cycles takes about 0.1% of the stream. In
each bank it costs two SRAM edges per SRAM and the drain of the updates ahead
of it, which the 56% of issue slots left idle absorb. A readout every eight
cycles takes one edge of one SRAM in two banks. We expect about 3.78 updates a
cycle, which leaves about 8% over the target. The workload run of the
testbench measures it.

Runs of updates to one word are measured in a separate run. Forwarding lets
them issue one a cycle, so a beat of four lanes to one column still drains at
two entries a cycle into its bank.

Queue depth
~~~~~~~~~~~

``QUEUE_DEPTH`` moves both size and rate more than any other parameter. It is
planned at 16 and accepted from 8 to 24. The target of 3.5 updates a cycle
holds at every accepted depth.

- A deeper queue absorbs longer bursts to one bank before the allocator runs
  out of credits, which is where the rate is lost.
- Credits in transit count against the depth. An entry is counted from its
  grant until its credit returns across the spine, and the credit can be
  granted again seven cycles after the grant that took it. To keep taking
  two entries a cycle, a bank needs 12 credits in transit whatever its
  depth, which is a larger share of a shallow queue.
- The storage is 46 scan flip-flops per entry. With ``SDFHx1`` at
  1.35 x 0.27 um this is 268 um2 per bank at 16 entries, about 10% of the
  bank's cell estimate, and 134 um2 more or less for every eight entries.

We keep the planned 16, which covers the credit loop with four entries to
spare. The workload run gives 3.778 updates a cycle at 16 and at 24, and
3.682 at 8 (runs ``depth-8``, ``depth-16`` and ``depth-24``), so 24 would
add about 1,700 cells per bank for no rate. The cell estimate is not a
reason for a deeper queue.

Floorplan
---------

The die is about 2:1. The banks stand in two rows of four, with the spine
between the rows. The top row is placed in R0 with its SRAMs along its north
edge, and the bottom row is mirrored (MX) with its SRAMs along its south edge,
so every bank has its pins on the edge that faces the spine. A 10 um ring
around the bank array holds port buffers and taps. Updates, the register port
and scan enter on the west edge, readout on the east edge, and the camera bus
crosses from north to south.

The figures below are a first estimate from the cell estimates and the SRAM
abstract. They will be replaced by the outline from the first synthesis.

Bank outline
~~~~~~~~~~~~

Utilization counts standard cells, taps and SRAMs over the bank core.

- SRAM area: 8 x 16.72 x 84 um = 11,236 um2.
- Cell area: about 2,700 um2 (22,000 cells).
- Core area at 52%: (11,236 + 2,700) / 0.52 = 26,800 um2.

The width is set by the SRAM row, not by the area. Eight SRAMs with four pin
channels of 13 um (see below) need 8 x 16.72 + 4 x 13 = 185.8 um, so the bank
is 186 um wide. The height then follows from the area, 26,800 / 186 = 144 um.
The SRAM row takes 84 um of it, which leaves a band of 60 um for the queue,
issue, fuse and read logic between the SRAMs and the pin edge.

=====================  ===============  =============
item                   first estimate   basis
=====================  ===============  =============
bank outline           186 x 144 um     SRAM row, 52%
bank utilization       52.0%            13,936 / 26,784 um2
logic band height      60 um            144 - 84 um
=====================  ===============  =============

SRAM row and pin channels
~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract of ``fakeram_256x128`` is 16.72 x 84 um and blocks M1 to M4 over
its whole area. All of its signal pins are M4 stubs on one 84 um side, at
0.288 um pitch (six M4 tracks). The read outputs are nearest the origin of the
macro, then the write data, then address, ``we_in``, ``ce_in`` and ``clk``.

The eight SRAMs are placed as four face-to-face pairs, MY on the left and R0
on the right, so the two pin sides of a pair face one shared channel. The
backs of neighbouring pairs abut. In the top row the read outputs end up
nearest the logic band, which keeps the longest pin-to-logic wires on the
write side.

A channel carries, per pair:

- both read outputs, 2 x 128 = 256 wires
- the fused-word bus, 128 wires
- the 32-bit prior
- address, ``we_in``, ``ce_in`` and ``clk`` of both SRAMs, 2 x 11 = 22 wires
- two write-data selects and spares, about 20 wires

That is about 460 wires leaving through the channel mouth on vertical layers.
The write-data selects sit in the channel beside the ``wd_in`` pins, so the
two 128-bit write-data buses stay inside it.

The technology LEF gives M3 a pitch of 0.036 um and M5 0.048 um (vertical),
and M4 0.048 um (horizontal). One micron of channel width then holds::

    1 / 0.036 + 1 / 0.048 = 27.8 + 20.8 = 48.6 vertical tracks

With 73% of those tracks for signals, the rest going to the M5 straps and the
pin access of the hold buffers and selects, the channel needs
460 / (0.73 x 48.6) = 13.0 um. We size it at 13 um and check it at the first
global route. Along the pins, M4 has 84 / 0.048 = 1,750 tracks per side, far
more than the 267 pins of each SRAM.

Die outline and spine
~~~~~~~~~~~~~~~~~~~~~

- Width: 4 banks of 186 um, 3 channels of 12 um and the ring on both sides,
  4 x 186 + 3 x 12 + 2 x 10 = 800 um.
- Height: 2 banks of 144 um, the spine and the ring,
  2 x 144 + 70 + 2 x 10 = 378 um.

The ratio is 2.1:1. The die area is 0.302 mm2.

The spine height is set by its horizontal buses, not by its cells. It holds
about 3,000 um2 of top cells in 780 x 70 um, under 6% density. The long
buses (lane bus, read requests and markers, OR bus, credits, origin, flags)
come to about 600 nets that run the full length on M6. M6 has a pitch of
0.064 um, so a 70 um spine holds 70 / 0.064 = 1,093 tracks and the buses
take 55% of them. The rest is left for the vias of the M8 and M9 mesh and for
the shorter top nets.

Bank pins
~~~~~~~~~

A bank has about 255 signal pins, all on the edge facing the spine, on M5.
Over 186 um that is about 0.7 um each, or 15 M5 tracks. We put the pins of
each bus on the half of the bank edge that faces its far end. The lane inputs
(``qin_``) and the credit return (``qcr_``) sit on the west half, the read
requests (``rdq_``) and responses (``rsp_``) on the east half. The longest
spine run, from the west end to the east column's lane pins or from the east
end to the west column's request pins, is then about 620 um instead of the
670 um of a bank-centred pin field.

Top pins
~~~~~~~~

Counted from the port table of the interface specification (section
Top-level ports):

=====  =========================================  ====  ===============  ==========
edge   ports                                      pins  layers           spacing
=====  =========================================  ====  ===============  ==========
west   ``upd_`` (293 with ``core_clk`` and        382   M4 and M6        0.5 um
       reset), ``reg_`` (75 with ``reg_clk`` and
       reset), scan (14)
east   ``rdq_`` (32), ``rdo_`` (260)              292   M4 and M6        0.5 um
north  ``cam_in_`` (513), ``cam_clk``,            515   M7               1.024 um
       ``cam_rst_n``
south  ``cam_out_`` (513)                         513   M7               1.024 um
=====  =========================================  ====  ===============  ==========

- **West and east.** The pins sit in a window centred on the spine, 191 um on
  the west and 146 um on the east, alternating M4 and M6. Pins on one layer
  are then 1 um apart, which is about 21 M4 or 16 M6 tracks. Pins beside the spine
  reach the west or east end in the ring on M5 and M7.
- **Camera bus.** All 515 north pins stand on M7 tracks 1.024 um (16
  tracks of 0.064 um) apart, centred on ``cam_clk`` at the centre line of
  the die, from about x = 148 to 674 um. The 513 south pins stand at the
  same x as their north partners, so each bit runs straight down on M7 over
  a bank, the spine and the other bank, and most of M7 over the banks is
  left to the top.
- **Camera clock.** ``cam_clk`` and ``cam_rst_n`` are M7 pins in the middle
  of that row, between ``cam_in_valid`` and ``cam_in_data[256]``, above the
  middle channel.

Both camera stages sit in one horizontal band at the centre of the spine, so
their via stacks stay clear of the M6 buses above and below the band. The 1,026
flip-flops take about 370 um2 over the 513 um of the band.

Layers
~~~~~~

Banks route M1 to M5 and leave M6 and above free. The top routes to M7. M8
and M9 carry power only.

Timing budgets
--------------

The core clock is constrained at 892.9 ps for RTL, synthesis and placement
and signed off at 925.9 ps for ``base``. Setup uncertainty is 3% of the base
period, 27.8 ps, and we keep it at 27.8 ps for ``eco1120``, where 3% would be
26.8 ps.

================================  =========  ============  ================================
budget                            base (ps)  eco1120 (ps)  basis
================================  =========  ============  ================================
period                            925.9      892.9         1 / 1.08 GHz, 1 / 1.12 GHz
input delay outside (40%)         370.4      357.1
input path inside                 527.8      507.9         60% less uncertainty
output delay outside (50%)        463.0      446.4
output path inside                435.2      418.6         50% less uncertainty
bank boundary path (15%)          138.9      133.9         pin to first register
bank queue write inside (30%)     277.8      267.9         slice register beside the pins
bank read request inside (20%)    185.2      178.6         request crosses the spine
spine transit, whole path         759.2      731.1         period less uncertainty and
                                                           the bank's 15%
spine transit, wire share         \-         387           kept for the repeated wire
SRAM clock to ``rd_out``          239.8      239.8         218 ps with the 10% derate
SRAM read to capture register     658.3      625.3         period less uncertainty and
                                                           ``rd_out``
================================  =========  ============  ================================

The bank's inputs need room for hold buffers as well as setup. With the
5% derates, a bank tree of about 320 ps takes about 32 ps from each side of
an input's window, and the hold time, setup time and uncertainty take about
70 ps more, so a 15% share leaves almost nothing for the buffers that hold
needs behind the pin. The queue write therefore keeps 30% inside the bank,
since its slice registers stand beside the pins, and the read request 20%.
Outputs keep 15%. A bank counts the hold of the read request from 5% of the
period and that of the queue write from 2%, the least time each takes from
a register of the top; the top times the rest of the hold against the
bank's view.

The camera bus has 45% of its 1,000 ps outside each way. Inside, 550 ps less
30 ps of uncertainty leaves 520 ps for the wire from a pin to its register
stage. That wire is 10 + 144 + 35 = 189 um of M7 across one bank row, well
inside the budget. The register port keeps 60% of 10 ns inside for inputs and
50% for outputs, and its paths inside the core domain cross through
synchronizers.

Spine transit
~~~~~~~~~~~~~

A path from a west or east register to a bank input register must close in
one cycle. At 892.9 ps, after the uncertainty and the bank's 15%, 731 ps
remain for the launch register, the crossbar slice, the skew between the top
tree and the bank's insertion delay, and the wire. The plan keeps 387 ps of
that for the repeated wire.

The first placement showed that the slice's select does not fit beside the
wire in that budget (finding R16), so the lane bus now ends in a register
beside each bank, after the select. The lane-bus cycle then holds the wire
and the select without the bank's 15%, and updates reach the bank queue one
cycle later. Read requests, responses and credits keep the single cycle.

- Repeated M6 over 650 um is about 360 ps at SS with derate, repeated M4
  about 480 ps. Full-length spine nets are therefore routed on M6, and M4
  carries only runs under 450 um.
- With the bank pins placed as above, the longest run is about 620 um, or
  about 343 ps on M6, which leaves about 44 ps of the wire share.
- An ECO of 3% of the top's instances cannot repair a whole bus, so spine
  transit must close at 892.9 ps on the routed ``base``.

The window and pending check does not lie on the east-to-bank path. Only the
mapping (three XORs and a decode) is between the request register and the
spine.

Same-word forwarding
~~~~~~~~~~~~~~~~~~~~

The forwarding loop is one cycle at 892.9 ps. The address match is computed a
stage ahead, so the loop holds a 2:1 select on the fused word, a 4:1 voxel
select and a 4-bit saturating add per class. Placed timing after the first
floorplan judges it.

Power grid and IR drop
----------------------

The 3% static drop per rail is shared between the levels, since their drops
add:

- 0.5% inside a bank, from its M5 supply pins to the cells and SRAM pins
- 2.5% at the top, from the bumps to the bank supply pins and the top rails

At 0.63 V these are 3.2 mV and 15.8 mV.

A bank uses M1 and M2 rails and M5 straps that cross the M4 supply stripes of
the SRAMs, with its supply pins on M5. The top adds a mesh on M8 and M9,
stacked down to the bank pins and to its own rails.

The drop is judged with feed points at the bumps of a flip-chip array. The
bumps are at 35 um pitch with VDD and VSS in a checkerboard, so each rail has
a bump every 35 x 1.41 = 49.5 um, and each bump feeds the grid over its 16 um
pad. On the 800 x 378 um die this gives about 22 x 10 sites, about 110 per
rail. Wide M8 and M9 straps run through every bump and along each SRAM row.

The SRAM rows set the grid. A bank row draws 8 x 3 mW = 24 mW over
186 x 84 um, about 1.5 W/mm2. A VDD bump serves 2 x 35 x 35 = 2,450 um2, so
over an SRAM row it carries about 3.8 mW, or 6 mA at 0.63 V. The 64 SRAMs
draw 192 mW in all. The logic power is not estimated here and comes from the
workload run's activity. The top's drop check is run on the grid of the first
floorplan.

Clocks
------

- **core_clk.** The pin is on the west edge at the spine. A trunk runs along
  the spine to the eight bank clock pins and to the top registers. The top
  tree is balanced against the mean register arrival of the routed bank,
  taken from the bank's extracted parasitics at each corner. Inside a bank,
  the SRAM clock pins hang on the register tree, not on a tree of their own.
- **cam_clk.** It enters north and runs down the middle channel to the
  register band at the centre of the spine. The band is 14 um tall and
  holds 1,026 registers, so each leaf buffer drives a short run of at most
  eight registers along it, and the gated second stage is balanced against
  the first.
- **reg_clk.** It is local to the west end, where the reg_clk side of the
  register port sits.

Clock gating uses integrated clock gates (``ICGx1`` and up) on the registers
with a load enable, behind a wrapper. The gate's test enable is ``scan_en``,
and the wrapper also opens the gate while its domain's reset is asserted, so
that gated registers take their reset value. Each reset's minimum length
counts that gate cycle and the reset pipeline (interface specification,
section Resets). The core reset also covers the two ``reg_clk`` edges at
which a register-port reset drops a registered request, so that a write
caught by both resets is never made after them.

A gate is clocked ahead of its registers by its own subtree, so its enable
gets less of the cycle than a data input does. We therefore keep every
top-level gate enable on registered state:

- No enable on ``core_clk`` or ``cam_clk`` depends on an input port. A
  register whose content is not used while it is empty (the input buffer
  entries, the readout request) simply loads while a transfer is possible.
  The readout output buffer decides every load from registered state, and
  ``rdo_tready`` moves only its select and valid registers (section Output
  buffer). On ``reg_clk`` the request capture still takes ``reg_req``, which
  has 6 ns inside the block.
- Gates in front of registers without a reset take no reset, because the
  late core reset is one wide net from the west end. In the core domain
  only PRIOR, the register-port read data and the window state at the east
  end keep a gate that opens in reset. The readout FIFO's slot pointers and
  ``rdo_tuser`` are ungated for the same reason.
- The first camera-bus stage is not gated, because ``cam_in_valid`` arrives
  with only 55% of the cycle. The second stage is gated by the registered
  valid, so ``cam_out_data`` still holds the last valid beat.

Resets are staged. Each port ready (``upd_tready``, ``rdq_tready``) is its
ready register gated by the reset synchronizer's output, which is asserted
asynchronously, so the ready falls with the reset pin and no transfer is
taken at the first edge after the fall. The register port's request register
takes no new request at the first ``reg_clk`` edge of its reset. The ready and
acknowledge registers leave reset one edge ahead of the logic behind them.
Acceptance on ``upd_`` and ``rdq_`` waits for the initial clear, and a
register access needs both stages released, so nothing is taken into logic
that is still in reset.

Scan and test
-------------

Full scan uses mux-D flip-flops. ASAP7 has no scan flip-flop with an
asynchronous reset, so functional registers use a synchronous reset from the
domain's reset synchronizer.

- The top has six chains. Chains 0 to 3 are core chains. Chain i runs
  from ``scan_in[i]`` through chain i of the banks in the order 0, 2, 4, 6,
  7, 5, 3, 1, east along the upper row and back along the lower one to
  ``u_bank_1`` beside the west edge. It then runs through its share of the
  top's core registers to ``scan_out[i]``, so every bank scan pin keeps the
  connection that the RTL gives it. Chain 4 holds the cam_clk registers,
  chain 5 the reg_clk registers.
- Each bank has four chains.
- Chains never mix clocks.
- The stages of the reset synchronizers and of the register port's request
  and acknowledge synchronizers stay out of the chains. ``test_mode``
  bypasses the reset synchronizers.
- The scan flip-flops have an inverting output only, so a chain may invert.
  The shift simulation compares each chain against its parity.

Chain 4 holds the 1,026 flip-flops of the camera stages, a 10.3 us shift at
100 MHz. The core chain lengths follow from the first synthesis.

Threshold voltages
------------------

RVT is the primary flavour for flip-flops and clock buffers. LVT and SLVT are
used only where timing needs them, and SLVT stays at or below 28% of the cells
of each level. The ECO rounds keep to the same share.

ECO plan for eco1120
--------------------

The raise to 1.12 GHz is closed after netlist freeze, on the routed databases
of ``base``.

- The frozen RTL and flow scripts stay as they are, so that make rebuilds the
  ``base`` databases. Each ECO round is a script applied to those databases.
- Each round is proved equivalent to the unchanged RTL and signed off again at
  both corners, under its own configuration with the same limits and the
  ``base`` figures frozen.
- Logic, clock tree, macros and pins stay as they are. A round resizes,
  swaps threshold flavour, inserts or moves buffers, and reroutes the nets it
  touched.
- At most 3% of each level's instances may be added, resized or moved. With
  the cell estimates this is about 660 instances in a bank and 480 at the
  top. The true figures follow from the frozen netlists.
- One partition master serves all eight instances. A bank round is made once,
  on the master, against the worst boundary context of the eight.
- I/O budgets keep their percentages at the new period (357.1 ps input and
  446.4 ps output outside). Setup uncertainty stays at 27.8 ps.

Each round records its WNS, TNS, hold and the instances touched per level.
Both revisions are handed over with their routed databases and GDS.

Model checking
--------------

.. include:: models.rst

Status
------

The first measured figures, from the runs named, replace some of the first
estimates above. The build and sign-off state of each level is in the
README's Status.

- The bank synthesizes to 9,530 cells at the planned queue depth of 16,
  well under the estimated 22,000, and its outline is 192.3 x 135.5 um
  (``depth-16``).
- The top synthesizes to 21,568 cells (``top-reset-5``). Around banks of
  depth 16 its die is 822.3 x 361.8 um with channels of 10.8 um (Die
  outline from synthesis).
- The bank's clock tree has a mean register arrival of about 350 ps at the
  slow corner (351.3 ps in ``bank-route-17``). With 5% derates a 15% input
  share then leaves no room for hold buffers, so the queue write and the
  reset keep 30% inside the bank and the read request 20% (Timing budgets).
- After global route the bank misses setup by up to 178 ps on nets into the
  SRAM pins, which run the whole 84 um height of a pin channel unrepeated
  once repeaters are kept out of the channels. With the SRAM row flipped,
  so that address, enables and clock face the channel mouths, global route
  meets setup within 1.8 ps (``bank-route-3``, ``bank-route-4``).

Die outline from synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank's outline follows from its SRAM row and the 52% utilization, at a
queue depth of 16 (``depth-16``, the floor plan's own figures):

- Width: four pairs of SRAMs, each pair 2 x 16.72 um with a 13.55 um pin
  channel (460 wires at 70% of 48.6 vertical tracks a micron), is
  188.03 um of core.
- Height: 1,386 um2 of cells (with the scan flops), 11,236 um2 of SRAMs
  and about 208 um2 of taps make 12,830 um2. At 52% that is 24,673 um2,
  or 131.22 um over the core width, which is 486 rows.
- With a 2.16 um margin the bank is 192.35 x 135.54 um.

The top places four bank columns with 10.8 um channels and a 10.26 um
ring, and two rows around a 70.2 um spine:

- Width: 4 x 192.35 + 3 x 10.8 + 2 x 10.26 = 822.3 um.
- Height: 2 x 135.54 + 70.2 + 2 x 10.26 = 361.8 um.

The die is 822.3 x 361.8 um (0.298 mm2, 2.27:1), against the 800 x 378 um
estimated from 186 x 144 um banks. At the former depth of 24 the cells
took 1,650 um2, the bank was 192.35 x 138.51 um and the die
822.3 x 367.7 um.

RTL freeze
~~~~~~~~~~

RTL freeze is declared at commit 72827b0. Its last two changes came from
the first clock tree of the top: clock-gate enables from registered state
only (R20), and the bank scan chains ending beside the west scan pins.
From here an RTL change needs a reason from a report, a review or a failing
test, and coverage is part of CI. Commit cfe34e3 returned ``QUEUE_DEPTH``
from 24 to the planned 16 after freeze, because 24 had been chosen to
approach the cell estimate, and logic added to reach a size is out of
scope (section Queue depth).
