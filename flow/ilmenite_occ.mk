# THREADS
# Every stage of the top runs on eleven threads, whatever make is given, and
# the count is part of each stage's hash, so that a rebuild repeats the
# layout (see flow/occ_bank.mk).
override THREADS := 11

# SYNTHESIS
# The bank is a hardened macro here, and its RTL is read for its ports
# only. The SRAM's Liberty lets the elaborator resolve the bank's body.
# Each corner reads the bank view written in that corner's own session.
TOP_RTL := $(filter-out rtl/occ_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_FILES := rtl/occ_pkg.sv $(TOP_RTL)
BANK_ABSTRACT := build/occ_bank/abstract
# The routed bank of the revision being built
BANK_DIR ?= build/occ_bank
MACRO_CELLS := occ_bank
MACRO_LIBS := $(BANK_ABSTRACT)/occ_bank_slow.lib $(NLDM)/fakeram_256x128.lib
SLOW_MACRO_LIBS := $(BANK_ABSTRACT)/occ_bank_slow.lib
FAST_MACRO_LIBS := $(BANK_ABSTRACT)/occ_bank_fast.lib
TYPICAL_MACRO_LIBS := $(BANK_ABSTRACT)/occ_bank_typical.lib
# The floor plan on reads the routed bank's LEF, whose obstructions reach
# 1.6 um further toward the bank's edge than the placed bank's (its wires
# from the pins), so that the top keeps its own wires off them. CI places
# the top on the placed bank's LEF (BANK_LEF on make's command line).
BANK_LEF ?= $(BANK_DIR)/views/occ_bank.lef
MACRO_LEFS := $(BANK_LEF)
SYNTH_PERIOD := 850

# CONSTRAINTS
export SDC_FILES := constraints/ilmenite_occ.func.sdc
export SHIFT_SDC := constraints/ilmenite_occ.shift.sdc

# FLOORPLAN
# Ring, channel and spine are the plan's. The die follows from the bank's
# outline in its abstract.
export BANK_RING := 10
export BANK_CHANNEL := 10.8
export SPINE_HEIGHT := 70
export CORE_MARGIN := 1.08
export MACRO_HALO := 2.0
export MAX_ROUTING_LAYER := M7
export TAP_DISTANCE := 25
export CAM_PIN_TRACKS := 16
FLOORPLAN_SETTINGS = $(BANK_RING) $(BANK_CHANNEL) $(SPINE_HEIGHT) $(CORE_MARGIN) $(MACRO_HALO) $(MAX_ROUTING_LAYER) $(TAP_DISTANCE) $(CAM_PIN_TRACKS)

# SCAN
export SCAN_CHAINS := 6
export SCAN_EXCLUDE := *sync_stage*
SCAN_SETTINGS = $(SCAN_CHAINS) $(SCAN_EXCLUDE)

# POWER GRID
export BUMP_PITCH := 35
export BUMP_PAD := 16
export TOP_STRAP_WIDTH := 1.6
export TOP_STRAP_STEP := 4.0
export CELL_STRAP_PITCH := 10.8
PDN_SETTINGS = $(BUMP_PITCH) $(BUMP_PAD) $(TOP_STRAP_WIDTH) $(TOP_STRAP_STEP) $(CELL_STRAP_PITCH)

# IR DROP
# Typical corner at its nominal 0.7 V. Bank and top logic are estimates
# until the workload gives their power.
export IR_SUPPLY := 0.7
export SRAM_MW := 3.0
export BANK_LOGIC_MW := 20
export TOP_LOGIC_MW := 20
export IR_LIMIT_PCT := 2.5
export FEED_SPACING := 4.0
IR_SETTINGS = $(IR_SUPPLY) $(SRAM_MW) $(BANK_LOGIC_MW) $(TOP_LOGIC_MW) $(IR_LIMIT_PCT) $(FEED_SPACING) $(BUMP_PITCH) $(BUMP_PAD)

$(LEVEL_DIR)/ir.hash: $(LEVEL_DIR)/4_pdn.odb flow/ilmenite_occ/ir.tcl flow/ilmenite_occ/bumps.tcl scripts/bump_sources.tcl FORCE
	$(call hash,$(IR_SETTINGS))

$(LEVEL_DIR)/reports/ir_floorplan.txt: $(LEVEL_DIR)/ir.hash
	$(call run,ir,$(call openroad_run,flow/ilmenite_occ/ir.tcl))
	$(call run,bump_sources,$(call openroad_run,scripts/bump_sources.tcl))

.PHONY: ir
ir: $(LEVEL_DIR)/reports/ir_floorplan.txt

# GLOBAL PLACEMENT
# The slice registers are held beside their bank's queue pins, with their
# select logic in a region that reaches SLICE_DEPTH into the spine, and the
# camera registers in a band across the middle of the spine.
export PLACE_DENSITY := 0.55
export REWEIGHT_OVERFLOW := 79 64 49 29 21
export NET_WEIGHT_MAX := 5
export CRITICAL_NETS_PERCENT := 10
# Spine buses are estimated on M4 to M6, whose best repeater spacing the
# resizer puts at about 207 um, so a closer spacing only adds delay.
export REPEATER_SPACING := 200
export CAM_BAND := 14
export SLICE_DEPTH := 10
GPL_SETTINGS = $(PLACE_DENSITY) $(REWEIGHT_OVERFLOW) $(NET_WEIGHT_MAX) $(CRITICAL_NETS_PERCENT) $(REPEATER_SPACING) $(CAM_BAND) $(SLICE_DEPTH) $(MACRO_HALO) $(PERIOD) $(JUDGE_PERIOD) $(VT_LIST)

# DETAILED PLACEMENT AND SETUP REPAIR
export SETUP_MARGIN := 0
export SLVT_LIMIT := 28
# Output ports keep half the period here, and a register pulled to its port
# lost more on its input side than the port path gained.
export PULL_PORT_REGISTERS := 0
export CLEAR_BLOCKAGES := 0
DPL_SETTINGS = $(PERIOD) $(JUDGE_PERIOD) $(SETUP_MARGIN) $(SLVT_LIMIT) $(PULL_PORT_REGISTERS)

# CLOCK TREE
# The bank clock pins are driven early by the bank's mean register arrival,
# which the bank's final stage writes from its extracted parasitics at each
# corner. The bank's own tree report read 340.7 ps at the slow corner where
# the routed bank gave 321.1 ps (bank-route-10), so the top waits for the
# bank's final stage before its tree is built. The trunk to them is
# repeated at up to 0.9 of the clock wire length, and BUFx12 stages 100 um
# apart cost about 0.8 ps/um at the slow corner against 1.0 ps/um at 50 um.
BANK_CLOCK_REPORT ?= $(BANK_DIR)/reports/final_clock_arrival.txt
export BANK_CLOCK_REPORT
export CLOCK_WIRE_LENGTH := 120
$(LEVEL_DIR)/7_cts.hash: $(BANK_CLOCK_REPORT)

# Settings that the flow defaults are set here as well, because a top target
# run from the root inherits the bank's values through the environment. The
# top has no SRAM of its own, and a BUFx12 in a delay chain adds about 30 ps.
export CLOCK_BUFFER_DELAY := 35
export CLOCK_BUFFER_STEP := 30
# Camera leaves: a BUFx12 drives at most eight registers within 20 um, about
# 10 fF of wire and pins, which keeps their clock slew well under 60 ps.
export CAM_LEAF_SINKS := 8
export CAM_LEAF_SPAN := 20
# Core leaves over 45 ps of clock slew at the slow corner (about 39 ps at
# typical, which placement parasitics read about a quarter low) are cut into
# runs of at most ten registers within 40 um.
export CORE_LEAF_SLEW := 45
export CORE_LEAF_SINKS := 10
export CORE_LEAF_SPAN := 40
$(LEVEL_DIR)/7_cts.hash: CTS_SETTINGS += $(CORE_LEAF_SLEW) $(CORE_LEAF_SINKS) $(CORE_LEAF_SPAN)

# The tree stage walks the ungated branch through its buffers, and a dummy
# load (a buffer with no output net) below it stopped the stage.
export CTS_OPTIONS := -dont_use_dummy_load

# From the tree on, the bank is timed by views written after its own clock
# tree, whose arcs include its insertion delay. The placed bank's views
# have an ideal clock, so with the bank pins clocked early every path
# across the bank edge reads about 320 ps off, and hold repair ran out of
# buffers on them. The tree, global route and ECO read the bank's early
# views (its global route, parasitics estimated), so that the top need not
# wait for the bank's detailed route. The timing ECO on the routed top and
# the final stage read the routed views, as sign-off does, so that the ECO
# repairs the paths that sign-off times.
BANK_TREE_VIEWS ?= build/occ_bank/views_8_grt
BANK_ROUTED_VIEWS ?= $(BANK_DIR)/views
BACKEND_TARGETS := $(LEVEL_DIR)/7_cts.odb $(LEVEL_DIR)/8_grt.odb
$(LEVEL_DIR)/7_cts.hash $(LEVEL_DIR)/8_grt.hash: \
  $(foreach corner,slow fast typical,$(BANK_TREE_VIEWS)/occ_bank_$(corner).lib)
$(BACKEND_TARGETS): private export SLOW_MACRO_LIBS := $(BANK_TREE_VIEWS)/occ_bank_slow.lib
$(BACKEND_TARGETS): private export FAST_MACRO_LIBS := $(BANK_TREE_VIEWS)/occ_bank_fast.lib
$(BACKEND_TARGETS): private export TYPICAL_MACRO_LIBS := $(BANK_TREE_VIEWS)/occ_bank_typical.lib
# The final stage's rule has three grouped targets, and make takes the
# variables of the one that it was asked for: built for the GDS alone (its
# DEF), the stage timed the top by the bank's abstract views, whose arcs
# leave out the bank's insertion delay (eco1120-top-1 read -46.3 ps and
# hold -64.6 ps across the bank edge in its final report, against +2.6 ps
# and +8.0 ps from the same wires in the ECO). The database, netlist and
# parasitics do not depend on them; the reports do.
ROUTED_TARGETS := $(LEVEL_DIR)/9_eco.odb $(LEVEL_DIR)/final.odb $(LEVEL_DIR)/final.def $(LEVEL_DIR)/final.v
$(LEVEL_DIR)/9_eco.hash $(LEVEL_DIR)/final.hash: \
  $(foreach corner,slow fast typical,$(BANK_ROUTED_VIEWS)/occ_bank_$(corner).lib)
$(ROUTED_TARGETS): private export SLOW_MACRO_LIBS := $(BANK_ROUTED_VIEWS)/occ_bank_slow.lib
$(ROUTED_TARGETS): private export FAST_MACRO_LIBS := $(BANK_ROUTED_VIEWS)/occ_bank_fast.lib
$(ROUTED_TARGETS): private export TYPICAL_MACRO_LIBS := $(BANK_ROUTED_VIEWS)/occ_bank_typical.lib

# GLOBAL ROUTING
# M7 is reduced by the camera tracks in the layer script. The low layers keep
# less room, so the long spine nets climb. With 10% on every layer most of
# them stayed on M2 to M4, and setup TNS at the first global route was twice
# that with these reductions.
export LAYER_ADJUSTMENTS := M2 0.6 M3 0.5 M4 0.3 M5 0.1 M6 0.1
# The setup repair keeps the repeaters of placement and the tree stage. On
# top-pair-1 it removed 134, one of them halfway along a 193 um readout data
# net, whose slew then reached 472 ps.
export GRT_KEEP_BUFFERS := 1
# With that, the repair ended at -75.7 ps and the routes it left read -162.9
# ps, so setup and hold are repaired once more on those routes.
export GRT_SECOND_REPAIR := 1

# TIMING ECO
# Rounds on the routed top, as at the bank (flow/eco.tcl): slew and
# capacitance on the extracted wires, setup by sizing, then hold. The routed
# top of top-request-1, with no ECO, kept -95.0 ps of setup on overloaded
# small repeaters of the spine bus, -38.2 ps of hold and 43 slew pins, which
# are the kinds of miss that the round repairs.
export ECO_REPAIR := 1
# The global route's setup repair left buffers in a row on the top's failing
# paths (42 within 10 um of the next on top-ref-1), which the round removes
# before it sizes.
export ECO_UNCHAIN := 1
# The route of top-lanes-1's round stopped twice on bank pins without an
# access point, on nets that still had their wires (see flow/eco.tcl).
export ECO_BLOCK_PIN_NETS := 1
# Two rounds, as at the bank: the round of top-reset-4 read hold at -3.2 ps
# (SS) and +2.1 ps (FF) on its own estimates before its route, and a route
# moves such endpoints by a few picoseconds (bank-depth-4: +3.9 ps before
# the route, -0.5 ps after it). The second round repairs from the first
# one's extraction.
export ECO_ROUNDS := 2
# One more round for the last violations (flow/eco_fix.tcl): after
# top-reset-5's second round, 15 pins on 14 spine nets read 323.6 to 412.6
# ps of slew at SS against the libraries' 320 ps (the far banks' rsp_data
# and spine repeaters 164 to 233 um from their loads), which the rounds'
# repair_design had found and left (a probe on each round's database), and
# setup read -1.3 ps. Nets over SPLIT_SLEW get a buffer halfway along, 10%
# inside the limit as repair_design's margin is.
# A last round delays the clock leaves of port registers that arrive early
# (flow/eco_clock.tcl): after the second round, routed and extracted, two
# core_clk leaves at the west edge were 53.4 to 54.7 ps before the mean,
# against sign-off's 46.3 ps. A leaf is moved beyond PORT_LEAF_SHARE percent
# of its clock's period. A later revision keeps the base's clock tree, so it
# has no such round: it starts from the base after this round.
ECO_FIX_SCRIPTS := flow/eco_fix.tcl
ifeq ($(REVISION),base)
ECO_FIX_SCRIPTS += flow/eco_clock.tcl
else
# The revision's last round swaps thresholds on the cells of the paths still
# short of setup, with every wire kept (flow/eco_vt.tcl). In eco1120 the
# third round read -3.1 ps on its own estimates and -7.7 ps once routed and
# extracted, on a queue write bit behind five spine repeaters and on the
# register port's prior check; each round that sizes or buffers moves the
# spine's rerouted nets by a few picoseconds again. Endpoints are taken to
# SWAP_MARGIN ps of setup. A swap may take hold down to SWAP_HOLD_MARGIN ps
# at SS and FF, under the rounds' margin, since no wire changes after it
# and the hold read is the routed one; the constraints keep their 8 ps of
# hold uncertainty.
ECO_FIX_SCRIPTS += flow/eco_vt.tcl
export SWAP_MARGIN := 3
export SWAP_HOLD_MARGIN := 1
# A revision's settings of these rounds are part of its ECO stage's hash.
ECO_FIX_SETTINGS = $(ECO_FIX_SCRIPTS) $(SPLIT_SLEW) $(SPLIT_BUFFER) $(SWAP_MARGIN) $(SWAP_HOLD_MARGIN)
endif
export SPLIT_SLEW := 288
export SPLIT_BUFFER := BUFx6f_ASAP7_75t_L
export PORT_LEAF_SHARE := 4
$(LEVEL_DIR)/9_eco.hash: $(ECO_FIX_SCRIPTS)

# DETAILED ROUTING
# Sixteen iterations, with violations kept for sign-off to list. After the
# single iteration of top-route-1, 2,874 of the 8,993 violations were areas
# that the router had not yet finished.
export ROUTE_ITERATIONS := 15
export ROUTE_VIOLATIONS_ALLOWED := 100000

# SPINE TRANSIT
$(LEVEL_DIR)/reports/spine_6_dpl.txt: $(LEVEL_DIR)/6_dpl.odb flow/ilmenite_occ/spine.tcl flow/report.tcl
	$(call run,spine,$(call openroad_run,flow/ilmenite_occ/spine.tcl))

.PHONY: spine
spine: $(LEVEL_DIR)/reports/spine_6_dpl.txt
