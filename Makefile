# gec build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

include tools/tools.mk

BUILD ?= build
RESULTS := $(BUILD)/gec
REPORTS := $(RESULTS)/reports
LOGS := $(RESULTS)/logs
STAMPS := $(RESULTS)/stamps

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export RESULTS_DIR := $(RESULTS)
export REPORTS_DIR := $(REPORTS)
export SDC_FILE := constraints/gec_func.sdc

RTL := $(sort $(wildcard rtl/*.v))
FLOW_COMMON := flow/settings.tcl flow/libraries.tcl flow/queries.tcl

.PHONY: all synth floorplan macros pins grid scan_swap slices global_place scan_stitch place check_floorplan early FORCE
.PHONY: repair_place cts global_route route gds picture paths layout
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
	$(call stamp,$(RTL) $(SDC_FILE) tools/synth.tcl)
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
	$(call stamp,$(RESULTS)/placed.odb $(RESULTS)/slice_sites.tsv flow/check_floorplan.tcl flow/spares/settings.tcl $(FLOW_COMMON) signoff/gec.limits.toml signoff/pending)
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

# Placement repair and clock trees
FLOW_TIMING := flow/corners.tcl flow/summary.tcl $(LAYOUT_HOOK)

$(STAMPS)/repair_place: $(RESULTS)/placed.odb FORCE
	$(call stamp,$(RESULTS)/placed.odb flow/repair_place.tcl $(FLOW_COMMON) $(FLOW_TIMING) $(SDC_FILE))
$(RESULTS)/repair_place.odb: $(STAMPS)/repair_place
	$(call layout_stage,repair_place)
repair_place: $(RESULTS)/repair_place.odb

$(STAMPS)/cts: $(RESULTS)/repair_place.odb FORCE
	$(call stamp,$(RESULTS)/repair_place.odb flow/cts.tcl flow/clock_report.tcl $(FLOW_COMMON) $(FLOW_TIMING) $(SDC_FILE))
$(RESULTS)/cts.odb: $(STAMPS)/cts
	$(call layout_stage,cts)
cts: $(RESULTS)/cts.odb

# Routing, fill and the final views
$(STAMPS)/global_route: $(RESULTS)/cts.odb FORCE
	$(call stamp,$(RESULTS)/cts.odb flow/global_route.tcl $(FLOW_COMMON) $(FLOW_TIMING) $(SDC_FILE))
$(RESULTS)/global_route.odb: $(STAMPS)/global_route
	$(call layout_stage,global_route)
global_route: $(RESULTS)/global_route.odb

$(STAMPS)/route: $(RESULTS)/global_route.odb FORCE
	$(call stamp,$(RESULTS)/global_route.odb flow/route.tcl flow/clock_report.tcl $(FLOW_COMMON) $(FLOW_TIMING) $(SDC_FILE))
$(RESULTS)/final.odb: $(STAMPS)/route
	$(call layout_stage,route)
route: $(RESULTS)/final.odb

$(RESULTS)/final.def $(RESULTS)/final.v: $(RESULTS)/final.odb

# GDS merge with the open layout viewer, from the final DEF
GDS_RUN = klayout -zz -r flow/merge_gds.py
$(STAMPS)/gds: $(RESULTS)/final.def FORCE
	$(call stamp,$(RESULTS)/final.def flow/merge_gds.py)
$(RESULTS)/final.gds: $(STAMPS)/gds
	@mkdir -p $(LOGS)
	@echo "== gds"
	$(GDS_RUN) -rd platform=$(PLATFORM_DIR) -rd results=$(RESULTS) -rd design=gec 2>&1 | tee $(LOGS)/gds.log
gds: $(RESULTS)/final.gds

# Pictures of the routed block for the documents, drawn by the open layout
# viewer from the final DEF
IMAGE_RUN = klayout -zz -r
IMAGE_INPUTS = -rd platform=$(PLATFORM_DIR) -rd results=$(RESULTS)
$(STAMPS)/picture: $(RESULTS)/final.def $(RESULTS)/final.v FORCE
	$(call stamp,$(RESULTS)/final.def $(RESULTS)/final.v flow/picture.py flow/settings.tcl)
$(RESULTS)/layout.png: $(STAMPS)/picture
	@mkdir -p $(LOGS)
	@echo "== picture"
	$(IMAGE_RUN) flow/picture.py $(IMAGE_INPUTS) -rd output=$@ 2>&1 | tee $(LOGS)/picture.log
doc/layout.png: $(RESULTS)/layout.png
	cp $< $@

$(STAMPS)/lane_slices: $(RESULTS)/final.def FORCE
	$(call stamp,$(RESULTS)/final.def flow/lane_slices.py flow/slice_map.csv flow/settings.tcl)
$(RESULTS)/lane_slices.png: $(STAMPS)/lane_slices
	@mkdir -p $(LOGS)
	@echo "== lane slice picture"
	$(IMAGE_RUN) flow/lane_slices.py $(IMAGE_INPUTS) -rd output=$@ 2>&1 | tee $(LOGS)/lane_slices.log
doc/lane_slices.png: $(RESULTS)/lane_slices.png
	cp $< $@

picture: doc/layout.png doc/lane_slices.png

# Five worst setup paths at SS and hold paths at FF, each corner in a
# session of its own, with the floorplan region of both ends
$(STAMPS)/paths: $(RESULTS)/final.odb FORCE
	$(call stamp,$(RESULTS)/final.odb $(RESULTS)/final.spef flow/worst_paths.tcl $(FLOW_COMMON) $(SDC_FILE))
$(REPORTS)/worst_paths.rpt: $(STAMPS)/paths
	@mkdir -p $(LOGS)
	@for corner in ss ff; do \
	    echo "== worst paths $$corner"; \
	    PATH_CORNER=$$corner $(PNR_RUN) flow/worst_paths.tcl > $(LOGS)/worst_paths_$$corner.log 2>&1 || exit 1; \
	done
	cat $(REPORTS)/worst_paths_ss.rpt $(REPORTS)/worst_paths_ff.rpt > $@
paths: $(REPORTS)/worst_paths.rpt

layout: route gds picture paths

# Supply points of the drop analysis, from the outline, the mesh and the bumps
.PHONY: supply_points supply_check
LAYOUT_DEF ?= $(RESULTS)/final.def
CHECKS ?= $(RESULTS)/checks
supply_points:
	python3 scripts/supply_points.py --out signoff/gec_supply.toml

# Check the committed points against the settings and the routed straps
supply_check: $(LAYOUT_DEF)
	@mkdir -p $(CHECKS)
	python3 scripts/supply_points.py --out $(CHECKS)/gec_supply.toml --check $(LAYOUT_DEF)
	@cmp -s <(grep -v '^#' signoff/gec_supply.toml) <(grep -v '^#' $(CHECKS)/gec_supply.toml) || \
	    { echo "supply_check: signoff/gec_supply.toml is stale, run make supply_points"; exit 1; }

# Short checks
# NETLIST and DATABASE name the last stage of the flow. Give them on the
# command line to check another stage, and with the RTL, stages and chains
# that go with it to check the ECO.
NETLIST ?= $(RESULTS)/final.v
DATABASE ?= $(RESULTS)/final.odb
CHAIN_REPORT ?= $(REPORTS)/scan_chains.rpt
CHECK_RTL ?= $(RTL)
STAGES ?= $(RESULTS)/synth_stages
SIM_MODELS := $(CHECKS)/models
SIM_SRAMS := $(addprefix $(SIM_MODELS)/,fakeram7_2048x39.v fakeram7_256x256.v fakeram7_256x32.v fakeram_256x128.v) tb/models/fakeram7_64x256.v
CHECK_TARGETS := check_database supply_check scan_sim reset_sim equiv queue_proof

.PHONY: checks check_database scan_sim reset_sim reset_sim_rtl reset_sim_netlist equiv

$(RESULTS)/placed.v: $(RESULTS)/placed.odb
$(REPORTS)/scan_chains.rpt: $(RESULTS)/scan_stitch.odb
$(RESULTS)/synth_stages: $(RESULTS)/synth.v

# Cell models of every Vt and SRAM models, made from the kit's
$(SIM_MODELS)/cells.v: scripts/sim_models.py
	python3 scripts/sim_models.py $(PLATFORM_DIR) $(SIM_MODELS)

# Floorplan, Vt mix and scan check of any stage's database
check_database: $(DATABASE)
	@mkdir -p $(CHECKS)
	@echo "== check_database $(DATABASE)"
	CHECK_DB=$(DATABASE) $(PNR_RUN) flow/check_floorplan.tcl 2>&1 | tee $(CHECKS)/check_database.log
	@grep -qx 'check: all passed' $(CHECKS)/check_database.log

# Shift a pattern through every scan chain
# Spare flops stay out of the chains, so they are not counted, except those
# that a metal fix uses (SCAN_SPARE_FLOPS).
SCAN_SPARE_FLOPS ?= 0
SCAN_SIM_INPUTS ?= $(NETLIST) $(CHAIN_REPORT) $(SIM_MODELS)/cells.v
EQUIV_REGISTERS ?=
scan_sim: $(SCAN_SIM_INPUTS)
	@mkdir -p $(CHECKS)/scan_sim
	@echo "== scan_sim $(NETLIST)"
	@printf '%s\n' $(SIM_MODELS)/cells.v $(SIM_SRAMS) $(NETLIST) tests/gec_scan_tb.sv > $(CHECKS)/scan_sim/files.f
	$(call sim_netlist,gec_scan_tb,$(CHECKS)/scan_sim/files.f,+chains=$(CHAIN_REPORT) +flops=$$(( $$(grep -E '^\s*SDFHx[0-9]+_ASAP7' $(NETLIST) | grep -vc ' spare_') + $(SCAN_SPARE_FLOPS) ))) \
	    2>&1 | tee $(CHECKS)/scan_sim/scan_sim.log
	@grep -qE '^[1-9][0-9]* passed, 0 failed$$' $(CHECKS)/scan_sim/scan_sim.log

# Control outputs after both resets from X, on the RTL and on the netlist
reset_sim: reset_sim_rtl reset_sim_netlist

reset_sim_rtl: $(SIM_MODELS)/cells.v
	@mkdir -p $(CHECKS)/reset_sim_rtl
	@echo "== reset_sim_rtl"
	@printf '%s\n' $(SIM_SRAMS) tb/models/ICGx1_ASAP7_75t_L.v $(CHECK_RTL) tests/gec_reset_tb.sv > $(CHECKS)/reset_sim_rtl/files.f
	$(call sim_rtl,gec_reset_tb,$(CHECKS)/reset_sim_rtl/files.f) 2>&1 | tee $(CHECKS)/reset_sim_rtl/reset_sim.log
	@grep -qE '^[1-9][0-9]* passed, 0 failed$$' $(CHECKS)/reset_sim_rtl/reset_sim.log

reset_sim_netlist: $(NETLIST) $(SIM_MODELS)/cells.v
	@mkdir -p $(CHECKS)/reset_sim_netlist
	@echo "== reset_sim_netlist $(NETLIST)"
	@printf '%s\n' $(SIM_MODELS)/cells.v $(SIM_SRAMS) $(NETLIST) tests/gec_reset_tb.sv > $(CHECKS)/reset_sim_netlist/files.f
	$(call sim_netlist,gec_reset_tb,$(CHECKS)/reset_sim_netlist/files.f) 2>&1 | tee $(CHECKS)/reset_sim_netlist/reset_sim.log
	@grep -qE '^[1-9][0-9]* passed, 0 failed$$' $(CHECKS)/reset_sim_netlist/reset_sim.log

# Prove the last netlist equal to the RTL
equiv: $(NETLIST) $(STAGES)
	@mkdir -p $(CHECKS)
	@echo "== equiv $(NETLIST)"
	EQUIV_REGISTERS=$(EQUIV_REGISTERS) $(EQUIV_CHECK) $(NETLIST) $(STAGES) $(CHECKS)/equiv $(CHECK_RTL) 2>&1 | tee $(CHECKS)/equiv.log

# SRAM setup and hold times at 1.10 times their typical values, in both modes
# The check has no prerequisites, so that a test fault can run it on a build
# copied in part.
.PHONY: sram_check
sram_check:
	@mkdir -p $(CHECKS)
	@for mode in func shift; do \
	    sdc=$(SDC_FILE); \
	    if [ $$mode = shift ]; then sdc=constraints/gec_shift.sdc; fi; \
	    echo "== sram_check $$mode $(NETLIST) $$sdc"; \
	    SRAM_CHECK_MODE=$$mode NETLIST=$(NETLIST) SDC_FILE=$$sdc sta -no_init -no_splash -exit flow/check_sram_checks.tcl \
	        > $(CHECKS)/sram_check_$$mode.log 2>&1 || true; \
	    grep -E '^check_sram: (FAIL|[0-9])' $(CHECKS)/sram_check_$$mode.log || true; \
	    grep -qx 'check_sram: all passed' $(CHECKS)/sram_check_$$mode.log || { echo "sram_check: $$mode failed"; exit 1; }; \
	done
	@echo "sram_check: passed"

# Prove that a full symbol queue implies a full context FIFO, and see the
# proof fail on a claim one symbol tighter, so that it reads the real logic
PROOF := $(RESULTS)/proof
.PHONY: queue_proof
queue_proof:
	@mkdir -p $(PROOF)
	@echo "== queue_proof"
	cd tests/proof && sby -f -d $(abspath $(PROOF))/claim gec_queue_space.sby claim
	cd tests/proof && ! sby -f -d $(abspath $(PROOF))/false_claim gec_queue_space.sby false_claim
	@grep -q 'failed assertion' $(PROOF)/false_claim/logfile.txt
	@echo "queue_proof: claim proved, false claim refuted"

# Run every short check, then fail if any of them failed
checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	    echo "== checks: $$target"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$target; then \
	        echo "== checks: $$target passed in $$(( $$(date +%s) - start )) s"; \
	    else \
	        echo "== checks: $$target FAILED"; \
	        failed="$$failed $$target"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then \
	    echo "checks: failed:$$failed"; \
	    exit 1; \
	fi; \
	echo "checks: all passed"

# The workload at array sizes 32 and 16, on a copy of the RTL
.PHONY: lanes
lanes:
	@echo "== lanes"
	SIM_VERILATE="$(SIM_VERILATE)" scripts/lanes.sh $(BUILD)/lanes

# Model self-test and the cases against the model
.PHONY: model ci signoff
model:
	python3 model/gec_model.py --self-test --check

# Continuous integration: the model, the workload at L = 32 and 16, the flow
# at full size to GDS, its early constraint check, the sign-off checks of the
# bench, coverage, mutants and layout, the short checks, the clock-gate bench,
# the bench of long pending runs and that of the code queue. A miss that signoff/pending lists leaves the verdict open and the run
# passing.
SIGNOFF_CI_CHECKS := lock,design,bench,coverage,mutants,size,structure,placement,macros,grid,routing,parasitics,corners,slack,electrical,clocks,sdc,constrained,exceptions
ci:
	@echo "== ci: model"
	$(MAKE) --no-print-directory model
	@echo "== ci: array sizes"
	$(MAKE) --no-print-directory lanes
	@echo "== ci: layout"
	$(MAKE) --no-print-directory speed_layout
	@echo "== ci: early"
	$(MAKE) --no-print-directory speed_early SIGNOFF_OUT=$(BUILD)/signoff/speed_early
	@echo "== ci: sign-off checks"
	signoff run signoff/gec_1600.toml -D build=$(BUILD) --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff/speed_ci
	@echo "== ci: short checks"
	$(MAKE) --no-print-directory speed_checks
	@echo "== ci: clock-gate bench"
	$(MAKE) --no-print-directory speed_gates
	@echo "== ci: long runs of pending bytes"
	$(MAKE) --no-print-directory runs_bench
	@echo "== ci: code queue"
	$(MAKE) --no-print-directory code_queue_bench
	@echo "ci: all passed"

# Whole sign-off run with the short checks and the view checks, outside CI
# The views are built first, so that the sign-off run compares those in
# views/ with them. Every check goes ahead after a failure, and the target
# fails at the end. SIGNOFF_FLAGS takes --record or --release.
SIGNOFF_FLAGS ?=
signoff: speed_layout speed_views
	@failed=""; \
	echo "== signoff: gec_1600"; \
	signoff run signoff/gec_1600.toml -D build=$(BUILD) --out $(BUILD)/signoff/gec_1600 $(SIGNOFF_FLAGS) || failed="$$failed gec_1600"; \
	for target in speed_checks speed_views_check speed_gates runs_bench code_queue_bench; do \
	    echo "== signoff: $$target"; \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then \
	    echo "signoff: failed:$$failed"; \
	    exit 1; \
	fi; \
	echo "signoff: every check passed"

# Hand-off views, outside CI
# The constraints are written for each mode and corner, and the timing model
# and parasitics for each corner, every one in a session of its own. The
# abstract and the models are committed under views/, which views_update
# refreshes from a build, so that a whole sign-off run compares them with
# the ones just built.
VIEWS := $(RESULTS)/views
VIEW_MODES := func shift
VIEW_CORNERS := ss ff
COMMITTED_VIEWS := gec.lef gec_ss.lib gec_ff.lib
VIEW_FILES := $(COMMITTED_VIEWS) gec.v gec.gds $(foreach corner,$(VIEW_CORNERS),gec_$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),gec_$(mode)_$(corner).sdc))

# Run one view script with its log, its runtime and the variables given
define view_stage
	echo "== $(1) $(2)"; \
	start=$$(date +%s.%N); \
	$(2) $(PNR_RUN) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1)_$(3).log; \
	awk -v name=$(1)_$(3) -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%-18s %8.1f s\n", name, end - start }' >> $(REPORTS)/runtime.txt
endef

.PHONY: views views_check views_faults views_update
VIEW_INPUTS ?= $(RESULTS)/final.odb $(RESULTS)/final.v $(RESULTS)/final.gds $(RESULTS)/final.spef $(RESULTS)/final.def
views: $(VIEW_INPUTS)
	@mkdir -p $(VIEWS) $(LOGS)
	@rm -f $(addprefix $(VIEWS)/,$(VIEW_FILES))
	@for mode in $(VIEW_MODES); do \
	    for corner in $(VIEW_CORNERS); do \
	        $(call view_stage,views_sdc,VIEW_MODE=$$mode VIEW_CORNER=$$corner,$${mode}_$$corner); \
	    done; \
	done
	@for corner in $(VIEW_CORNERS); do \
	    $(call view_stage,views,VIEW_CORNER=$$corner,$$corner); \
	done
	cp $(RESULTS)/final.v $(VIEWS)/gec.v
	cp $(RESULTS)/final.gds $(VIEWS)/gec.gds
	@for file in $(VIEW_FILES); do \
	    test -s $(VIEWS)/$$file || { echo "views: $$file missing or empty"; exit 1; }; \
	done
	@echo "views: all written to $(VIEWS)"

# Checks of the views
# OpenSTA reads the constraints and the timing models with the sign-off
# command off its path, and the place and route tool reads the abstract.
VIEW_CHECKS := $(CHECKS)/views
STA_RUN = env PATH=$(abspath $(VIEW_CHECKS))/bin:/usr/bin:/bin VIEWS_DIR=$(VIEWS) CHECK_DIR=$(VIEW_CHECKS) \
    sta -no_init -no_splash -exit

# Run one check into its log and note it in $$failed unless it ends with a pass
define view_check
	echo "== views_check $(1)"; \
	start=$$(date +%s); \
	if $(2) > $(VIEW_CHECKS)/$(1).log 2>&1 && grep -qE '^[a-z_]+: .*passed$$' $(VIEW_CHECKS)/$(1).log; then \
	    result=passed; \
	else \
	    result=FAILED; \
	    failed="$$failed $(1)"; \
	fi; \
	grep -E '^([a-z_]+:|Error)' $(VIEW_CHECKS)/$(1).log || true; \
	echo "== views_check $(1) $$result in $$(( $$(date +%s) - start )) s"
endef

# A check that fails and has its row views_check_NAME in signoff/pending is
# reported open, and a listed check that passes fails the target, so that its
# row is removed.
views_check: $(addprefix $(VIEWS)/,$(VIEW_FILES))
	@mkdir -p $(VIEW_CHECKS)/bin
	@ln -sf $$(command -v sta) $(VIEW_CHECKS)/bin/sta
	@failed=""; open=""; \
	for corner in $(VIEW_CORNERS); do \
	    rm -f $(VIEW_CHECKS)/reference_func_$$corner.rpt; \
	    $(call view_check,reference_func_$$corner,env VIEW_MODE=func VIEW_CORNER=$$corner $(STA_RUN) flow/sdc_reference.tcl); \
	done; \
	for mode in $(VIEW_MODES); do \
	    for corner in $(VIEW_CORNERS); do \
	        $(call view_check,sdc_$${mode}_$$corner,env VIEW_MODE=$$mode VIEW_CORNER=$$corner $(STA_RUN) flow/check_sdc.tcl); \
	    done; \
	done; \
	for corner in $(VIEW_CORNERS); do \
	    $(call view_check,liberty_$$corner,env VIEW_CORNER=$$corner $(STA_RUN) flow/check_liberty.tcl); \
	done; \
	$(call view_check,lef,$(PNR_RUN) flow/check_lef.tcl); \
	cat $(VIEW_CHECKS)/liberty_*.txt > $(REPORTS)/views_liberty.rpt; \
	for check in $$failed; do \
	    if grep -qE "^views_check_$$check( |$$)" signoff/pending 2>/dev/null; then \
	        echo "views_check: $$check failed, open in signoff/pending"; \
	        failed=$$(echo " $$failed " | sed "s/ $$check / /"); \
	        open="$$open $$check"; \
	    fi; \
	done; \
	for row in $$(sed -n 's/^views_check_\([a-z_]*\).*/\1/p' signoff/pending 2>/dev/null); do \
	    if [ -f $(VIEW_CHECKS)/$$row.log ] && grep -qE '^[a-z_]+: .*passed$$' $(VIEW_CHECKS)/$$row.log; then \
	        echo "views_check: $$row passes, remove its row from signoff/pending"; \
	        failed="$$failed $$row"; \
	    fi; \
	done; \
	failed=$$(echo $$failed); \
	if [ -n "$$failed" ]; then \
	    echo "views_check: failed: $$failed"; \
	    exit 1; \
	fi; \
	if [ -n "$$open" ]; then \
	    echo "views_check: passed but for the open$$open"; \
	else \
	    echo "views_check: all passed"; \
	fi

# Each check must fail, with its own message, on a view with one fault
VIEW_FAULTS := pin_moved obstruction_missing node_delay wrong_clock wrong_corner

views_faults: $(addprefix $(VIEWS)/,$(VIEW_FILES))
	@mkdir -p $(VIEW_CHECKS)/bin $(VIEW_CHECKS)/faults
	@ln -sf $$(command -v sta) $(VIEW_CHECKS)/bin/sta
	python3 tests/views/make_faults.py $(VIEWS) $(VIEW_CHECKS)/faults
	@failed=""; \
	faults=$(VIEW_CHECKS)/faults; \
	$(call view_check,fault_pin_moved,env VIEW_LEF=$$faults/pin_moved.lef $(PNR_RUN) flow/check_lef.tcl); \
	$(call view_check,fault_obstruction_missing,env VIEW_LEF=$$faults/obstruction_missing.lef $(PNR_RUN) flow/check_lef.tcl); \
	$(call view_check,fault_node_delay,env VIEW_MODE=func VIEW_CORNER=ss VIEW_SDC=$$faults/node_delay.sdc $(STA_RUN) flow/check_sdc.tcl); \
	$(call view_check,fault_wrong_clock,env VIEW_CORNER=ss VIEW_LIB=$$faults/wrong_clock.lib $(STA_RUN) flow/check_liberty.tcl); \
	$(call view_check,fault_wrong_corner,env VIEW_CORNER=ss VIEW_LIB=$(VIEWS)/gec_ff.lib $(STA_RUN) flow/check_liberty.tcl); \
	missed=""; \
	for fault in $(VIEW_FAULTS); do \
	    case " $$failed " in \
	        *" fault_$$fault "*) grep -qE '^check_[a-z]+: FAIL ' $(VIEW_CHECKS)/fault_$$fault.log || missed="$$missed $$fault";; \
	        *) missed="$$missed $$fault";; \
	    esac; \
	done; \
	if [ -n "$$missed" ]; then \
	    echo "views_faults: not caught:$$missed"; \
	    exit 1; \
	fi; \
	echo "views_faults: every fault caught"

# Copy the abstract and the timing models of a build to views/
views_update: $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS))
	@mkdir -p views
	cp $^ views/

# Write a content stamp in its own folder
define eco_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | cut -d' ' -f1 | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Spare cells: clusters, ties, spare use and the distance from every cell to
# a cluster
# The check has no prerequisites, so that a fault of the sign-off command can
# run it on a damaged database without the stages being made again.
.PHONY: spare_check
SPARE_CHECK_DB ?= $(SPEED)/final.odb
SPARE_CHECK_RELEASE ?= 1.2
SPARE_CHECK_REPORTS ?= $(SPEED_REPORTS)
SPARE_CHECK_LOGS ?= $(SPEED_LOGS)
spare_check:
	@mkdir -p $(SPARE_CHECK_REPORTS) $(SPARE_CHECK_LOGS)
	@echo "== spare_check $(SPARE_CHECK_DB), release $(SPARE_CHECK_RELEASE)"
	RESULTS_DIR=$(SPEED_SPARES) REPORTS_DIR=$(SPARE_CHECK_REPORTS) CHECK_DB=$(SPARE_CHECK_DB) SPARE_CHECK_RELEASE=$(SPARE_CHECK_RELEASE) \
	    $(PNR_RUN) flow/spares/check.tcl 2>&1 | tee $(SPARE_CHECK_LOGS)/spare_check.log
	@grep -qx 'check: all passed' $(SPARE_CHECK_LOGS)/spare_check.log

# The block at 1.6 GHz, in the outline, pins and abstract of release 1.0
# The RTL is copied into build/gec_1600 and the bench with its patches, and
# both are timed against the 625 ps constraints. The stages above run on them
# with the speed settings, then the Vt recovery, the spare cells, the port
# path ECO, the GDS and the views.
RELEASE := 1.7
SPEED := $(BUILD)/gec_1600
SPEED_LAYOUT := $(SPEED)/layout
SPEED_REPORTS := $(SPEED)/reports
SPEED_LOGS := $(SPEED)/logs
SPEED_STAMPS := $(SPEED)/stamps
SPEED_PATCHES := eco/gec_eco1_tb.patch eco/gec_eco2_tb.patch
SPEED_RTL := $(patsubst rtl/%,$(SPEED)/rtl/%,$(RTL))
SPEED_SDC := constraints/gec_1600_func.sdc
SPEED_SETTINGS := flow/speed/settings.tcl
SPEED_FLOW := $(SPEED_SETTINGS) flow/power/settings.tcl views/gec.lef $(FLOW_COMMON)

.PHONY: speed_sources speed_synth speed_place speed_route speed_layout speed_picture speed_paths

ifeq ($(filter $(abspath $(RESULTS)),$(abspath $(SPEED)) $(abspath $(SPEED_LAYOUT))),)

# Patched copies of the RTL and the bench, and their design description at
# 625 ps
$(SPEED_STAMPS)/sources: FORCE
	$(call eco_stamp,$(RTL) $(sort $(wildcard tb/*.sv)) design.json $(SPEED_PATCHES))
$(SPEED)/design.json: $(SPEED_STAMPS)/sources
	@echo "== speed sources"
	rm -rf $(SPEED)/rtl $(SPEED)/tb
	cp -r rtl tb $(SPEED)/
	for patch in $(SPEED_PATCHES); do \
	    patch -p1 -d $(SPEED) --no-backup-if-mismatch < $$patch; \
	done
	sed -e 's#"rtl/#"$(SPEED)/rtl/#g' -e 's#"tb/gec_#"$(SPEED)/tb/gec_#g' \
	    -e 's#"period_ns": 0.727, "target_ns": 0.727#"period_ns": 0.625, "target_ns": 0.625#' \
	    -e 's#"period_ns": 1.454, "target_ns": 1.454#"period_ns": 1.25, "target_ns": 1.25#' \
	    -e 's#"constraints/gec_func.sdc"#"$(SPEED_SDC)"#' design.json > $@
	grep -q '"period_ns": 0.625' $@ && grep -q '"$(SPEED_SDC)"' $@
$(SPEED_RTL): $(SPEED)/design.json
speed_sources: $(SPEED)/design.json

# Synthesis to routing, by the stages above with the speed settings
SPEED_STAGES = RELEASE_SETTINGS=$(SPEED_SETTINGS) $(MAKE) --no-print-directory SDC_FILE=$(SPEED_SDC) \
    RESULTS=$(SPEED_LAYOUT) RTL="$(SPEED_RTL)" FLOW_COMMON="$(SPEED_FLOW)"
speed_synth: $(SPEED)/design.json
	$(SPEED_STAGES) synth
speed_place: $(SPEED)/design.json
	$(SPEED_STAGES) place
speed_route: $(SPEED)/design.json
	$(SPEED_STAGES) place route
$(SPEED_LAYOUT)/synth.v $(SPEED_LAYOUT)/synth_stages: speed_synth
$(SPEED_LAYOUT)/placed.def $(SPEED_LAYOUT)/placed.v $(SPEED_LAYOUT)/reports/scan_chains.rpt: speed_place
$(SPEED_LAYOUT)/final.odb $(SPEED_LAYOUT)/final.spef: speed_route

# Run one stage after routing, with its log and runtime
define speed_stage
	@mkdir -p $(SPEED_REPORTS) $(SPEED_LOGS)
	@echo "== speed $(1)"
	@start=$$(date +%s.%N); \
	RESULTS_DIR=$(SPEED) REPORTS_DIR=$(SPEED_REPORTS) RELEASE_SETTINGS=$(SPEED_SETTINGS) SDC_FILE=$(SPEED_SDC) $(2) \
	    $(PNR_RUN) $(3) 2>&1 | tee $(SPEED_LOGS)/$(1).log; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%-20s %8.1f s\n", "speed_$(1)", end - start }' >> $(SPEED_REPORTS)/runtime.txt
endef

# Vt recovery on the routed layout
SPEED_RECOVERED := $(SPEED)/recover
$(SPEED_STAMPS)/recover: $(SPEED_LAYOUT)/final.odb $(SPEED_LAYOUT)/final.spef FORCE
	$(call eco_stamp,$(SPEED_LAYOUT)/final.odb $(SPEED_LAYOUT)/final.spef flow/power/recover.tcl flow/spares/settings.tcl constraints/gec_shift.sdc $(SPEED_FLOW) $(FLOW_TIMING) $(SPEED_SDC))
$(SPEED_RECOVERED)/final.odb: $(SPEED_STAMPS)/recover
	@mkdir -p $(SPEED_RECOVERED)
	$(call speed_stage,recover,RESULTS_DIR=$(SPEED_RECOVERED) RECOVER_START=$(SPEED_LAYOUT)/final.odb,flow/power/recover.tcl)
	ln -f $(SPEED_RECOVERED)/recover.odb $@

# Spare clusters, ties, routing of the tie nets and fill
SPEED_SPARES := $(SPEED)/spares
SPEED_SPARES_FLOW := flow/spares/settings.tcl flow/spares/queries.tcl $(SPEED_FLOW)
$(SPEED_STAMPS)/spares_place: $(SPEED_RECOVERED)/final.odb FORCE
	$(call eco_stamp,$(SPEED_RECOVERED)/final.odb flow/spares/place.tcl $(SPEED_SPARES_FLOW))
$(SPEED_SPARES)/spares_place.odb: $(SPEED_STAMPS)/spares_place
	@mkdir -p $(SPEED_SPARES)
	$(call speed_stage,spares_place,RESULTS_DIR=$(SPEED_SPARES) SPARES_START_DIR=$(SPEED_RECOVERED),flow/spares/place.tcl)

$(SPEED_STAMPS)/spares_tie: $(SPEED_SPARES)/spares_place.odb FORCE
	$(call eco_stamp,$(SPEED_SPARES)/spares_place.odb flow/spares/tie.tcl $(SPEED_SPARES_FLOW))
$(SPEED_SPARES)/spares_tie.odb: $(SPEED_STAMPS)/spares_tie
	$(call speed_stage,spares_tie,RESULTS_DIR=$(SPEED_SPARES),flow/spares/tie.tcl)

$(SPEED_STAMPS)/spares_route: $(SPEED_SPARES)/spares_tie.odb FORCE
	$(call eco_stamp,$(SPEED_SPARES)/spares_tie.odb flow/spares/route.tcl $(SPEED_SPARES_FLOW) $(FLOW_TIMING) $(SPEED_SDC))
$(SPEED_SPARES)/spares_route.odb: $(SPEED_STAMPS)/spares_route
	$(call speed_stage,spares_route,RESULTS_DIR=$(SPEED_SPARES),flow/spares/route.tcl)

$(SPEED_STAMPS)/spares_fill: $(SPEED_SPARES)/spares_route.odb FORCE
	$(call eco_stamp,$(SPEED_SPARES)/spares_route.odb flow/spares/fill.tcl flow/clock_report.tcl $(SPEED_SPARES_FLOW) $(FLOW_TIMING) $(SPEED_SDC))
$(SPEED_SPARES)/final.odb: $(SPEED_STAMPS)/spares_fill
	$(call speed_stage,spares_fill,RESULTS_DIR=$(SPEED_SPARES),flow/spares/fill.tcl)

# Port paths and hold mended on the routed database: cells of a port path
# that the hand-off model would show below its target move to SLVT of the
# same footprint, and cells of a path under the hold margin to a slower Vt,
# so no wire changes
$(SPEED_STAMPS)/eco: $(SPEED_SPARES)/final.odb FORCE
	$(call eco_stamp,$(SPEED_SPARES)/final.odb $(SPEED_SPARES)/final.spef flow/speed/eco.tcl flow/clock_report.tcl $(SPEED_FLOW) $(FLOW_TIMING) $(SPEED_SDC))
$(SPEED)/final.odb: $(SPEED_STAMPS)/eco
	$(call speed_stage,eco,ECO_START_DIR=$(SPEED_SPARES),flow/speed/eco.tcl)
$(SPEED)/final.def $(SPEED)/final.v $(SPEED)/final.spef: $(SPEED)/final.odb

# GDS merge
$(SPEED_STAMPS)/gds: $(SPEED)/final.def FORCE
	$(call eco_stamp,$(SPEED)/final.def flow/merge_gds.py)
$(SPEED)/final.gds: $(SPEED_STAMPS)/gds
	@echo "== speed gds"
	$(GDS_RUN) -rd platform=$(PLATFORM_DIR) -rd results=$(SPEED) -rd design=gec 2>&1 | tee $(SPEED_LOGS)/gds.log

# Picture of the routed block
$(SPEED_STAMPS)/picture: $(SPEED)/final.def FORCE
	$(call eco_stamp,$(SPEED)/final.def $(SPEED)/final.v flow/picture.py flow/settings.tcl)
$(SPEED)/layout.png: $(SPEED_STAMPS)/picture
	@echo "== speed picture"
	$(IMAGE_RUN) flow/picture.py $(IMAGE_INPUTS) -rd results=$(SPEED) -rd output=$@ 2>&1 | tee $(SPEED_LOGS)/picture.log
doc/speed_layout.png: $(SPEED)/layout.png
	cp $< $@
speed_picture: doc/speed_layout.png

# Five worst setup paths at SS and hold paths at FF
$(SPEED_STAMPS)/paths: $(SPEED)/final.odb FORCE
	$(call eco_stamp,$(SPEED)/final.odb $(SPEED)/final.spef flow/worst_paths.tcl $(SPEED_FLOW) $(SPEED_SDC))
$(SPEED_REPORTS)/worst_paths.rpt: $(SPEED_STAMPS)/paths
	@for corner in ss ff; do \
	    echo "== speed worst paths $$corner"; \
	    PATH_CORNER=$$corner RESULTS_DIR=$(SPEED) REPORTS_DIR=$(SPEED_REPORTS) RELEASE_SETTINGS=$(SPEED_SETTINGS) SDC_FILE=$(SPEED_SDC) \
	        $(PNR_RUN) flow/worst_paths.tcl > $(SPEED_LOGS)/worst_paths_$$corner.log 2>&1 || exit 1; \
	done
	cat $(SPEED_REPORTS)/worst_paths_ss.rpt $(SPEED_REPORTS)/worst_paths_ff.rpt > $@
speed_paths: $(SPEED_REPORTS)/worst_paths.rpt

speed_layout: $(SPEED)/final.gds speed_picture speed_paths

# Worst setup path at SS and hold path at FF of each path class
.PHONY: speed_classes
SPEED_CLASSES_RUN = RELEASE_SETTINGS=$(SPEED_SETTINGS) RESULTS_DIR=$(SPEED) REPORTS_DIR=$(SPEED_REPORTS) $(PNR_RUN) flow/speed/study.tcl
speed_classes: $(SPEED)/final.odb
	@for check in ss:max ff:min; do \
	    corner=$${check%:*}; delay=$${check#*:}; \
	    echo "== speed classes $$corner $$delay"; \
	    STUDY_DB=$(SPEED)/final.odb STUDY_SPEF=$(SPEED)/final.spef STUDY_CORNER=$$corner STUDY_DELAY=$$delay SDC_FILE=$(SPEED_SDC) \
	        STUDY_REPORT=$(SPEED_REPORTS)/classes_$$corner.rpt $(SPEED_CLASSES_RUN) > $(SPEED_LOGS)/classes_$$corner.log 2>&1 || exit 1; \
	done
	cat $(SPEED_REPORTS)/classes_ss.rpt $(SPEED_REPORTS)/classes_ff.rpt > $(SPEED_REPORTS)/classes.rpt

endif

# Checks and views
.PHONY: speed_early speed_spare_check speed_checks speed_scan_sim
.PHONY: speed_views speed_lef_check speed_views_check speed_views_update

ifeq ($(filter $(abspath $(RESULTS)),$(abspath $(SPEED)) $(abspath $(SPEED_LAYOUT))),)

# Constraints and taps of the placed design, ahead of routing
speed_early: $(SPEED_LAYOUT)/placed.def
	signoff run signoff/gec_1600.toml -D build=$(BUILD) --early $< $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT))

# Spare cells: none used, every cell within reach
speed_spare_check:
	$(MAKE) --no-print-directory spare_check SPARE_CHECK_DB=$(SPEED)/final.odb SPARE_CHECK_RELEASE=1.2 \
	    SPARE_CHECK_REPORTS=$(SPEED_REPORTS) SPARE_CHECK_LOGS=$(SPEED_LOGS)

# Short checks of the final netlist and database, against the RTL
SPEED_CHECK_TARGETS := check_database supply_check scan_sim reset_sim equiv sram_check queue_proof speed_spare_check
speed_checks: $(SPEED)/final.odb $(SPEED)/final.v $(SPEED)/final.def $(SPEED_LAYOUT)/synth_stages $(SPEED_LAYOUT)/reports/scan_chains.rpt
	RELEASE_SETTINGS=$(SPEED_SETTINGS) $(MAKE) --no-print-directory checks CHECK_TARGETS="$(SPEED_CHECK_TARGETS)" \
	    SDC_FILE=$(SPEED_SDC) NETLIST=$(SPEED)/final.v DATABASE=$(SPEED)/final.odb LAYOUT_DEF=$(SPEED)/final.def \
	    RESULTS_DIR=$(SPEED_LAYOUT) CHAIN_REPORT=$(SPEED_LAYOUT)/reports/scan_chains.rpt CHECKS=$(SPEED)/checks \
	    CHECK_RTL="$(SPEED_RTL)" STAGES=$(SPEED_LAYOUT)/synth_stages

# The scan check alone, with no prerequisites
SPEED_SCAN_NETLIST ?= $(SPEED)/final.v
speed_scan_sim:
	$(MAKE) --no-print-directory scan_sim SCAN_SIM_INPUTS=$(SPEED)/checks/models/cells.v NETLIST=$(SPEED_SCAN_NETLIST) \
	    CHAIN_REPORT=$(SPEED_LAYOUT)/reports/scan_chains.rpt CHECKS=$(SPEED)/checks

# Hand-off views, and an abstract that must equal that of release 1.0
speed_views: $(SPEED)/final.odb $(SPEED)/final.v $(SPEED)/final.gds $(SPEED)/final.spef $(SPEED)/final.def
	RELEASE_SETTINGS=$(SPEED_SETTINGS) $(MAKE) --no-print-directory views RESULTS=$(SPEED) VIEW_INPUTS= SDC_FILE=$(SPEED_SDC)

speed_lef_check:
	@cmp -s views/gec.lef $(SPEED)/views/gec.lef || \
	    { echo "speed_lef_check: FAIL the abstract of release $(RELEASE) differs from views/gec.lef"; exit 1; }
	@echo "speed_lef_check: the abstract of release $(RELEASE) equals that of release 1.0, passed"

speed_views_check:
	$(MAKE) --no-print-directory views_check RESULTS=$(SPEED) SDC_FILE=$(SPEED_SDC)
	$(MAKE) --no-print-directory speed_lef_check

speed_views_update:
	@mkdir -p views/$(RELEASE)
	cp $(addprefix $(SPEED)/views/,$(COMMITTED_VIEWS)) views/$(RELEASE)/

endif

# Clock-gate bench
# Every gate of the RTL must close on the workload, and no bank may load on
# an edge that its gate holds back.
.PHONY: gates_bench speed_gates
GATES_RTL ?= $(SPEED_RTL)
GATES_WORK ?= $(SPEED)/checks/gates
gates_bench: $(SIM_MODELS)/cells.v
	@mkdir -p $(GATES_WORK)
	@echo "== gates_bench $(firstword $(GATES_RTL))"
	@printf '%s\n' $(SIM_SRAMS) tb/models/ICGx1_ASAP7_75t_L.v $(GATES_RTL) tests/gec_gates_tb.sv > $(GATES_WORK)/files.f
	$(call sim_rtl,gec_gates_tb,$(GATES_WORK)/files.f) 2>&1 | tee $(GATES_WORK)/gates.log
	@tail -1 $(GATES_WORK)/gates.log | grep -qx 'BENCH PASS'
speed_gates: $(SPEED)/design.json
	$(MAKE) --no-print-directory gates_bench

# Long runs of pending bytes at the block's ports: the throughput of subtrees
# whose code ends in a run of about 300 and of about 4,000 bytes, the latency
# of one with a run of 2,002 bytes, a run of 65,536 bytes past a 16-bit count,
# the throughput when subtrees of random bytes or of one byte follow that run at
# once (and of the one-byte subtrees alone), and that run and random subtrees
# with the code stream held in random stretches and once long enough to fill
# the code queue
# A test that fails and has its row in signoff/pending is reported open; a
# listed test that passes fails the target, so that its row is removed.
.PHONY: runs_bench
RUNS_RTL ?= $(SPEED_RTL)
RUNS_WORK ?= $(SPEED)/checks/runs
RUNS_TESTS := runs_throughput runs_long runs_latency runs_wrap runs_mixed runs_packets runs_single runs_stall
runs_bench: $(SPEED)/design.json $(SIM_MODELS)/cells.v
	@mkdir -p $(RUNS_WORK)
	@printf '%s\n' $(SIM_SRAMS) tb/models/ICGx1_ASAP7_75t_L.v $(RUNS_RTL) tests/gec_runs_tb.sv > $(RUNS_WORK)/files.f
	@failed=""; \
	for test in $(RUNS_TESTS); do \
	    echo "== runs_bench $$test"; \
	    $(call sim_rtl,gec_runs_tb,$(RUNS_WORK)/files.f,+test=$$test +period_ns=0.625) > $(RUNS_WORK)/$$test.log 2>&1 || true; \
	    grep -E '^(FIGURE|BENCH)' $(RUNS_WORK)/$$test.log || true; \
	    listed=no; \
	    if grep -qE "^$$test( |$$)" signoff/pending 2>/dev/null; then listed=yes; fi; \
	    if tail -1 $(RUNS_WORK)/$$test.log | grep -qx 'BENCH PASS'; then \
	        if [ $$listed = yes ]; then echo "runs_bench: $$test passes, remove its row from signoff/pending"; failed="$$failed $$test"; fi; \
	    elif [ $$listed = yes ]; then \
	        echo "runs_bench: $$test failed, open in signoff/pending"; \
	    else \
	        failed="$$failed $$test"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "runs_bench: failed:$$failed"; exit 1; fi; \
	echo "runs_bench: passed"

# The packer and code queue alone, against a model of the array's grants and of
# the SRAM rows: random runs and code stream, the queue emptying while runs
# arrive, the queue full, and runs of up to 196,610 bytes
.PHONY: code_queue_bench
CODE_QUEUE_RTL ?= $(addprefix $(SPEED)/rtl/,gec_clock_gate.v gec_fifo.v gec_code_output.v)
CODE_QUEUE_WORK ?= $(SPEED)/checks/code_queue
CODE_QUEUE_TESTS := queue_random:1 queue_random:2 queue_random:3 queue_drain:1 queue_full:1 queue_bulk:1
code_queue_bench: $(SPEED)/design.json
	@mkdir -p $(CODE_QUEUE_WORK)
	@printf '%s\n' tb/models/ICGx1_ASAP7_75t_L.v $(CODE_QUEUE_RTL) tests/gec_code_queue_tb.sv > $(CODE_QUEUE_WORK)/files.f
	@failed=""; \
	for run in $(CODE_QUEUE_TESTS); do \
	    test=$${run%:*}; seed=$${run#*:}; \
	    echo "== code_queue_bench $$test seed $$seed"; \
	    $(call sim_rtl,gec_code_queue_tb,$(CODE_QUEUE_WORK)/files.f,+test=$$test +seed=$$seed) > $(CODE_QUEUE_WORK)/$$test.$$seed.log 2>&1 || true; \
	    tail -1 $(CODE_QUEUE_WORK)/$$test.$$seed.log; \
	    tail -1 $(CODE_QUEUE_WORK)/$$test.$$seed.log | grep -qx 'BENCH PASS' || failed="$$failed $$test:$$seed"; \
	done; \
	if [ -n "$$failed" ]; then echo "code_queue_bench: failed:$$failed"; exit 1; fi; \
	echo "code_queue_bench: passed"
