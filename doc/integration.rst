Ilmenite-OCC integration notes
==============================

Ilmenite-OCC is the rolling semantic occupancy volume engine of the
perception SoC. It fuses up to four voxel updates a cycle into a volume of
128 x 128 x 4 voxels, recycles the slabs that leave the window as the
vehicle moves, and returns pairs of columns on a readout stream. We build it
in ASAP7 as the top level ``ilmenite_occ`` with eight instances
(``u_bank_0`` to ``u_bank_7``) of one hardened partition ``occ_bank``, each
holding eight ``fakeram_256x128`` SRAMs. With the update queue 16 entries
deep, the banks are 192.3 x 135.5 um (``depth-16``) and the die is
822.3 x 361.8 um (0.298 mm2, 2.27:1) by the top's outline rule. The banks
stand in two rows of four around a 70.2 um spine, with 10.8 um channels
between the columns and a 10.26 um ring. A 512-bit camera feature
bus of the SoC crosses the block on a separate clock. The README's Status
gives the build and sign-off state of each level.

Hand-off views
--------------

``make handoff-views`` builds the views of both levels and both revisions
in ``build/handoff/<revision>/<level>/``, and nothing of it is committed.
Every view is made by make, and a stage reruns when the content of its
inputs changes. The targets of one level are ``make LEVEL=<level>
REVISION=<revision> handoff``.

+-----------------+-------------------------------------------+----------------------------------------------------+
| view            | file                                      | made from                                          |
+=================+===========================================+====================================================+
| routed database | ``<level>.odb``                           | the final stage, after fill                        |
+-----------------+-------------------------------------------+----------------------------------------------------+
| GDS             | ``<level>.gds``                           | the final DEF, the top with the bank's GDS merged  |
+-----------------+-------------------------------------------+----------------------------------------------------+
| netlist         | ``<level>.v``                             | the final database, with fill                      |
+-----------------+-------------------------------------------+----------------------------------------------------+
| SPEF            | ``<level>_slow.spef``, ``_typical``,      | one extraction with the platform rules, under each |
|                 | ``_fast``                                 | corner's name, because the kit has one rule set    |
+-----------------+-------------------------------------------+----------------------------------------------------+
| LEF             | ``<level>.lef``                           | abstract of the final database                     |
+-----------------+-------------------------------------------+----------------------------------------------------+
| Liberty         | ``<level>_slow.lib`` (SS), ``_typical``   | the final database and its extraction, one corner  |
|                 | (TT), ``_fast`` (FF)                      | a session                                          |
+-----------------+-------------------------------------------+----------------------------------------------------+
| SDC             | ``<level>.func.sdc``,                     | the mode's constraints as read on the final        |
|                 | ``<level>.shift.sdc``                     | database, one mode a session (``write_sdc``)       |
+-----------------+-------------------------------------------+----------------------------------------------------+

Each Liberty corner is written by a separate OpenROAD run, because a run
that loads several corners gives all views the clock-to-output of the slow
corner. The views are written from the functional SDC without its
``set_driving_cell`` line, and that copy is kept beside them. The platform
has no layout for the SRAM, and each ``fakeram_256x128`` stays an empty cell
in both GDS files, which sign-off reads as a black box by its LEF pins.

The checked-in SDC files take ``at_mean_arrival`` from the installed
``signoff`` command and read only where that command is installed. The
written SDC has those reference pins resolved. The core period comes from
``PERIOD``, which is 925.9 ps in the base and 892.9 ps in ``eco1120``
(``eco/eco1120.mk``). ``make signoff`` builds both levels of both revisions
to GDS and runs the sign-off command and our checks, which takes hours.

The hand-off views of the top of ``eco1120`` have not been made.

Pins and layers
---------------

On the west and east edges the groups run from south to north. Their pins
are spread evenly over the height of the spine, less 1 um at each end, with
2 um between groups, and they alternate between M4 and M6 tracks.

+------------------+--------------------------------------------------------------------+------+--------+
| edge, group      | ports                                                              | pins | layer  |
+==================+====================================================================+======+========+
| west, register   | ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``,               | 75   | M4, M6 |
|                  | ``reg_addr[5:0]``, ``reg_wdata[31:0]``, ``reg_ack``,               |      |        |
|                  | ``reg_rdata[31:0]``                                                |      |        |
+------------------+--------------------------------------------------------------------+------+--------+
| west, scan       | ``scan_en``, ``test_mode``, ``scan_in[5:0]``, ``scan_out[5:0]``    | 14   | M4, M6 |
+------------------+--------------------------------------------------------------------+------+--------+
| west, clock      | ``core_clk``, ``core_rst_n``                                       | 2    | M4, M6 |
+------------------+--------------------------------------------------------------------+------+--------+
| west, update     | ``upd_tvalid``, ``upd_tuser``, ``upd_tready``,                     | 291  | M4, M6 |
|                  | ``upd_tkeep[31:0]``, ``upd_tdata[255:0]``                          |      |        |
+------------------+--------------------------------------------------------------------+------+--------+
| east, request    | ``rdq_tvalid``, ``rdq_tready``, ``rdq_tdata[29:0]``                | 32   | M4, M6 |
+------------------+--------------------------------------------------------------------+------+--------+
| east, response   | ``rdo_tvalid``, ``rdo_tready``, ``rdo_tuser[1:0]``,                | 260  | M4, M6 |
|                  | ``rdo_tdata[255:0]``                                               |      |        |
+------------------+--------------------------------------------------------------------+------+--------+
| north, camera    | ``cam_in_data[255:0]``, ``cam_in_valid``, ``cam_clk``,             | 515  | M7     |
|                  | ``cam_rst_n``, ``cam_in_data[511:256]``, west to east              |      |        |
+------------------+--------------------------------------------------------------------+------+--------+
| south, camera    | ``cam_out_data[255:0]``, ``cam_out_valid``,                        | 513  | M7     |
|                  | ``cam_out_data[511:256]``, west to east                            |      |        |
+------------------+--------------------------------------------------------------------+------+--------+
| die face, supply | ``VDD`` and ``VSS`` on the bump straps                             |      | M9     |
+------------------+--------------------------------------------------------------------+------+--------+

The top routes signals on M2 to M7 and clock nets on M5 to M7, although the
router still takes clock leaf nets on the lower layers. The banks route M1
to M5 and leave M6 and above to the top. M8 and M9 carry power only.

Clocks
------

The three clocks are asynchronous to each other. Apart from the resets, the
only crossing is the register port, whose request and acknowledge pass
two-stage synchronizers while its buses are held. Every path between
``reg_clk`` and ``core_clk`` is bounded to one core period.

+--------------+----------------------------------------------------+-------------------+----------------------+
| clock        | period in ``func``                                 | setup uncertainty | pin                  |
+==============+====================================================+===================+======================+
| ``core_clk`` | 925.9 ps (base), 892.9 ps (``eco1120``, not built) | 27.8 ps in both   | west, clock group    |
+--------------+----------------------------------------------------+-------------------+----------------------+
| ``cam_clk``  | 1,000 ps                                           | 30 ps             | north, centre of the |
|              |                                                    |                   | camera row           |
+--------------+----------------------------------------------------+-------------------+----------------------+
| ``reg_clk``  | 10,000 ps                                          | 300 ps            | west, register group |
+--------------+----------------------------------------------------+-------------------+----------------------+

Hold uncertainty is 8 ps on all three clocks. In ``shift`` all of them run
at 10,000 ps with 300 ps of setup uncertainty. Both modes take 5% early and
late derates on cells and nets, and 10% on the SRAM, which has a typical
view only. Placement is also judged at 892.9 ps, even for the base revision.

The top registers of ``core_clk`` hang on a tree of ``BUFx12`` buffers. The
eight bank clock pins are taken off the port before that tree is built and
are driven by a separate trunk. The two banks of a column meet at one buffer
on the spine just above the camera band, and the columns are joined in pairs
along the spine, which puts each bank pin at the same wire length from the
root. The trunk or the top tree is then delayed at its root until each bank,
taken at its pin arrival plus the mean register arrival of the routed bank,
meets the mean arrival of the top registers at SS.

``cam_clk`` runs from its pin on the centre line of the die, the middle of
the centre channel, to the register band at the centre of the spine. Its
leaves are cut into runs of at most eight registers within 20 um.
``reg_clk`` stays local to the west end.

The port budgets count from the mean clock arrival of the registers of their
clock in the layout, taken midway between early and late, with clock gates
left out (``at_mean_arrival``). The outside timing of each port is referred
to that mean, not to the clock pin. Sign-off holds each port register within
5% of the period of that mean (46.3 ps on ``core_clk`` and 50 ps on
``cam_clk``).

+--------------------------------------------------+------------------------------------+--------------------------+
| figure                                           | value                              | run                      |
+==================================================+====================================+==========================+
| port skew in sign-off, core_clk                  | 27.8 ps SS (46.3 ps allowed)       | ``top-reset-5``          |
+--------------------------------------------------+------------------------------------+--------------------------+
| port skew in sign-off, cam_clk                   | 44.8 ps SS (50 ps allowed)         | ``top-reset-5``          |
+--------------------------------------------------+------------------------------------+--------------------------+
| port skew in sign-off, the bank                  | 25.9 ps SS                         | ``bank-budget-2``        |
+--------------------------------------------------+------------------------------------+--------------------------+
| banks' registers ahead of the top's, flat timing | 49.0 to 55.3 ps SS, 31.0 to 37.0   | ``top-reset-5`` on       |
|                                                  | ps FF (46.3 ps allowed)            | ``bank-budget-2``        |
+--------------------------------------------------+------------------------------------+--------------------------+

Sign-off times the top with the banks' Liberty views, whose arcs hold the
bank's own insertion delay, and meets each level's port skew. Flat timing,
which reads both netlists with their parasitics, puts the banks' registers
further ahead of the top's at SS than the 5%, which is an open item.

Resets
------

Every reset is active low, asserted asynchronously and released through a
two-stage synchronizer in its domain. The core and register-port resets are
staged. Their ready and acknowledge registers enter and leave reset one edge
ahead of the logic behind them. The banks take the core reset one edge after
the top logic, from a register of the top, as a synchronous reset.

+----------------+--------------------------------+--------------------------------------------------------+
| reset          | minimum low time               | what it clears                                         |
+================+================================+========================================================+
| ``core_rst_n`` | 24 ``core_clk`` cycles (22.2   | the volume (by the initial clear), PRIOR, origin,      |
|                | ns at 925.9 ps, 21.4 ns at     | counters, queues, pipelines, the output buffer and the |
|                | 892.9 ps)                      | core side of the register port                         |
+----------------+--------------------------------+--------------------------------------------------------+
| ``cam_rst_n``  | 4 ``cam_clk`` cycles           | both camera-bus stages (valid to 0)                    |
+----------------+--------------------------------+--------------------------------------------------------+
| ``reg_rst_n``  | 4 ``reg_clk`` cycles           | the ``reg_clk`` side of the register port              |
+----------------+--------------------------------+--------------------------------------------------------+

Each minimum covers the synchronizer, the staged reset pipeline and one edge
of every clock gate in front of a register with a reset value. The core
minimum is longer because a register-port reset can take up to 10 ns to drop
a registered request, and the core must still be in reset when it sees the
request low. If ``reg_rst_n`` falls after ``core_rst_n`` while both are low,
``core_rst_n`` must stay low for its minimum after ``reg_rst_n`` fell.
``reg_req`` may still be 1 at the first ``reg_clk`` edge of a register-port
reset and must be 0 from the second edge until release. A write whose
request was registered at a ``reg_clk`` edge before ``reg_rst_n`` fell is
made, and one whose request is first seen in the reset is not.

After a core reset each bank clears all its words in 256 cycles, and
``upd_tready`` and ``rdq_tready`` stay at 0 until all banks are done. Each
reset alone and together is given in the interface specification (section
Resets). In the SDC a reset port is bounded to one period of its domain on
its way to the synchronizer, with no hold check. With ``test_mode`` at 1 the
reset reaches its domain straight from the pin.

Port budgets
------------

The shares below are taken outside the block, and each minimum delay is 0.
Inputs are driven by ``BUFx2_ASAP7_75t_R``, and each output drives 10 fF.
The ``eco1120`` revision keeps the percentages at its period, and only
``core_clk`` changes.

+----------------------------------------------------+--------------+----------------+-----------------------+
| ports in ``func``                                  | outside      | base, 925.9 ps | ``eco1120``, 892.9 ps |
+====================================================+==============+================+=======================+
| inputs ``upd_*``, ``rdq_*``, ``rdo_tready``        | 40%          | 370.36 ps      | 357.16 ps             |
+----------------------------------------------------+--------------+----------------+-----------------------+
| outputs ``upd_tready``, ``rdq_tready``, ``rdo_*``  | 50%          | 462.95 ps      | 446.45 ps             |
+----------------------------------------------------+--------------+----------------+-----------------------+
| inputs ``reg_req``, ``reg_we``, ``reg_addr``,      | 40% of 10 ns | 4,000 ps       | 4,000 ps              |
| ``reg_wdata``                                      |              |                |                       |
+----------------------------------------------------+--------------+----------------+-----------------------+
| outputs ``reg_ack``, ``reg_rdata``                 | 50% of 10 ns | 5,000 ps       | 5,000 ps              |
+----------------------------------------------------+--------------+----------------+-----------------------+
| ``cam_in_*``, ``cam_out_*``                        | 45% of 1 ns  | 450 ps         | 450 ps                |
+----------------------------------------------------+--------------+----------------+-----------------------+
| ``scan_in[3:0]``, ``scan_out[3:0]``                | 50%          | 462.95 ps      | 446.45 ps             |
+----------------------------------------------------+--------------+----------------+-----------------------+
| ``scan_in[4]``, ``scan_out[4]``                    | 50% of 1 ns  | 500 ps         | 500 ps                |
+----------------------------------------------------+--------------+----------------+-----------------------+
| ``scan_in[5]``, ``scan_out[5]``                    | 50% of 10 ns | 5,000 ps       | 5,000 ps              |
+----------------------------------------------------+--------------+----------------+-----------------------+

The figures are taken from the rounded periods that the SDC uses. In
``shift`` the same percentages apply at 10,000 ps.

Camera feature bus
------------------

The bus passes through two register stages of 513 bits (data and valid) on
``cam_clk``, with nothing between them and no path to the other clocks.
``cam_out_valid`` repeats ``cam_in_valid`` exactly two ``cam_clk`` edges
later. ``cam_out_data`` repeats ``cam_in_data`` two edges later for each
valid beat and holds the last valid beat otherwise, because only the second
stage is gated. The 1,026 flip-flops sit in a band 14 um tall at the centre
of the spine, under the span of the camera pins.

Every bit enters on the north edge and leaves on the south edge at the same
x, and runs straight down on M7 over the upper bank row, the spine and the
lower row. The pins stand on M7 tracks 1.024 um apart (16 tracks of 0.064
um), centred on ``cam_clk`` at the centre line of the die. The bus takes one
M7 track in sixteen over its span, and global routing removes that share
from the M7 capacity. The neighbours abut the block north and south and must
meet these x positions.

Power grid and IR drop
----------------------

The supply enters through a flip-chip bump array on a 35 um grid centred on
the die, with VDD and VSS in a checkerboard and 16 um pads. The sign-off
configuration feeds the grid at 824 VDD and 832 VSS points, 4 um apart
on the M9 straps under each pad.

- M9 carries four straps 1.6 um wide at a 4.0 um step (VDD, VSS, VDD,
  VSS) under each bump column, and the supply pins of the top.
- M8 carries four such straps across each bump row, three groups of them
  along each SRAM row.
- M5 carries straps at a 10.8 um pitch for the top cells.
- Stacks join M1 to M2, M2 to M5, M5 to M8 (cut to eight rows) and M8 to M9.
- Each bank is reached by stacks from the M8 straps that cross its M5
  supply straps, which are its supply pins. Inside, the bank has M1 and M2
  rails and M5 straps across the M4 supply stripes of its SRAMs.

The static drop limit of 3% per rail is split between the levels, because
their drops add:

- 2.5% at the top (15.8 mV at 0.63 V), from the bumps to the bank supply
  pins and the top rails
- 0.5% in a bank (3.2 mV), from its M5 pins to its cells and SRAM pins

+-------------+-------------+-------------------------------------------------+--------------------+
| share       | limit       | measured in sign-off, TT, the workload's power  | run                |
+=============+=============+=================================================+====================+
| top         | 2.5%        | 2.14% VSS, 1.99% VDD (453.9 mW)                 | ``top-reset-5``    |
+-------------+-------------+-------------------------------------------------+--------------------+
| bank        | 0.5%        | 0.32% VDD, 0.31% VSS (53.9 mW)                  | ``bank-budget-2``  |
+-------------+-------------+-------------------------------------------------+--------------------+
| bank,       | 0.5%        | 0.34% VDD, 0.33% VSS (55.1 mW)                  | ``eco1120-bank-4`` |
| ``eco1120`` |             |                                                 |                    |
+-------------+-------------+-------------------------------------------------+--------------------+

The two levels' drops add to 2.45% on VSS and 2.31% on VDD in the base
revision, inside the 3% per rail. That is the sum of the two checks; the
hierarchy has not been solved as one grid.

Scan and test
-------------

Full scan uses mux-D flip-flops (``SDFH``), whose only output is inverting,
so a chain may invert. The chains are stitched by location after global
placement, and no chain mixes clocks. The reset synchronizer stages and the
register-port synchronizers are in no chain.

+---------+--------------+------------------------------------------------------------------+---------------------+
| chain   | clock        | path                                                             | flops               |
+=========+==============+==================================================================+=====================+
| 0 to 3  | ``core_clk`` | ``scan_in[i]``, chain i of ``u_bank_0``, 2, 4, 6, 7, 5, 3 and 1, | 5,079 to 5,087 each |
|         |              | then the core registers of the top, to ``scan_out[i]``           |                     |
+---------+--------------+------------------------------------------------------------------+---------------------+
| 4       | ``cam_clk``  | the two camera stages                                            | 1,026               |
+---------+--------------+------------------------------------------------------------------+---------------------+
| 5       | ``reg_clk``  | the ``reg_clk`` side of the register port                        | 74                  |
+---------+--------------+------------------------------------------------------------------+---------------------+
| bank, 4 | ``core_clk`` | ``scan_in`` at the west end of the bank pin edge to ``scan_out`` | 1,857 in all        |
|         |              | at its east end                                                  |                     |
+---------+--------------+------------------------------------------------------------------+---------------------+

Chain lengths are those of the scan flush on ``top-reset-5`` with the banks
of ``bank-budget-2`` (21,424 flops in the top's six chains, 464 or 465 in
each of the bank's four). At 100 MHz a core chain loads in about 50.9 us
and the camera chain in 10.3 us.

``scan_en`` and ``test_mode`` are static controls, held at 0 in ``func`` and
at 1 in ``shift`` by case analysis in the SDC. ``scan_en`` is also the test
enable of all clock gates, and ``test_mode`` at 1 bypasses the reset
synchronizers. The bank has no reset synchronizer, and its ``test_mode``
port has no load. The shift SDC keeps the exceptions of the register port
crossing, and shift timing is checked by sign-off only.

Bank abstract
-------------

The upper row (``u_bank_0``, 2, 4 and 6) stands in R0 with its SRAMs to the
north, and the lower row (``u_bank_1``, 3, 5 and 7) is mirrored (MX) with
its SRAMs to the south, so every bank has its pin edge on the spine. Banks
2k and 2k + 1 share column k.

Every bank signal pin is on M5 on that edge. From west to east the groups
are scan in (with ``scan_en`` and ``test_mode``), clear status, credit,
queue write, clock and reset, read request, response and scan out. Each pin
keeps two free M5 tracks between it and a supply strap pair. Every bank
input is registered at the first edge inside, and every output comes from a
register. The bank ports are given in the interface specification (section
Bank partition).

+----------------------+----------------------+--------------------------------------+--------------------------+
| view                 | make target          | made from                            | read by the top          |
+======================+======================+======================================+==========================+
| placed abstract, LEF | ``bank-abstract``    | detailed placement, estimated        | synthesis, placement, CI |
| and Liberty          |                      | parasitics, ideal clock              | floor plan               |
+----------------------+----------------------+--------------------------------------+--------------------------+
| early views, Liberty | ``bank-early-views`` | global route, estimated parasitics,  | clock tree, global route |
| only                 |                      | with insertion delay                 | and ECO                  |
+----------------------+----------------------+--------------------------------------+--------------------------+
| routed views, LEF    | ``bank-views``       | final database and its extraction    | floor plan, final stage, |
| and Liberty          |                      |                                      | sign-off                 |
+----------------------+----------------------+--------------------------------------+--------------------------+
| mean register clock  | ``bank-final``       | extraction at SS and FF              | clock tree               |
| arrival              |                      |                                      |                          |
+----------------------+----------------------+--------------------------------------+--------------------------+

The obstructions of the routed LEF reach 1.6 um further toward the bank edge
than those of the placed LEF, because of the wires from the pins. The SRAM
has a typical Liberty view only, which all corners read with a 10% derate.
The SRAM arcs in the bank views at SS and FF are estimates for that reason.
The timing of the top reads a bank by its Liberty view, and only our flat
timing reads both netlists with their parasitics. A view has one arc for
each output, written with the bank's late derate of 1.05. The top's
constraints therefore give the bank instances an early derate of 0.95/1.05,
so that hold from a bank is read from 0.95 of the nominal delay, as flat
timing reads it. The late derate of the top then applies a second time to
the same arcs, which leaves setup from a bank on the pessimistic side.

In ``func`` the bank takes 70% of the period outside on ``qin_*`` and
``core_rst_n``, 80% on ``rdq_*``, 50% on the scan ports, ``scan_en`` and
``test_mode``, and 85% on all other ports. Every minimum is 0 but those of
``rdq_*``, which is 5% of the period, because the read request reaches a
bank only after it has crossed the spine from a register of the top, and
of ``qin_*``, which is 2%, because the queue write passes the clock-to-output
of a slice register and a pin driver on its way.

Revision eco1120
----------------

The 1.12 GHz revision waits on the carmaker's approval of a faster camera
frame rate. The base revision therefore signs off at 1.08 GHz, and both
revisions are delivered.

As planned, ``eco1120`` is closed in timing ECO rounds on the routed
databases of the base revision. Logic, clock tree, macros and pins stay as
they are, and the pins, outlines and clock structure above are meant to hold
for both revisions. At most 3% of the instances of each level may be added,
resized or moved, one bank master serves all eight instances, and setup
uncertainty stays at 27.8 ps.

The revision is built by ``make LEVEL=<level> REVISION=eco1120``, in
``build/<level>_eco1120/``. Its rounds start from the routed database that
the base's own ECO stage left before fill, and each round is one repair
session and one route session of ``flow/eco.tcl``. ``eco/eco1120.mk`` sets
the core period to 892.9 ps, sizes toward 878 ps to cover the error of the
repair's estimates on rerouted nets, and runs two rounds. At the top, the
base's ECO stage follows its rounds with two more (``ECO_FIX_SCRIPTS`` in
``flow/ilmenite_occ.mk``): one whose repair step is ``flow/eco_fix.tcl`` (a
buffer halfway along each net over 288 ps of slew at SS, then setup
sizing) and one of ``flow/eco_clock.tcl`` (clock buffers ahead of the loads
of a leaf whose port registers arrive more than 4% of the period early,
then hold repair). The top's revision starts from the base after both and
runs the first of them only, since it keeps the base's clock tree, and
then a round of ``flow/eco_vt.tcl``, which swaps thresholds on the cells
of the paths still within 3 ps of setup and keeps every wire. The
sign-off configurations ``signoff/occ_bank-eco1120.toml`` and
``signoff/ilmenite_occ-eco1120.toml`` freeze logic, pins, outline and clock
tree against the base's final database and carry the revision's goals on
the period and on the share of cells added, resized and moved.

+----------------+----------------------------------+---------------------------------+
| port group     | base, 925.9 ps                   | ``eco1120``, 892.9 ps           |
+================+==================================+=================================+
| top inputs     | 370.4 ps (40%)                   | 357.2 ps (40%)                  |
+----------------+----------------------------------+---------------------------------+
| top outputs    | 463.0 ps (50%)                   | 446.5 ps (50%)                  |
+----------------+----------------------------------+---------------------------------+
| camera bus     | 450.0 ps each way (45% of 1 ns)  | unchanged                       |
+----------------+----------------------------------+---------------------------------+
| bank ports     | percentages of Bank abstract     | the same percentages            |
+----------------+----------------------------------+---------------------------------+

The bank of the revision is closed against the bank's own port budgets at
the new period, not against the top's extracted arrivals at each copy's
pins. The top's revision starts from a base top that is routed and signed
off.

Open items
----------

The design is not signed off. Every miss of each level stands in
``signoff/pending`` with its figure, and the Status table of the README
gives the latest state of each level. We do not copy the figures here,
because they change from run to run.

The open items that touch integration are:

- flat timing across the hierarchy with the routed banks, the banks'
  clock arrival against the top's registers among its misses
- spine transit at 892.9 ps on the routed base
- the hand-off views of the top of ``eco1120``, which have not been made
- the drop of the whole hierarchy solved as one grid
