# gec build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

include tools/tools.mk

BUILD ?= build
RESULTS := $(BUILD)/gec
REPORTS := $(RESULTS)/reports
LOGS := $(RESULTS)/logs
STAMPS := $(RESULTS)/stamps

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export RESULTS_DIR := $(RESULTS)
export REPORTS_DIR := $(REPORTS)
export SDC_FILE := constraints/gec_func.sdc

RTL := $(sort $(wildcard rtl/*.v))
FLOW_COMMON := flow/settings.tcl flow/libraries.tcl flow/queries.tcl

.PHONY: all synth floorplan macros pins grid scan_swap slices global_place scan_stitch place check_floorplan early FORCE
all: place

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns when an input changes in content, not when it is only touched.
define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(1) | cut -d' ' -f1 | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one layout stage, with its log and runtime
define layout_stage
	@mkdir -p $(REPORTS) $(LOGS)
	@echo "== $(1)"
	@start=$$(date +%s.%N); \
	$(PNR_RUN) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%-14s %8.1f s\n", "$(1)", end - start }' >> $(REPORTS)/runtime.txt
endef

# Synthesis
$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL) constraints/gec_func.sdc tools/synth.tcl)
$(RESULTS)/synth.v: $(STAMPS)/synth
	@mkdir -p $(REPORTS) $(LOGS)
	@echo "== synth"
	@start=$$(date +%s.%N); \
	$(SYNTH_RUN) $@ $(SDC_FILE) $(REPORTS) $(RTL) 2>&1 | tee $(LOGS)/synth.log; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%-14s %8.1f s\n", "synth", end - start }' >> $(REPORTS)/runtime.txt
synth: $(RESULTS)/synth.v

# Floorplan, macros, pins, taps and grid, scan swap
$(STAMPS)/floorplan: $(RESULTS)/synth.v FORCE
	$(call stamp,$(RESULTS)/synth.v flow/floorplan.tcl $(FLOW_COMMON) $(SDC_FILE))
$(RESULTS)/floorplan.odb: $(STAMPS)/floorplan
	$(call layout_stage,floorplan)
floorplan: $(RESULTS)/floorplan.odb

$(STAMPS)/macros: $(RESULTS)/floorplan.odb FORCE
	$(call stamp,$(RESULTS)/floorplan.odb flow/macros.tcl $(FLOW_COMMON))
$(RESULTS)/macros.odb: $(STAMPS)/macros
	$(call layout_stage,macros)
macros: $(RESULTS)/macros.odb

$(STAMPS)/pins: $(RESULTS)/macros.odb FORCE
	$(call stamp,$(RESULTS)/macros.odb flow/pins.tcl $(FLOW_COMMON) $(SDC_FILE))
$(RESULTS)/pins.odb: $(STAMPS)/pins
	$(call layout_stage,pins)
pins: $(RESULTS)/pins.odb

$(STAMPS)/grid: $(RESULTS)/pins.odb FORCE
	$(call stamp,$(RESULTS)/pins.odb flow/grid.tcl $(FLOW_COMMON))
$(RESULTS)/grid.odb: $(STAMPS)/grid
	$(call layout_stage,grid)
grid: $(RESULTS)/grid.odb

$(STAMPS)/scan_swap: $(RESULTS)/grid.odb FORCE
	$(call stamp,$(RESULTS)/grid.odb flow/scan_swap.tcl $(FLOW_COMMON))
$(RESULTS)/scan_swap.odb: $(STAMPS)/scan_swap
	$(call layout_stage,scan_swap)
scan_swap: $(RESULTS)/scan_swap.odb

# Placement
$(STAMPS)/slices: $(RESULTS)/scan_swap.odb FORCE
	$(call stamp,$(RESULTS)/scan_swap.odb flow/slices.tcl flow/slice_map.csv $(FLOW_COMMON))
$(RESULTS)/slices.odb: $(STAMPS)/slices
	$(call layout_stage,slices)
slices: $(RESULTS)/slices.odb

$(STAMPS)/global_place: $(RESULTS)/slices.odb FORCE
	$(call stamp,$(RESULTS)/slices.odb flow/global_place.tcl $(FLOW_COMMON) $(SDC_FILE))
$(RESULTS)/global_place.odb: $(STAMPS)/global_place
	$(call layout_stage,global_place)
global_place: $(RESULTS)/global_place.odb

$(STAMPS)/scan_stitch: $(RESULTS)/global_place.odb FORCE
	$(call stamp,$(RESULTS)/global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON))
$(RESULTS)/scan_stitch.odb: $(STAMPS)/scan_stitch
	$(call layout_stage,scan_stitch)
scan_stitch: $(RESULTS)/scan_stitch.odb

$(STAMPS)/legalize: $(RESULTS)/scan_stitch.odb FORCE
	$(call stamp,$(RESULTS)/scan_stitch.odb flow/legalize.tcl $(FLOW_COMMON) $(SDC_FILE))
$(RESULTS)/placed.odb: $(STAMPS)/legalize
	$(call layout_stage,legalize)

$(STAMPS)/check_floorplan: $(RESULTS)/placed.odb FORCE
	$(call stamp,$(RESULTS)/placed.odb $(RESULTS)/slice_sites.tsv flow/check_floorplan.tcl $(FLOW_COMMON) signoff/gec.limits.toml)
$(REPORTS)/check_floorplan.rpt: $(STAMPS)/check_floorplan
	@mkdir -p $(REPORTS) $(LOGS)
	$(PNR_RUN) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log
	grep '^check:' $(LOGS)/check_floorplan.log > $@
check_floorplan: $(REPORTS)/check_floorplan.rpt
place: $(RESULTS)/placed.odb check_floorplan

$(RESULTS)/placed.def: $(RESULTS)/placed.odb

# Constraints and taps of the placed design, ahead of routing
early: $(RESULTS)/placed.def
	signoff run signoff/gec.toml --early $(RESULTS)/placed.def $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT))
