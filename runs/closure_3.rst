Top clock gates on the global route, and the read request registers
====================================================================

What top-readout-1 showed at global route
-----------------------------------------

The database of ``top-readout-1`` (global route, flow of commit ced88d2
with the readout's output registers in their east-edge region) was timed
again in a session of its own with the global route's parasitics, to find
what its -203.5 ps was made of. The worst path, ``u_read_check.request_y[6]``
to ``bank_rdq_valid[4]``, at SS::

    launch clock at the request registers             1033.6 ps
      common with the capture clock up to top_clock_root  110.8 ps
      six builder delay buffers under clkbuf_0_core_clk    198 ps
      two builder delay buffers ahead of the request gate   85.6 ps
      the tree stage's trim buffer ahead of the gate        34.5 ps
    data path                                           889.6 ps
      clock to output 100.6 ps, three repeaters and an INVx1 on the
      wire toward the west banks 368.8 ps, 17 gates 420 ps
    capture clock at bank_rdq_valid[4] (early)          836.3 ps
      eight builder delay buffers on the ungated branch   330 ps
    clock reconvergence pessimism credit                 13.7 ps
    slack                                              -203.5 ps

About 200 ps of the miss is clock: the request registers' branch arrives
late, the capture registers' early, and the two share only the first
110.8 ps of the tree, so that the 5% derates apply to about 900 ps of each.
The same session measured the gated registers against the ungated ones
(late arrival at SS):

========================================  ==========  ====================
registers                                 count       arrival at SS (ps)
========================================  ==========  ====================
ungated                                   671         987.1
``u_read_check.u_request_gate``           30          1034.9
``u_read_gather.g_slot[0..7]``            258 each    1063.2 to 1069.1
``u_read_gather.g_delay[0..5]``           34 each     1084.6 to 1129.8
``u_read_check.u_check_gate``             47          1089.4
``g_slice[0..7].u_slice_gate``            92 each     1007.1 to 1108.0
========================================  ==========  ====================

At the tree stage the same gates had read within a few picoseconds of the
ungated registers (the request gate 20 ps early, which earned it a trim
buffer), so the placement parasitics that the tree stage balances on put
the gated branches 40 to 80 ps earlier than the global route does. The
read request's input paths kept +134.5 ps (``rdq_tdata[21]`` to
``request_y[6]``), since their registers stand beside the pins at the east
edge and their capture clock is late; the request's 45 levels toward the
far banks' ``bank_rdq_valid`` registers cross about 700 um of the spine in
the next cycle.

Changes
-------

Commits 441563b, 9cd0414, 92da6ab and 6b45ae3 (the flow of top-route-6):

- The readout's output registers and their selects go back into the
  east-edge region of ``top-readout-1`` (``READOUT_DEPTH`` 12 um).
- Tree stage: a gate whose registers arrive more than
  ``CLOCK_GATE_TOLERANCE`` (20 ps) after the ungated registers loses the
  builder's delay buffers that serve its clock pin alone; the port-register
  trim delays a gate only when its port registers are more than
  ``PORT_GATE_TOLERANCE`` (25 ps) early.
- New stage ``7_clk`` (flow/ilmenite_occ/route_clock.tcl) between the tree
  and the global route stage: it routes the tree's database globally with
  the global route stage's settings, trims every clock gate against the
  mean of all registers on those parasitics (delay buffers ahead of gates
  more than 25 ps early; the delay buffers that serve a gate alone taken
  out of gates more than 20 ps late), and levels the banks with the top's
  registers again. The global route stage starts afresh from its database.
  Two first forms of it failed and are not in the flow: made inside the
  global route stage, the resizer's ``insert_buffer`` stopped with a
  floating-point exception in the incremental route, and database edits
  left the resizer's parasitics inconsistent (EST-0104).

top-route-6 and top-request-1: both judged at global route
----------------------------------------------------------

``top-route-6`` is the flow of 6b45ae3 on the signed-off bank
(``bank-eco-2``), from the placement of ``top-readout-1`` (the stages to
detailed placement were unchanged and kept). ``top-request-1`` is the flow
of 79c72df, the same with the read request registers held 140 um west of
their pins during global placement (``REQUEST_DEPTH``), run beside it from
global placement (``RUN=request``).

=====================================  ===================  ===================  ===================
figure (SS, 925.9 ps)                  top-readout-1        top-route-6          top-request-1
=====================================  ===================  ===================  ===================
placement, setup WNS                   +5.8 ps              +5.8 ps (same)       +8.0 ps
tree stage, setup WNS / TNS            -55.1 / -408.1 ps    -36.1 / -648.1 ps    -1.8 / -4.1 ps
gate buffers at the tree stage         7 added              6 added, 2 out       8 added, 3 out
7_clk: buffers added / taken out       no such stage        11 / 0               5 / 0, root +1
global route, after setup repair       -173.0 ps            -188.1 ps            -178.2 ps
global route, final setup WNS          -203.5 ps            -256.8 ps            -228.1 ps
global route, final setup TNS          -120,631 ps          -359,199 ps          -271,479 ps
hold endpoints repaired                885 (975 buffers)    1,009 (341)          682 (729)
global route, hold SS / FF             +4.9 / +1.9 ps       +7.8 / +4.9 ps       +12.4 / +4.4 ps
overflow                               0                    0                    0
=====================================  ===================  ===================  ===================

The request registers 140 um in from their pins took the tree stage from
-36.1 to -1.8 ps, as intended, and the request's paths to the banks no
longer lead at global route. But at global route both runs are worse than
``top-readout-1``, and the loss comes in the hold repair: setup fell by 69
and 50 ps between the end of setup repair and the end of the stage. The
``7_clk`` stage found no late gate with a delay buffer of its own to take
out (the late gates, ``g_delay``, ``g_slice`` and the read check's check
gate, 45 to 105 ps late, hang directly on the builder's tree), and
delayed the early gates toward the mean (eleven buffers in
``top-route-6``, five in ``top-request-1``).
Delaying those registers' clocks opened hold misses into them from the
earlier registers, and the hold buffers then sat on paths that setup
needed. Balancing every gate to the mean is therefore not what these paths
want; the late gates would need an earlier tap of the tree, and the early
ones are better left early where they launch.

The worst paths of ``top-request-1`` run from a bank's ``rsp_lane`` output
to the read gather's ``next_beat`` and ``g_slot`` registers (-228.1 ps,
``u_bank_0`` at the west end to ``next_beat[210]``): 460 ps of the bank's
clock to output, 210 ps in one repeater on the wire east, and a select of
fan-out 42. With the readout's output registers held at the east edge, the
read gather's next and slot registers sit east as well, and the far banks'
responses cross the spine in one cycle.

top-ref-1: the flow of top-route-4 on the signed-off bank
---------------------------------------------------------

Since ``top-route-4`` ran on ``bank-route-16``, the regions and clock
changes since then had only been compared on a different bank. ``top-ref-1``
is the flow of commit 13cdd8e (no readout region, no ``7_clk`` stage, the
tree stage of ``top-route-4``) on ``bank-eco-2``, run beside the others at
the lowest priority (``RUN=ref``, from global placement) and judged at
global route:

=====================================  ===================  ===================
figure (SS, 925.9 ps)                  top-route-4          top-ref-1
=====================================  ===================  ===================
bank                                   bank-route-16        bank-eco-2
placement, setup WNS                   not kept             +2.8 ps
tree stage, setup WNS / hold WNS       -6.2 / -14.1 ps      -6.2 / -14.1 ps
global route, after setup repair       not kept             -70.7 ps (TNS -26,381)
hold endpoints repaired                not kept             1,394 (1,618 buffers)
global route, final setup WNS / TNS    -101.4 / -31,747 ps  -132.3 / -56,862 ps
global route, hold SS / FF             -8.0 / -2.1 ps       -13.9 / -3.6 ps
overflow                               0                    0
=====================================  ===================  ===================

Its worst paths are again ``rdo_tready`` to the readout data registers
(-132.3 ps). It is better than ``top-route-6`` and ``top-request-1`` by
124.5 and 95.8 ps, with a fifth to a sixth of their TNS, and better than
``top-readout-1`` by 71.2 ps: the readout region and the gate trims of
6b45ae3 cost more than they gained, on this bank too. In
every run of the top since ``top-readout-1`` the global route stage lost 30
to 70 ps of setup between the end of its setup repair and its end, across
the hold repair (700 to 1,600 buffers) and the incremental route and
legalisation after it; hold still ended negative in ``top-ref-1``
(-13.9 ps), so that loss is not hold buffers alone. Which of the three
steps takes it was not measured.

The flow goes back to 13cdd8e
-----------------------------

The flow files are set back to those of commit 13cdd8e, the flow of
``top-ref-1``: the readout region, the tree stage's gate rules of 441563b,
the ``7_clk`` stage and ``REQUEST_DEPTH`` are out again, and the global
route stage is the bank's again, so the signed-off bank's stages match the
committed flow once more. ``top-ref-1``'s stages up to global route match
it. The runs above remain reproducible from their commits (6b45ae3 for
``top-route-6``, 79c72df for ``top-request-1``).

top-request-1 routed
--------------------

Only ``top-request-1`` was routed, since a top's detailed route takes
most of two hours here and its sign-off another one and a half, and it was
the better of the two runs of 79c72df's flow when the router had to start;
``top-ref-1`` came out ahead of it at global route only afterwards. Its
database is signed off below as the top of this record, for what sign-off
shows beyond timing (grid, decks, parasitics, power, memory).

The router started from 8,316 violations and ended with none after five
iterations (8,316, 1,147, 547, 8, 0; 48 minutes for the first, about 75
for the rest, eleven threads). The top's timing ECO is left out
(``ECO_REPAIR`` 0). Final stage, extracted, functional mode:

==========================  =========================================
figure                      top-request-1, final
==========================  =========================================
setup SS                    -95.0 ps, TNS -3,729.2 ps
setup FF                    +195.0 ps
hold SS / FF                -38.2 ps (TNS -1,076.5) / -30.4 ps (TNS -2,251.8)
mean clock arrival SS / FF  935.8 / 538.8 ps
slew violators (final)      50 lines, worst 453.3 ps
area                        219,037 um2, 73% with the banks
router violations           0
==========================  =========================================

The worst setup path runs from the spine bus register ``bus_entry[152]``
to a bank's write data register ``qin_data[704]``, through six repeaters
of which two are small low-threshold buffers that the extraction found
overloaded (``BUFx5`` 108.1 ps and ``BUFx3`` 183.3 ps). Of the 50 slew
lines, most are the input pins of the ``cam_out_data`` port buffers
(``output1042`` to ``output1359``, up to 416.6 ps), driven from the camera
registers in the band across the spine: an unbuffered wire from the band
to the pins that placement and global route estimated within the limit.
Hold fails at the camera inputs (``cam_in_data`` to
``u_cam_stage.first_data``, -20.4 ps) and at FF across the core clock.
A timing ECO round on this database, which would resize those repeaters
and mend hold, was not run.

Sign-off of top-request-1
-------------------------

``signoff run signoff/ilmenite_occ.toml -j 6`` on the database of
``top-request-1``, from the main checkout (lock compared), with nothing
else heavy on the machine, and the summed resident memory of its process
tree sampled every 15 seconds (it counts shared pages once per process, so
it reads high). It took 2 hours 35 minutes. Verdict: SIGNOFF FAIL, 23
checks passing; failed ir, drc, parasitics (each only on its stale pending
row) and clocks; open slack, electrical and record::

    SIGNOFF FAIL ilmenite_occ (not signed off): 23 passed; failed: ir, drc,
    parasitics, clocks; open: slack, electrical, record; not applicable:
    frozen, antenna, rebuilt, faults

============  ========================================================
check         result
============  ========================================================
lock, size,   pass
structure,
design
equiv, rtl    pass (scan_en and test_mode at 0)
bench         pass, 17 of 17
coverage      pass
gatesim       pass, 24 of 24
mutants       pass; survivor 93, the ``state == ISSUE`` term of the
              recycle scheduler, stands as before (runs/mutants.rst)
crossings,    pass
placement,
grid,
macros,
corners,
constrained,
exceptions,
sdc, routing
lvs           pass: no short (top-route-2 had VDD and VSS joined to
              ``qin_data[105]`` and ``[111]`` through the old bank's pins)
power         pass (each bank counted with its own 54.07 mW)
ir            the drop passes: 2.02% on VDD and 2.04% on VSS at the
              bumps, 2.3% with the bank's 0.30% on top, within 3% per
              rail; fails only on its stale pending row
parasitics    passes; fails only on its stale pending row (the port
              buffers' names without brackets, commit 7f43b33, took
              effect with this rebuild from global placement)
clocks        cam_clk's slew and port skew pass; core_clk's port skew
              82.8 ps at SS (limit 46.3 ps; ``read_taken`` at 853.0 ps
              against a mean of 935.8 ps), 30 of 1,109 port registers
              over (310 in top-route-2); fails also on its stale slew row
electrical    open: 43 pins over 0.32 ns of slew at SS, worst 453.3 ps
slack         open: setup -95.0 ps SS, hold -38.2 ps SS and -30.4 ps FF
              in both modes
drc           passes on the 615 sampled windows of 3,071 (no M6 width
              marker of top-route-2 in them, with the eight-row stacks);
              109,508 markers in 15 rules that stock blocks break too are
              not judged; fails only on its stale pending row
levels,       pass
goals
record        open: no row for the top in runs/signoff.csv
============  ========================================================

Power on the workload is 454.1 mW, each bank counted with its own
54.07 mW.

The peak of the summed resident memory over the whole run was 23.8 GB,
without swap, on a machine of 48 GB. The rows of signoff/pending that no
longer fail (``ir:run``, ``parasitics:*``, ``clocks:slew/*``, ``drc:*``)
are removed, and the slack, slew and port skew rows carry these figures.
