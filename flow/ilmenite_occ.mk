# SYNTHESIS
# The bank is a hardened macro here, and its RTL is read for its ports
# only. The SRAM's Liberty lets the elaborator resolve the bank's body.
TOP_RTL ?= $(filter-out rtl/occ_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_FILES := rtl/occ_pkg.sv $(TOP_RTL)
BANK_ABSTRACT ?= build/occ_bank/abstract
MACRO_CELLS := occ_bank
MACRO_LIBS ?= $(wildcard $(BANK_ABSTRACT)/occ_bank*.lib) $(NLDM)/fakeram_256x128.lib
MACRO_LEFS ?= $(BANK_ABSTRACT)/occ_bank.lef
SYNTH_PERIOD ?= 850

# CONSTRAINTS
export SDC_FILES := constraints/ilmenite_occ.func.sdc
export SHIFT_SDC := constraints/ilmenite_occ.shift.sdc

# FLOORPLAN
# Ring, channel and spine are the plan's. The die follows from the bank's
# outline in its abstract.
export BANK_RING ?= 10
export BANK_CHANNEL ?= 10.8
export SPINE_HEIGHT ?= 70
export CORE_MARGIN ?= 1.08
export MACRO_HALO ?= 2.0
export MAX_ROUTING_LAYER ?= M7
export TAP_DISTANCE ?= 25
export CAM_PIN_TRACKS ?= 16
FLOORPLAN_SETTINGS = $(BANK_RING) $(BANK_CHANNEL) $(SPINE_HEIGHT) $(CORE_MARGIN) $(MACRO_HALO) $(MAX_ROUTING_LAYER) $(TAP_DISTANCE) $(CAM_PIN_TRACKS)

# SCAN
export SCAN_CHAINS ?= 6
export SCAN_EXCLUDE ?= *sync_stage*
SCAN_SETTINGS = $(SCAN_CHAINS) $(SCAN_EXCLUDE)

# POWER GRID
export BUMP_PITCH ?= 35
export BUMP_PAD ?= 16
export TOP_STRAP_WIDTH ?= 1.6
export TOP_STRAP_STEP ?= 4.0
export CELL_STRAP_PITCH ?= 10.8
PDN_SETTINGS = $(BUMP_PITCH) $(BUMP_PAD) $(TOP_STRAP_WIDTH) $(TOP_STRAP_STEP) $(CELL_STRAP_PITCH)

# IR DROP
# Typical corner at its nominal 0.7 V. Bank and top logic are estimates
# until the workload gives their power.
export IR_SUPPLY ?= 0.7
export SRAM_MW ?= 3.0
export BANK_LOGIC_MW ?= 20
export TOP_LOGIC_MW ?= 20
export IR_LIMIT_PCT ?= 2.5
export FEED_SPACING ?= 4.0

# PLACEMENT
export PLACE_DENSITY ?= 0.55
export SETUP_MARGIN ?= 0
export CAM_BAND ?= 14
export BUS_LAYER ?= M6
GPL_SETTINGS = $(PLACE_DENSITY) $(PERIOD) $(JUDGE_PERIOD) $(VT_LIST) $(SETUP_MARGIN) $(CAM_BAND) $(BUS_LAYER)
DPL_SETTINGS = $(PERIOD) $(JUDGE_PERIOD) $(SETUP_MARGIN)
