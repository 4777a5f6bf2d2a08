# THREADS
# Every stage of the bank runs on six threads, whatever make is given, and
# the count is part of each stage's hash, so that a rebuild repeats the run
# that the records name.
override THREADS := 6

# SYNTHESIS
BANK_RTL := $(sort $(wildcard rtl/occ_bank*.sv))
RTL_FILES := rtl/occ_pkg.sv rtl/occ_sram.sv rtl/occ_clock_gate.sv rtl/occ_sync_bit.sv rtl/occ_reset_sync.sv $(BANK_RTL)
MACRO_CELLS := fakeram_256x128
MACRO_LIBS := $(NLDM)/fakeram_256x128.lib
# The SRAM has a typical view only, which every corner reads.
SLOW_MACRO_LIBS := $(MACRO_LIBS)
FAST_MACRO_LIBS := $(MACRO_LIBS)
TYPICAL_MACRO_LIBS := $(MACRO_LIBS)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SYNTH_PERIOD := 850

# CONSTRAINTS
export SDC_FILES := constraints/occ_bank.func.sdc
export SHIFT_SDC := constraints/occ_bank.shift.sdc

# FLOORPLAN
# Utilisation counts standard cells, taps and SRAMs over the core. The SRAM
# pin channel is sized from the wires that cross it.
export CORE_UTILISATION := 52
export CHANNEL_WIRES := 460
export CHANNEL_TRACK_USE := 0.70
export MACRO_HALO := 2.0
# The SRAM row is mirrored about its horizontal axis, so that address,
# enables and clock, at the top of the SRAM's pin edge, face the channel
# mouths (bank-route-4).
export SRAM_ROW_FLIP ?= 1
export CORE_MARGIN := 2.16
export PIN_LAYER := M5
export MAX_ROUTING_LAYER := M5
export TAP_DISTANCE := 25
FLOORPLAN_SETTINGS = $(STRAP_PITCH) $(STRAP_WIDTH) $(STRAP_SPACING) $(STRAP_OFFSET) $(SRAM_ROW_FLIP) $(CORE_UTILISATION) $(CHANNEL_WIRES) $(CHANNEL_TRACK_USE) $(MACRO_HALO) $(CORE_MARGIN) $(PIN_LAYER) $(MAX_ROUTING_LAYER) $(TAP_DISTANCE) $(VT_LIST)

# SCAN
export SCAN_CHAINS := 4
export SCAN_EXCLUDE := *sync_stage*
SCAN_SETTINGS = $(SCAN_CHAINS) $(SCAN_EXCLUDE)

# POWER GRID
export STRAP_PITCH := 5.4
export STRAP_WIDTH := 0.12
export STRAP_SPACING := 0.072
export STRAP_OFFSET := 0.300
PDN_SETTINGS = $(STRAP_PITCH) $(STRAP_WIDTH) $(STRAP_SPACING) $(STRAP_OFFSET)

# GLOBAL PLACEMENT
# The logic band below the SRAM row holds about three times the cell area,
# and at 0.62 the placer packed the logic into a blob whose middle the
# detailed router could not clear (31,079 violations kept, 25k of them
# there, bank-route-6). At 0.40 it spreads over more of the band.
export PLACE_DENSITY := 0.40
export REWEIGHT_OVERFLOW := 79 64 49 29 21
export NET_WEIGHT_MAX := 5
export CRITICAL_NETS_PERCENT := 10
export REPEATER_SPACING := 80
export CHANNEL_MOUTH := 4.32
# The read multiplexers of all eight SRAMs meet below the third channel
# mouth, and the router kept 1,450 of its 1,585 violations in that 20 x 10
# um after seven iterations (bank-route-12). Routability-driven placement
# spreads them: global route setup went from -81.3 to -23.5 ps and the
# router's second iteration from 5,855 to 3,349 violations (bank-rd-1).
# At the placer's own inflation the spot came back once the pins moved
# (bank-route-14). Twice the inflation, up to four times a cell's area,
# cut the worst route guide overload there from 187 to 71 and global route
# setup from -28.1 to -5.9 ps (bank-rd-2).
export ROUTABILITY_DRIVEN := 1
export ROUTABILITY_OPTIONS := -routability_inflation_ratio_coef 5 -routability_max_inflation_ratio 4
GPL_SETTINGS = $(ROUTABILITY_DRIVEN) $(ROUTABILITY_OPTIONS) $(PLACE_DENSITY) $(REWEIGHT_OVERFLOW) $(NET_WEIGHT_MAX) $(CRITICAL_NETS_PERCENT) $(REPEATER_SPACING) $(CHANNEL_MOUTH) $(PERIOD) $(JUDGE_PERIOD) $(VT_LIST)

# Two sites each side of every cell. Without padding the logic under the
# channel mouths reached 99% in 5 um bins, where the SRAM wires leave, and
# detailed routing kept 28,516 violations after two iterations
# (bank-route-5).
export CELL_PADDING := 2
# Cells that legalisation moves out of the pin channels gather on the row
# below each channel mouth, where the channel's wires turn into the band.
# That pile held up to 81% cell area in 5 um bins and the router's densest
# violations (bank-study-1). Six sites each side leave at most 58%
# (bank-study-7).
export CHANNEL_CELL_PADDING := 6

# DETAILED PLACEMENT AND SETUP REPAIR
export SETUP_MARGIN := 0
export SLVT_LIMIT := 28
export PULL_PORT_REGISTERS := 1
export CLEAR_BLOCKAGES := 1

# CLOCK TREE
# An SRAM pair's clock buffer ends below its channel, and its pins lie 84 um
# up, so the buffer and that run come to about 160 ps (bank-route-2).
export CLOCK_BUFFER_DELAY := 160
# Clock gates with up to 64 registers get a one-level branch, a BUFx12 for
# each 16 of them, and gates are trimmed in BUFx12 steps of about 35 ps.
export FLAT_GATE_SINKS := 64
export FLAT_BUFFER_SINKS := 16
export CLOCK_BUFFER_STEP := 35

# DETAILED ROUTING
# With the clock spacing rule off, the M2 reserve and the padding below the
# channel mouths, the first iteration left 11,709 violations and the tenth
# 1,183, all but 63 of them in one 20 um square below the third channel
# mouth, still falling about 10% an iteration (bank-route-11). The router
# runs to its own stop, and what remains is kept for sign-off to list.
export ROUTE_ITERATIONS := 64
export ROUTE_VIOLATIONS_ALLOWED := 100000

# TIMING ECO
# At queue depth 16 one round left the queue write 1.6 ps short of setup and
# 3.9 ps short of hold at FF in sign-off (bank-depth-2), so a second round
# starts from the first one's extraction.
export ECO_ROUNDS := 2

# GLOBAL ROUTING
# M2 is the pin-access layer of every cell and loses one track in seven to
# the rails. At 8% reserve global routing gave it more wire than M4 and the
# router left half its violations there (bank-study-1). At 30% the long
# horizontal runs move to M4. M3 stays at 8%, since the channel mouths
# overflowed with 25% on M3 (bank-study-5).
export LAYER_ADJUSTMENTS := M2 0.3 M3 0.08 M4 0.08 M5 0.08
# The tree builder's double-spacing rule sat on 272 clock nets, the leaf
# nets of the flattened gate branches among them, and those nets took part
# in a quarter of the router's violations (bank-study-1). Clock nets are
# routed with the default rule.
export CLOCK_SPACING_RULE := 0
DPL_SETTINGS = $(PERIOD) $(JUDGE_PERIOD) $(SETUP_MARGIN) $(SLVT_LIMIT) $(PULL_PORT_REGISTERS) $(CLEAR_BLOCKAGES)
