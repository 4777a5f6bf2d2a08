Ordering models
===============

The ordering of updates against clears and readouts is checked in two small
Murphi models, run with rumur by ``make -C model``. Each generated checker is
compiled with ``cc -O2 -mcx16``, runs on four threads and fails on any error,
on a deadlock (a state with no enabled rule) or after five minutes.

Message model
-------------

``model/occ_messages.m`` holds the west end (input stage, address unit,
slab-recycle scheduler, allocator with per-bank credits), two bank queues,
the clear engine of each bank, the read-request path with window markers, the
east end with its origin and pending range, and the credit and ``rcy_done``
returns. Each step of a unit is one rule, so every interleaving of the units
is explored.

The world is one axis of four columns (x wraps at 4) under a window two
columns wide, and two rows. Physical column x[0] and row y map to bank
x[0] ^ y, so every slab has one word in each bank, as in the design. A voxel
is one class with the values 0 and 1. A beat carries one or two lanes, lane 0
adding and lane 1 subtracting. One run holds at most two update lanes, two
headers (any new origin, so zero, positive, negative and the most negative
step of -2 all occur) and one readout pair. Queues are two entries deep.

Checks:

- every update and clear write takes the word's next position in stream
  order (a serial number per word)
- an update is never applied to a word that holds another world column
- a readout with tuser 0 returns the world column it names
- when the block is quiet, every word equals the reference volume
- credits, queue entries and credits in flight add up to the queue depth,
  and no counter overflows
- a header is never taken while any clear command of an earlier header is
  still open
- ``rcy_done`` without a command, a marker that repeats the epoch, an origin
  change during a recycle and a recycle end without a recycle are errors

Bank pipeline model
-------------------

``model/occ_bank_pipeline.m`` is one bank, cycle by cycle, with one rule per
clock edge. It holds the queue, the issue, capture and fuse registers, the
write history, the readout reservations, the clear engine with its marker
epoch and marker age, the starvation counter and the east end's readout
pause. The bank has two SRAMs of two words. Word 0 of each SRAM lies in the
recycled slab and word 1 does not. The queue is two entries deep. At each
edge the environment may write one queue entry (an update to any word or,
when no recycle is open, a clear command), register a readout of the slab
word of SRAM 0, and deliver the window marker of the open recycle.

Checks:

- at every edge and SRAM at most one of readout read, write-back, clear
  write and update read, so a readout always reads on its reserved edge,
  four edges after it is registered (edge t + 6 from acceptance, data at the
  east end at t + 8, within the nine-cycle limit)
- every write-back carries the word's next serial number and the value of
  the in-order result
- a forwarded update always finds its older fused word in the fuse register
  or the write history
- a readout registered ahead of the marker never reads a word that the
  recycle has cleared
- no clear or update waits more than 16 cycles (starvation)
- when the bank is quiet, every word equals the reference

Results
-------

=================  ===========================  ===========  ==========
model              size                         states       run time
=================  ===========================  ===========  ==========
occ_messages       as above, exhaustive         11,389,824   67 s
occ_bank_pipeline  as above, first 8 edges      5,541,086    32 s
=================  ===========================  ===========  ==========

Run times are on four threads. The count of a bounded run varies a little
between runs on four threads (another run gave 6,963,066 states in 40 s).
The pipeline model without a bound was not exhausted in five minutes (more
than 75 million states), so ``make model`` cuts it to the first eight edges
after reset. The cases that need more edges were run without a bound under a
fixed environment, and these runs are not part of ``make model``:

- a readout of SRAM 0 in every cycle that the pause allows, with updates to
  that SRAM (491 states, no error with the four-cycle pause)
- no readouts, with clear commands and updates to one word of the other SRAM
  (2,684 states, no error with the clear holding younger updates off its
  SRAM)

Findings
--------

**Epoch of a header with zero step.** First version: the header epoch
toggled with every header. Sequence: a header with zero step (epoch 1, no
marker, because the origin does not change), then a header with step +1
(epoch 0). The clear command of the second header met the reset value 0 of
the bank's marker epoch, wrote the prior into column 0's word before the
east end had changed the origin, and a readout of column 0 checked against
the old origin returned the entering column 2 with tuser 0. Fix: the epoch
toggles only for a header with a nonzero step, the same headers that send a
marker. The reset value of the marker epoch in every bank equals the
scheduler's epoch at reset. Bench case: a header with zero step, then a
header with step +1, with a readout of the leaving column in every cycle
around the second header.

**Readout pause of two cycles.** A readout to one SRAM in every cycle and one
update to that SRAM at the queue head. The update needs both its read edge e
and its write-back edge e + 3 free. A pause of two cycles at the east end
frees two adjacent read edges, four edges later, so the update never issued,
the queue filled and ``upd_tready`` would have stayed low for as long as the
readouts went on. Fix: the pause is four cycles, which frees edges e to
e + 3 on every SRAM. Bench case: readouts to one column pair in every cycle
with updates to the same SRAM of both banks, asserting that every update is
applied and that ``rdq_tready`` pauses for four cycles at a time.

**Clear starved by a forwarding run.** A clear command ready to write, and a
run of younger updates to a word outside the slab in the same SRAM. Each
forwarded update owns its write-back edge, so every edge of that SRAM was
taken and the clear waited for as long as the run went on, which the readout
pause cannot help. Fix: a clear that is ready to write holds younger updates
off its SRAM until it has written there. Updates to other SRAMs keep
issuing. Bench case: a header, then a run of updates to one column in the
same SRAM as a slab word, asserting ``rcy_done`` within 16 cycles of the
marker rule being met.

Differences from the RTL
------------------------

The RTL closed two of the findings in another way than the models did, and
these variants have not been model-checked.

- Every header, zero step included, toggles the epoch and sends a window
  marker, and the scheduler takes no header until the east end has switched
  to the previous one. A bank starts a clear only after a marker with the
  command's epoch has been seen since reset. The zero-step sequence above
  therefore cannot occur, but the model still holds the variant in which only
  headers with a nonzero step send a marker.
- A starved bank gives two pulses three cycles apart, and each pulse pauses
  readout acceptance for two cycles. This frees edges f, f + 1, f + 3 and
  f + 4, which gives an update both its read and its write-back edge. The
  model holds a single four-cycle pause.

Decisions
---------

Where the plan was silent we decided as follows.

- A clear write wins a free edge over an update read on the same SRAM.
- A clear may write at the fourth edge after its marker (marker registered at
  edge M, write at M + 4 at the earliest). A readout registered at M - 1
  reads at M + 3, and one registered with the marker at M is behind it.
- The starvation flag is a pulse each time a waiting clear or update reaches
  a multiple of the threshold, and each pulse pauses readout acceptance. The
  model scales the threshold from 16 to 5 cycles. A threshold of 4 hid the
  two-cycle pause fault, because pulses four cycles apart happen to leave two
  free edges three apart.
- An update that forwards issues when only its write-back edge e + 3 is free.
  The youngest older update to the word is taken, from the fuse register
  first, then the write history (two entries behind the fuse register).
- The clear engine counts the updates in flight when it takes its command
  and treats the first that many write-backs as the older ones.
- Clear commands are written to every queue in the same cycle, so the
  allocator waits for a credit in each bank.

Left out
--------

- Register port, resets and the initial clear.
- The crossbar's registers and credit return latency beyond one message
  delay (the message model moves a granted entry straight into its queue).
- The output FIFO and ``rdo_tready``. The message model checks each readout
  where the bank reads it.
- The upper bound of the readout window in the interface (no update
  transferred at or after the readout's edge t). Neither model is timed from
  ``upd_`` to the bank, so it holds only while no update transferred at edge t
  can write back by edge t + 6. The testbench must assert it.
- Two words per SRAM in a slab (the pipeline model writes one) and more than
  two lanes per beat.
