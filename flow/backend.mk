# PLACEMENT PADDING
# Sites kept free on each side of every cell in placement and each
# legalisation after it (0 unless the level sets it).
export CELL_PADDING ?= 0

# CLOCK TREE
# The tree is built of one strong buffer, routed on M5 (see set_flow_options).
export CTS_BUFFER ?= BUFx12_ASAP7_75t_R
export CTS_BUFFERS ?= $(CTS_BUFFER)
export CTS_OPTIONS ?=
export CLOCK_WIRE_LENGTH ?= 60
export HOLD_MARGIN ?= 6
# Estimates for hanging the SRAM clock pins on the register tree: a
# repeated M5 clock wire, and one tree buffer with its run to the pins, both
# at the slow corner.
export CLOCK_WIRE_DELAY ?= 0.7
export CLOCK_BUFFER_DELAY ?= 35
export CLOCK_BUFFER_STEP ?= 35
CTS_SETTINGS = $(CTS_BUFFER) $(CTS_BUFFERS) $(CTS_OPTIONS) $(FLAT_GATE_SINKS) $(FLAT_BUFFER_SINKS) $(CLOCK_BUFFER_STEP) $(CLOCK_WIRE_LENGTH) $(CLOCK_WIRE_DELAY) $(CLOCK_BUFFER_DELAY) $(CAM_LEAF_SINKS) $(CAM_LEAF_SPAN) $(HOLD_MARGIN) $(PERIOD) $(JUDGE_PERIOD) $(SETUP_MARGIN) $(SLVT_LIMIT)
CTS_SCRIPTS := flow/common.tcl flow/cts.tcl flow/clock_trim.tcl flow/repair.tcl flow/hold.tcl flow/report.tcl $(LAYER_SCRIPTS) $(wildcard flow/$(LEVEL)/clock.tcl)

$(LEVEL_DIR)/7_cts.hash: $(LEVEL_DIR)/6_dpl.odb $(CTS_SCRIPTS) $(SDC_FILES) FORCE
	$(call hash,$(CTS_SETTINGS) $(DONT_USE_CELLS) $(CELL_PADDING) $(CHANNEL_CELL_PADDING))

$(LEVEL_DIR)/7_cts.odb: $(LEVEL_DIR)/7_cts.hash
	$(call run,7_cts,$(call openroad_run,flow/cts.tcl))

# GLOBAL ROUTING
# Pairs of layer and capacity reduction, chosen from the congestion map. A
# level's own layer script may set the layers above.
export LAYER_ADJUSTMENTS ?= M2 0.1 M3 0.1 M4 0.1 M5 0.1 M6 0.1
# With CLOCK_SPACING_RULE 0 the clock nets lose the tree builder's
# double-spacing rule before they are routed.
export CLOCK_SPACING_RULE ?= 1
# The setup repair at global route may remove buffers unless this is 1 (see
# flow/global_route.tcl); the bank was routed without it.
export GRT_KEEP_BUFFERS ?= 0
# Setup and hold are repaired a second time on the repaired routes where
# this is 1 (see flow/global_route.tcl); the bank was routed without it.
export GRT_SECOND_REPAIR ?= 0
GRT_SETTINGS = $(LAYER_ADJUSTMENTS) $(MAX_ROUTING_LAYER) $(HOLD_MARGIN) $(SETUP_MARGIN) $(CLOCK_SPACING_RULE) $(GRT_KEEP_BUFFERS) $(GRT_SECOND_REPAIR)
GRT_SCRIPTS := flow/common.tcl flow/global_route.tcl flow/repair.tcl flow/hold.tcl $(LAYER_SCRIPTS)

$(LEVEL_DIR)/8_grt.hash: $(LEVEL_DIR)/7_cts.odb $(GRT_SCRIPTS) $(SDC_FILES) FORCE
	$(call hash,$(GRT_SETTINGS) $(DONT_USE_CELLS) $(CELL_PADDING) $(CHANNEL_CELL_PADDING))

$(LEVEL_DIR)/8_grt.odb: $(LEVEL_DIR)/8_grt.hash
	$(call run,8_grt,$(call openroad_run,flow/global_route.tcl))

# DETAILED ROUTING
export ROUTE_ITERATIONS ?= 64
export ROUTE_VIOLATIONS_ALLOWED ?= 0
DRT_SCRIPTS := flow/common.tcl flow/detail_route.tcl $(LAYER_SCRIPTS)

ifeq ($(REVISION),base)
$(LEVEL_DIR)/9_drt.hash: $(LEVEL_DIR)/8_grt.odb $(DRT_SCRIPTS) FORCE
	$(call hash,$(ROUTE_ITERATIONS) $(ROUTE_VIOLATIONS_ALLOWED) $(MAX_ROUTING_LAYER))

$(LEVEL_DIR)/9_drt.odb: $(LEVEL_DIR)/9_drt.hash
	$(call run,9_drt,$(call openroad_run,flow/detail_route.tcl))
else
# A later revision takes the base's routed database before fill, and the
# report of the router run that left it, in place of its own route.
START_REPORT := $(BASE_DIR)/reports/9_eco_violations.rpt

$(LEVEL_DIR)/9_drt.hash: $(BASE_DIR)/9_eco.odb $(START_REPORT) FORCE
	$(call hash,start)

$(LEVEL_DIR)/9_drt.odb: $(LEVEL_DIR)/9_drt.hash
	mkdir -p $(LEVEL_DIR)/reports
	cp $(START_REPORT) $(LEVEL_DIR)/reports/9_drt_violations.rpt
	cp $(BASE_DIR)/9_eco.odb $@
endif

# TIMING ECO
# The last misses are repaired on the routed database in rounds. Each round
# is timed from the extraction of the one before, and only the changed nets
# are routed again. Each round's figures go to reports/9_eco.txt.
# A level sets its own count of rounds (one by default).
export ECO_REPAIR ?= 1
export ECO_ROUNDS ?= 1
# Buffers strung in a row on failing paths are removed first where this is
# 1 (see flow/eco.tcl); the bank's round was made without it.
export ECO_UNCHAIN ?= 0
# Nets on the pins of hardened partitions are routed again from the start in
# each round where this is 1 (see flow/eco.tcl); the bank's round was made
# without it.
export ECO_BLOCK_PIN_NETS ?= 0
ECO_SCRIPTS := flow/common.tcl flow/repair.tcl flow/hold.tcl flow/extract.tcl flow/eco.tcl $(LAYER_SCRIPTS)

$(LEVEL_DIR)/9_eco.hash: $(LEVEL_DIR)/9_drt.odb $(ECO_SCRIPTS) $(SDC_FILES) FORCE
	$(call hash,$(ECO_REPAIR) $(ECO_ROUNDS) $(ECO_UNCHAIN) $(ECO_BLOCK_PIN_NETS) $(PERIOD) $(JUDGE_PERIOD) $(HOLD_MARGIN) $(ROUTE_ITERATIONS) $(MAX_ROUTING_LAYER) $(DONT_USE_CELLS) $(CELL_PADDING) $(CHANNEL_CELL_PADDING) $(ECO_FIX_SETTINGS))

define newline


endef

define eco_route
$(call run,9_eco_$(1)_route,( for attempt in 1 2 3 4; do ECO_ROUND=$(1) ECO_STEP=route $(call openroad_run,flow/eco.tcl); status=$$?; [ $$status -eq 3 ] || break; done; exit $$status ))
endef

define eco_round
$(call run,9_eco_$(1),ECO_ROUND=$(1) ECO_STEP=repair $(call openroad_run,flow/eco.tcl))
$(call eco_route,$(1))
endef

# A level may name scripts for more rounds after its rounds
# (ECO_FIX_SCRIPTS), one round each in their order, whose repair step is
# the script and whose route step is the rounds' own. Settings of those
# rounds that a level names in ECO_FIX_SETTINGS enter the stage's hash.
ECO_LAST = $(words $(shell seq $(ECO_ROUNDS)) $(ECO_FIX_SCRIPTS))

define eco_fix_round
$(call run,9_eco_$(1),ECO_ROUND=$(1) $(call openroad_run,$(2)))
$(call eco_route,$(1))
endef

define eco_rounds
$(call run,9_drt_extract,EXTRACT_ODB=$(LEVEL_DIR)/9_drt.odb EXTRACT_SPEF=$(LEVEL_DIR)/9_drt.spef $(call openroad_run,flow/extract.tcl))
@rm -f $(LEVEL_DIR)/reports/9_eco.txt $(LEVEL_DIR)/9_eco_*.odb
$(foreach round,$(shell seq $(ECO_ROUNDS)),$(call eco_round,$(round))$(newline))
$(foreach index,$(shell seq $(words $(ECO_FIX_SCRIPTS))),$(call eco_fix_round,$(words $(shell seq $(ECO_ROUNDS)) $(wordlist 1,$(index),$(ECO_FIX_SCRIPTS))),$(word $(index),$(ECO_FIX_SCRIPTS)))$(newline))
cp $(LEVEL_DIR)/9_eco_$(ECO_LAST).odb $@
cp $(LEVEL_DIR)/reports/9_eco_$(ECO_LAST)_violations.rpt $(LEVEL_DIR)/reports/9_eco_violations.rpt
endef

# The router's report on the ECO's database goes with it to a revision.
$(LEVEL_DIR)/9_eco.odb: $(LEVEL_DIR)/9_eco.hash
	$(if $(filter 1,$(ECO_REPAIR)),$(eco_rounds),$(call run,9_eco,$(call openroad_run,flow/eco.tcl)) && \
	  cp $(LEVEL_DIR)/reports/9_drt_violations.rpt $(LEVEL_DIR)/reports/9_eco_violations.rpt)

# FILL AND FINAL REPORTS
# Plain fillers only: decap cells carry M1 shapes that can break spacing to
# wires routed before them.
# The filler of each threshold flavour keeps the implant of a row
# continuous beside cells of that flavour.
export FILL_CELLS ?= $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
FINAL_SCRIPTS := flow/common.tcl flow/repair.tcl flow/report.tcl flow/final.tcl $(LAYER_SCRIPTS)

$(LEVEL_DIR)/final.hash: $(LEVEL_DIR)/9_eco.odb $(FINAL_SCRIPTS) $(SDC_FILES) FORCE
	$(call hash,$(FILL_CELLS) $(PERIOD) $(JUDGE_PERIOD) $(SLVT_LIMIT))

# The stage writes the DEF and netlist too. They are grouped targets of its
# rule, so that make sees them remade: as targets of their own without a
# recipe, make kept their dates from before the stage, and the GDS of
# bank-depth-3 was left from the run before.
$(LEVEL_DIR)/final.odb $(LEVEL_DIR)/final.def $(LEVEL_DIR)/final.v &: $(LEVEL_DIR)/final.hash
	$(call run,final,$(call openroad_run,flow/final.tcl))

# GDS
# Cells stay instances of the platform's layouts. The SRAMs have no layout
# in the platform and are left as empty cells, which sign-off reads as
# black boxes by their LEF pins. At the top, the bank's own GDS is merged.
export LAYER_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(if $(filter occ_bank,$(MACRO_CELLS)),$(BANK_DIR)/final.gds)
export GDS_ALLOW_EMPTY ?= fakeram_.*

$(LEVEL_DIR)/final.gds: $(LEVEL_DIR)/final.def flow/gds.py $(GDS_FILES)
	$(call run,gds,$(PYTHON_EXE) flow/gds.py)

# ROUTED VIEWS
# One session a corner, each from the extracted parasitics.
$(LEVEL_DIR)/views/$(LEVEL).lef: $(LEVEL_DIR)/final.odb flow/views.tcl $(SDC_FILES)
	$(call run,views_slow,VIEW_CORNER=slow $(call openroad_run,flow/views.tcl))
	$(call run,views_fast,VIEW_CORNER=fast $(call openroad_run,flow/views.tcl))
	$(call run,views_typical,VIEW_CORNER=typical $(call openroad_run,flow/views.tcl))

# EARLY VIEWS
# Timing views of the global route, parasitics estimated from placement,
# one corner a session. The top's tree, global route and repair read them,
# so that the top need not wait for the bank's detailed route; the top's
# final timing and sign-off read the routed views.
$(LEVEL_DIR)/views_8_grt/$(LEVEL)_slow.lib: $(LEVEL_DIR)/8_grt.odb flow/views.tcl $(SDC_FILES)
	$(call run,views_grt_slow,VIEW_STAGE=8_grt VIEW_CORNER=slow $(call openroad_run,flow/views.tcl))
	$(call run,views_grt_fast,VIEW_STAGE=8_grt VIEW_CORNER=fast $(call openroad_run,flow/views.tcl))
	$(call run,views_grt_typical,VIEW_STAGE=8_grt VIEW_CORNER=typical $(call openroad_run,flow/views.tcl))

# HAND-OFF VIEWS
# The routed database and GDS, the abstract and the Liberty views, the
# netlist, the parasitics under each corner's name (the kit has one set of
# extraction rules) and the constraints of each mode as read on the layout.
export HANDOFF_DIR := build/handoff/$(REVISION)/$(LEVEL)
HANDOFF_FILES := final.odb final.gds final.v views/$(LEVEL).lef $(foreach corner,slow typical fast,views/$(LEVEL)_$(corner).lib)

$(HANDOFF_DIR)/$(LEVEL).shift.sdc: $(addprefix $(LEVEL_DIR)/,$(HANDOFF_FILES)) flow/handoff.tcl $(SDC_FILES) $(SHIFT_SDC)
	mkdir -p $(HANDOFF_DIR)
	$(foreach file,$(HANDOFF_FILES),cp $(LEVEL_DIR)/$(file) $(HANDOFF_DIR)/$(subst final.,$(LEVEL).,$(notdir $(file)))$(newline))
	$(foreach corner,slow typical fast,cp $(LEVEL_DIR)/final.spef $(HANDOFF_DIR)/$(LEVEL)_$(corner).spef$(newline))
	$(call run,handoff_func,HANDOFF_MODE=func $(call openroad_run,flow/handoff.tcl))
	$(call run,handoff_shift,HANDOFF_MODE=shift $(call openroad_run,flow/handoff.tcl))

# ROUTED PICTURE
$(LEVEL_DIR)/reports/routed.png: $(LEVEL_DIR)/final.gds flow/routed_picture.py
	$(call run,routed_picture,$(PYTHON_EXE) flow/routed_picture.py)

# LEVEL TARGETS
BACKEND_STAGES := cts grt drt eco final gds views early-views routed-picture handoff
.PHONY: $(BACKEND_STAGES) $(addprefix bank-,$(BACKEND_STAGES)) $(addprefix top-,$(BACKEND_STAGES))
cts: $(LEVEL_DIR)/7_cts.odb
grt: $(LEVEL_DIR)/8_grt.odb
drt: $(LEVEL_DIR)/9_drt.odb
eco: $(LEVEL_DIR)/9_eco.odb
final: $(LEVEL_DIR)/final.odb
gds: $(LEVEL_DIR)/final.gds
views: $(LEVEL_DIR)/views/$(LEVEL).lef
early-views: $(LEVEL_DIR)/views_8_grt/$(LEVEL)_slow.lib
routed-picture: $(LEVEL_DIR)/reports/routed.png
handoff: $(HANDOFF_DIR)/$(LEVEL).shift.sdc

$(addprefix bank-,$(BACKEND_STAGES)): bank-%:
	$(MAKE) LEVEL=occ_bank $*

$(addprefix top-,$(BACKEND_STAGES)): top-%:
	$(MAKE) LEVEL=ilmenite_occ $*
