SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
PERIOD ?= 925.9
JUDGE_PERIOD ?= 892.9
LEVEL ?= occ_bank

# REVISION
# The base revision builds from the RTL. A later revision starts from the
# base's routed database of the level and has its own folder and settings
# (eco/REVISION.mk).
REVISION ?= base
ifneq ($(REVISION),base)
include eco/$(REVISION).mk
endif

export THREADS PERIOD JUDGE_PERIOD LEVEL REVISION
export DESIGN := $(LEVEL)
# RUN names a side run of a level, which builds in its own folder.
RUN ?=
export BASE_DIR := build/$(LEVEL)$(if $(RUN),_$(RUN))
export LEVEL_DIR := $(BASE_DIR)$(if $(filter-out base,$(REVISION)),_$(REVISION))
export TMPDIR := /tmp
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

YOSYS ?= yosys
OPENROAD ?= openroad
LOG_DIR := $(LEVEL_DIR)/logs

# LIBRARIES
# Liberty files are unpacked once into build/lib, because ABC reads no gzip.
LIB_DIR := build/lib
NLDM := $(PLATFORM_DIR)/lib/NLDM
stdcell_libs = $(foreach vt,$(2), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib \
  $(NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

VT_LIST ?= RVT LVT SLVT
SYNTH_VT_LIST ?= RVT LVT
export SLOW_LIBS := $(call stdcell_libs,SS,$(VT_LIST))
export FAST_LIBS := $(call stdcell_libs,FF,$(VT_LIST))
export TYPICAL_LIBS := $(call stdcell_libs,TT,$(VT_LIST))
export SYNTH_LIBS := $(call stdcell_libs,SS,$(SYNTH_VT_LIST))
export DFF_LIB := $(NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Weak and fractional drives stay out as the platform has them. DFFHQx4 has
# no scan twin, so registers map to DFFHQN and the scan stage swaps in SDFH,
# which repair may then size. SDFL is clocked on the falling edge.
export DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*
export SYNTH_DONT_USE_CELLS ?= $(DONT_USE_CELLS) SDF*
export TIEHI_CELL := TIEHIx1_ASAP7_75t_R H
export TIELO_CELL := TIELOx1_ASAP7_75t_R L
export BUFFER_CELL := BUFx2_ASAP7_75t_R A Y
export ABC_DRIVER_CELL := BUFx2_ASAP7_75t_R
export ABC_LOAD_FF := 3.9

$(LIB_DIR)/%.lib: $(NLDM)/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@

.PHONY: libs
libs: $(filter $(LIB_DIR)/%,$(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS))

# LEVEL SETTINGS
# A bank-* or top-* goal runs a make of that level. When every goal is of
# that kind, this make reads no level's settings, since an exported setting
# of one level would reach the other level's make through the environment
# and win over its defaults (?=).
LEVEL_SETTINGS := 1
ifneq ($(MAKECMDGOALS),)
ifeq ($(filter-out bank-% top-%,$(MAKECMDGOALS)),)
LEVEL_SETTINGS := 0
endif
endif
ifeq ($(LEVEL_SETTINGS),1)
include flow/$(LEVEL).mk
export RTL_FILES MACRO_CELLS MACRO_LIBS MACRO_LEFS SYNTH_PERIOD
export SLOW_MACRO_LIBS FAST_MACRO_LIBS TYPICAL_MACRO_LIBS
endif

# STAGE HASHES
# A stage reruns when the content of its inputs or settings changes. Each
# .hash file is rewritten only when that content differs, so make compares
# the dates of files that change with their content alone. The thread count
# is a setting too, and each level fixes its own (flow/LEVEL.mk).
define hash
@mkdir -p $(@D) $(LOG_DIR)
@{ for file in $(filter-out FORCE,$^); do sha256sum < $$file; done; echo '$(strip $(1)) threads $(THREADS)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Each run appends its wall time to the level's runtime table.
define run
@echo "$(LEVEL) $(1) started"
@start=$$(date +%s); $(2) > $(LOG_DIR)/$(1).log 2>&1 \
  || { tail -30 $(LOG_DIR)/$(1).log; echo "$(LEVEL) $(1) failed, see $(LOG_DIR)/$(1).log"; exit 1; }; \
  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LEVEL_DIR)/runtimes.txt
@echo "$(LEVEL) $(1) done"
endef

openroad_run = $(OPENROAD) -exit -no_init -threads $(THREADS) $(1)

FORCE:

# SYNTHESIS
$(LEVEL_DIR)/1_synth.hash: $(RTL_FILES) $(MACRO_LIBS) $(SYNTH_LIBS) $(DFF_LIB) flow/synth.tcl FORCE
	$(call hash,$(SYNTH_PERIOD) $(SYNTH_DONT_USE_CELLS) $(SYNTH_VT_LIST) $(ABC_LOAD_FF))

$(LEVEL_DIR)/1_synth.v: $(LEVEL_DIR)/1_synth.hash
	$(call run,1_synth,$(YOSYS) -c flow/synth.tcl)

# FLOORPLAN
# A level's layer settings apply in every session after the floorplan.
LAYER_SCRIPTS := $(wildcard flow/$(LEVEL)/layers.tcl)
FLOORPLAN_SCRIPTS := $(LAYER_SCRIPTS) flow/common.tcl flow/floorplan.tcl $(wildcard flow/$(LEVEL)/floorplan.tcl flow/$(LEVEL)/macros.tcl flow/$(LEVEL)/pins.tcl flow/$(LEVEL)/taps.tcl)

$(LEVEL_DIR)/2_floorplan.hash: $(LEVEL_DIR)/1_synth.v $(FLOORPLAN_SCRIPTS) $(SDC_FILES) $(SLOW_MACRO_LIBS) $(FAST_MACRO_LIBS) $(MACRO_LEFS) FORCE
	$(call hash,$(FLOORPLAN_SETTINGS) $(DONT_USE_CELLS))

$(LEVEL_DIR)/2_floorplan.odb: $(LEVEL_DIR)/2_floorplan.hash $(filter $(LIB_DIR)/%,$(SLOW_LIBS) $(FAST_LIBS))
	$(call run,2_floorplan,$(call openroad_run,flow/floorplan.tcl))

# SCAN FLOP SWAP
$(LEVEL_DIR)/3_scan.hash: $(LEVEL_DIR)/2_floorplan.odb flow/common.tcl flow/scan_swap.tcl FORCE
	$(call hash,$(SCAN_SETTINGS) $(DONT_USE_CELLS))

$(LEVEL_DIR)/3_scan.odb: $(LEVEL_DIR)/3_scan.hash
	$(call run,3_scan,$(call openroad_run,flow/scan_swap.tcl))

# POWER GRID
PDN_SCRIPTS := flow/common.tcl flow/pdn.tcl $(wildcard flow/$(LEVEL)/pdn.tcl)

$(LEVEL_DIR)/4_pdn.hash: $(LEVEL_DIR)/3_scan.odb $(PDN_SCRIPTS) FORCE
	$(call hash,$(PDN_SETTINGS) $(DONT_USE_CELLS))

$(LEVEL_DIR)/4_pdn.odb: $(LEVEL_DIR)/4_pdn.hash
	$(call run,4_pdn,$(call openroad_run,flow/pdn.tcl))

# GLOBAL PLACEMENT, SCAN STITCHING AND REPAIR
GPL_SCRIPTS := flow/common.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/repair.tcl flow/report.tcl $(LAYER_SCRIPTS) $(wildcard flow/$(LEVEL)/place.tcl flow/$(LEVEL)/scan.tcl)

$(LEVEL_DIR)/5_gpl.hash: $(LEVEL_DIR)/4_pdn.odb $(GPL_SCRIPTS) $(SDC_FILES) FORCE
	$(call hash,$(GPL_SETTINGS) $(DONT_USE_CELLS) $(CELL_PADDING))

$(LEVEL_DIR)/5_gpl.odb: $(LEVEL_DIR)/5_gpl.hash
	$(call run,5_gpl,$(call openroad_run,flow/global_place.tcl))

# DETAILED PLACEMENT
DPL_SCRIPTS := flow/common.tcl flow/detail_place.tcl flow/repair.tcl flow/port_registers.tcl flow/report.tcl $(LAYER_SCRIPTS)

$(LEVEL_DIR)/6_dpl.hash: $(LEVEL_DIR)/5_gpl.odb $(DPL_SCRIPTS) $(SDC_FILES) FORCE
	$(call hash,$(DPL_SETTINGS) $(DONT_USE_CELLS) $(CELL_PADDING) $(CHANNEL_CELL_PADDING))

$(LEVEL_DIR)/6_dpl.odb: $(LEVEL_DIR)/6_dpl.hash
	$(call run,6_dpl,$(call openroad_run,flow/detail_place.tcl))

# PICTURE
$(LEVEL_DIR)/reports/placed.png: $(LEVEL_DIR)/6_dpl.odb flow/picture.py
	$(call run,picture,$(PYTHON_EXE) flow/picture.py)

# ABSTRACT
# The top reads the bank's LEF and one Liberty view a corner.
ABSTRACT_STAGE ?= 6_dpl
export ABSTRACT_STAGE
$(LEVEL_DIR)/abstract/$(LEVEL).lef: $(LEVEL_DIR)/$(ABSTRACT_STAGE).odb flow/abstract.tcl $(SDC_FILES) $(filter $(LIB_DIR)/%,$(TYPICAL_LIBS))
	$(call run,abstract_slow,ABSTRACT_CORNER=slow $(call openroad_run,flow/abstract.tcl))
	$(call run,abstract_fast,ABSTRACT_CORNER=fast $(call openroad_run,flow/abstract.tcl))
	$(call run,abstract_typical,ABSTRACT_CORNER=typical $(call openroad_run,flow/abstract.tcl))

# LEVEL TARGETS
.PHONY: synth floorplan scan pdn gpl place picture abstract
synth: $(LEVEL_DIR)/1_synth.v
floorplan: $(LEVEL_DIR)/2_floorplan.odb
scan: $(LEVEL_DIR)/3_scan.odb
pdn: $(LEVEL_DIR)/4_pdn.odb
gpl: $(LEVEL_DIR)/5_gpl.odb
place: $(LEVEL_DIR)/6_dpl.odb
picture: $(LEVEL_DIR)/reports/placed.png
abstract: $(LEVEL_DIR)/abstract/$(LEVEL).lef

# BANK AND TOP
BANK_STAGES := synth floorplan scan pdn gpl place picture abstract
.PHONY: $(addprefix bank-,$(BANK_STAGES)) $(addprefix top-,$(BANK_STAGES))
$(addprefix bank-,$(BANK_STAGES)): bank-%:
	$(MAKE) LEVEL=occ_bank $*

$(addprefix top-,$(BANK_STAGES)): top-%:
	$(MAKE) LEVEL=ilmenite_occ $*

# Static IR drop of the top's grid with the bump feed points for sign-off,
# and the placed timing of the spine buses
.PHONY: top-ir top-spine
top-ir top-spine: top-%:
	$(MAKE) LEVEL=ilmenite_occ $*

# CLOCK TREE, ROUTING AND VIEWS
include flow/backend.mk

# SIGN-OFF
# Both levels to GDS from what is checked out, then the sign-off command and
# the project's own checks on the layout.
.PHONY: signoff
signoff:
	THREADS=$(THREADS) scripts/signoff_all.sh

# HAND-OFF VIEWS
# Both levels of both revisions, in build/handoff
.PHONY: handoff-views
handoff-views:
	for revision in base eco1120; do \
	  for level in occ_bank ilmenite_occ; do \
	    $(MAKE) LEVEL=$$level REVISION=$$revision handoff || exit 1; \
	  done; \
	done

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	THREADS=$(THREADS) scripts/ci.sh

# MODELS
.PHONY: model
model:
	$(MAKE) -C model

.PHONY: clean clean-level
clean:
	rm -rf build/occ_bank build/ilmenite_occ $(LIB_DIR)

clean-level:
	rm -rf $(LEVEL_DIR)

# A session in the level's environment, for a script (SCRIPT=...) or by hand
.PHONY: session
session:
	$(OPENROAD) -threads $(THREADS) $(if $(SCRIPT),-exit -no_init $(SCRIPT))
