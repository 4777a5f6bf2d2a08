Mutants
=======

Run ``mutants-1``: ``signoff run signoff/ilmenite_occ.toml --only mutants
-j 4`` on commit a53151e (668 s). Both bars passed, with seven survivors:

::

    survivor 3 (all): rtl/occ_bank_clear.sv:138: u_bank_1.u_clear.ready stuck at 1 in 'ready & ~written_1[s]'
    survivor 8 (all): rtl/occ_recycle_range.sv:15: u_recycle_sched.u_range_x.magnitude[12] stuck at 0
    survivor 90 (control): rtl/occ_bank_clear.sv:186: u_bank_5.u_clear.sram_pending stuck at 1
    survivor 92 (control): rtl/occ_recycle_sched.sv:177: 'state == ISSUE' stuck at 1
    survivor 96 (control): rtl/occ_bank_rmw.sv:102: u_bank_3.u_rmw.port_free stuck at 0 in '~port_free'
    survivor 101 (control): rtl/occ_bank_clear.sv:187: u_bank_5.u_clear.sram_pending stuck at 0
    survivor 106 (control): rtl/occ_bank_clear.sv:182: 'head_word[6:0] == slab' inverted

Each got a better test at the ports (commit dc7fca0). Steps of +4096 and
-4096 must recycle all 128 slabs (8). The new run ``clears`` sends backlogs
ending on slab words, updates mixing slab and other words right behind a
header, and a run of 150 updates to one word behind a one-slab header, and
reads STATUS 160 cycles after the header: the bound is a full queue of older
updates, the marker and five edges, and 16 writes on free edges (3, 90, 101,
106). The new run ``pauses`` asserts that ``rdq_tready`` never pauses when
no bank of the readout pairs is starved, and bounds how long a beat waits
under readouts every cycle to its own SRAM (96).

Run ``mutants-2`` on commit 85e26b2 (522 s): both bars passed and only
survivor 92 is left. ``active_x`` and ``active_y`` are loaded only in MEASURE
and cleared by grants, ISSUE is left only when both are 0, and reset clears
them with the state, so the term ``state == ISSUE`` changes no output. The
tool's proof did not finish in its time, so the mutant stands as a survivor
that we believe no test can catch. The margin of the ``upd_tready`` bound
that catches survivor 90 is narrow (9 cycles measured on the RTL against a
bound of 15, and 24 with the mutant).
