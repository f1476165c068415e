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
	$(call stamp,$(RESULTS)/placed.odb $(RESULTS)/slice_sites.tsv flow/check_floorplan.tcl flow/spares/settings.tcl $(FLOW_COMMON) signoff/gec.limits.toml)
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
# of release 1.5 at full size to GDS, its early constraint check, the
# sign-off checks of the bench, coverage, mutants and layout, its short
# checks and the lockstep check of the 1.4 RTL, which 1.5 shares, against
# 1.3. A miss that signoff/pending lists leaves the verdict open and the run
# passing. The layouts of 1.0 to 1.4 are left to make signoff, which builds
# and signs off every release.
SIGNOFF_CI_CHECKS := lock,design,bench,coverage,mutants,size,structure,placement,macros,grid,routing,parasitics,corners,slack,electrical,clocks,sdc,constrained,exceptions
ci:
	@echo "== ci: model"
	$(MAKE) --no-print-directory model
	@echo "== ci: array sizes"
	$(MAKE) --no-print-directory lanes
	@echo "== ci: layout of release 1.5"
	$(MAKE) --no-print-directory speed_layout
	@echo "== ci: early"
	$(MAKE) --no-print-directory speed_early SIGNOFF_OUT=$(BUILD)/signoff/speed_early
	@echo "== ci: sign-off checks"
	signoff run signoff/gec_1600.toml -D build=$(BUILD) --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff/speed_ci
	@echo "== ci: short checks"
	$(MAKE) --no-print-directory speed_checks
	@echo "== ci: clock-gate bench of release 1.5"
	$(MAKE) --no-print-directory speed_gates
	@echo "== ci: lockstep against release 1.3"
	$(MAKE) --no-print-directory power_lockstep
	@echo "ci: all passed"

# Whole sign-off runs of releases 1.0 to 1.5, with the short checks and
# the view checks of each, outside CI
# The views are built first, so that each sign-off run compares those in
# views/ with them. Every run and check goes ahead after a failure, and the
# target fails at the end. SIGNOFF_FLAGS takes --record or --release.
SIGNOFF_FLAGS ?=
signoff: layout views eco_layout eco_views spares_layout spares_views eco2_layout eco2_views power_layout power_views \
        speed_layout speed_views
	@failed=""; \
	for config in gec gec_eco1 gec_spares gec_eco2 gec_power gec_1600; do \
	    echo "== signoff: $$config"; \
	    signoff run signoff/$$config.toml -D build=$(BUILD) --out $(BUILD)/signoff/$$config $(SIGNOFF_FLAGS) || failed="$$failed $$config"; \
	done; \
	for target in checks views_check eco_checks eco_views_check spares_checks spares_views_check eco2_checks eco2_views_check \
	        power_reference power_whole power_checks power_views_check power_lockstep power_lockstep_fault power_gates \
	        speed_checks speed_views_check speed_gates; do \
	    echo "== signoff: $$target"; \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then \
	    echo "signoff: failed:$$failed"; \
	    exit 1; \
	fi; \
	echo "signoff: every release and every check passed"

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

views_check: $(addprefix $(VIEWS)/,$(VIEW_FILES))
	@mkdir -p $(VIEW_CHECKS)/bin
	@ln -sf $$(command -v sta) $(VIEW_CHECKS)/bin/sta
	@failed=""; \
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
	if [ -n "$$failed" ]; then \
	    echo "views_check: failed:$$failed"; \
	    exit 1; \
	fi; \
	echo "views_check: all passed"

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

# Release 1.1: CODE_STALLS as an ECO on the routed layout of release 1.0
# The frozen RTL, bench and scripts build 1.0 as before. The ECO patches copies
# of the RTL and the bench with eco/, synthesizes the patched RTL, and runs the
# flow/eco/ stages on the final database of 1.0.
ECO := $(BUILD)/gec_eco1
ECO_REPORTS := $(ECO)/reports
ECO_LOGS := $(ECO)/logs
ECO_STAMPS := $(ECO)/stamps
ECO_PATCHES := eco/gec_eco1_rtl.patch eco/gec_eco1_tb.patch
ECO_RTL := $(patsubst rtl/%,$(ECO)/rtl/%,$(RTL))
ECO_FLOW := flow/eco/settings.tcl flow/eco/queries.tcl $(FLOW_COMMON)
ECO_CHECK_TARGETS := check_database supply_check scan_sim reset_sim equiv

.PHONY: eco_sources eco_synth eco_layout eco_picture eco_early eco_frozen eco_frozen_check
.PHONY: eco_lef_check eco_checks eco_views eco_views_check eco_views_update

# A view build of the ECO reruns this Makefile with RESULTS in the ECO's
# folder, where the frozen stages' rules take the names and nothing may build
ifneq ($(abspath $(RESULTS)),$(abspath $(ECO)))

# Write a content stamp in its own folder
define eco_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | cut -d' ' -f1 | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one ECO stage, with its log and runtime
define eco_stage
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	@echo "== eco $(1)"
	@start=$$(date +%s.%N); \
	RESULTS_DIR=$(ECO) REPORTS_DIR=$(ECO_REPORTS) ECO_START_DIR=$(RESULTS) $(PNR_RUN) flow/eco/$(1).tcl 2>&1 | tee $(ECO_LOGS)/$(1).log; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%-14s %8.1f s\n", "eco_$(1)", end - start }' >> $(ECO_REPORTS)/runtime.txt
endef

# Patched copies of the RTL and the bench, and their design description
$(ECO_STAMPS)/sources: FORCE
	$(call eco_stamp,$(RTL) $(sort $(wildcard tb/*.sv)) design.json $(ECO_PATCHES))
$(ECO)/design.json: $(ECO_STAMPS)/sources
	@echo "== eco sources"
	rm -rf $(ECO)/rtl $(ECO)/tb
	cp -r rtl tb $(ECO)/
	patch -p1 -d $(ECO) --no-backup-if-mismatch < eco/gec_eco1_rtl.patch
	patch -p1 -d $(ECO) --no-backup-if-mismatch < eco/gec_eco1_tb.patch
	sed -e 's#"rtl/#"$(ECO)/rtl/#g' -e 's#"tb/gec_#"$(ECO)/tb/gec_#g' design.json > $@
$(ECO_RTL): $(ECO)/design.json
eco_sources: $(ECO)/design.json

# Synthesis of the patched RTL
$(ECO_STAMPS)/synth: $(ECO)/design.json FORCE
	$(call eco_stamp,$(ECO_RTL) $(SDC_FILE) tools/synth.tcl)
$(ECO)/synth.v: $(ECO_STAMPS)/synth
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	@echo "== eco synth"
	$(SYNTH_RUN) $@ $(SDC_FILE) $(ECO_REPORTS) $(ECO_RTL) 2>&1 | tee $(ECO_LOGS)/synth.log
$(ECO)/synth_stages: $(ECO)/synth.v
eco_synth: $(ECO)/synth.v

# Fan-in cones, import, scan, placement, clocks, repair and routing
$(ECO_STAMPS)/cones: $(ECO)/synth.v FORCE
	$(call eco_stamp,$(ECO)/synth.v flow/eco/cones.tcl $(ECO_FLOW))
$(ECO)/eco_cones.tcl: $(ECO_STAMPS)/cones
	$(call eco_stage,cones)

$(ECO_STAMPS)/import: $(RESULTS)/final.odb $(ECO)/eco_cones.tcl FORCE
	$(call eco_stamp,$(RESULTS)/final.odb $(ECO)/eco_cones.tcl flow/eco/import.tcl $(ECO_FLOW))
$(ECO)/eco_import.odb: $(ECO_STAMPS)/import
	$(call eco_stage,import)

$(ECO_STAMPS)/scan_swap: $(ECO)/eco_import.odb FORCE
	$(call eco_stamp,$(ECO)/eco_import.odb flow/eco/scan_swap.tcl $(ECO_FLOW))
$(ECO)/eco_scan_swap.odb: $(ECO_STAMPS)/scan_swap
	$(call eco_stage,scan_swap)

$(ECO_STAMPS)/place: $(ECO)/eco_scan_swap.odb FORCE
	$(call eco_stamp,$(ECO)/eco_scan_swap.odb flow/eco/place.tcl $(ECO_FLOW))
$(ECO)/eco_place.odb: $(ECO_STAMPS)/place
	$(call eco_stage,place)

$(ECO_STAMPS)/scan_stitch: $(ECO)/eco_place.odb FORCE
	$(call eco_stamp,$(ECO)/eco_place.odb flow/eco/scan_stitch.tcl $(ECO_FLOW))
$(ECO)/eco_scan_stitch.odb: $(ECO_STAMPS)/scan_stitch
	$(call eco_stage,scan_stitch)
$(ECO_REPORTS)/scan_chains.rpt: $(ECO)/eco_scan_stitch.odb

$(ECO_STAMPS)/clock: $(ECO)/eco_scan_stitch.odb FORCE
	$(call eco_stamp,$(ECO)/eco_scan_stitch.odb flow/eco/clock.tcl $(ECO_FLOW))
$(ECO)/eco_clock.odb: $(ECO_STAMPS)/clock
	$(call eco_stage,clock)

$(ECO_STAMPS)/repair: $(ECO)/eco_clock.odb FORCE
	$(call eco_stamp,$(ECO)/eco_clock.odb flow/eco/repair.tcl $(ECO_FLOW) $(FLOW_TIMING) $(SDC_FILE))
$(ECO)/eco_repair.odb: $(ECO_STAMPS)/repair
	$(call eco_stage,repair)
$(ECO)/eco_repair.def: $(ECO)/eco_repair.odb

$(ECO_STAMPS)/route: $(ECO)/eco_repair.odb FORCE
	$(call eco_stamp,$(ECO)/eco_repair.odb flow/eco/route.tcl flow/clock_report.tcl $(ECO_FLOW) $(FLOW_TIMING) $(SDC_FILE))
$(ECO)/final.odb: $(ECO_STAMPS)/route
	$(call eco_stage,route)
$(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef $(ECO_REPORTS)/eco_cells.txt: $(ECO)/final.odb

# GDS merge of the ECO
$(ECO_STAMPS)/gds: $(ECO)/final.def FORCE
	$(call eco_stamp,$(ECO)/final.def flow/merge_gds.py)
$(ECO)/final.gds: $(ECO_STAMPS)/gds
	@echo "== eco gds"
	$(GDS_RUN) -rd platform=$(PLATFORM_DIR) -rd results=$(ECO) -rd design=gec 2>&1 | tee $(ECO_LOGS)/gds.log

# Picture of the ECO's cells on the layout
$(ECO_STAMPS)/picture: $(ECO)/final.def FORCE
	$(call eco_stamp,$(ECO)/final.def $(ECO_REPORTS)/eco_cells.txt flow/eco/picture.py flow/settings.tcl)
$(ECO)/eco_cells.png: $(ECO_STAMPS)/picture
	@echo "== eco picture"
	$(IMAGE_RUN) flow/eco/picture.py $(IMAGE_INPUTS) -rd results=$(ECO) -rd cells=$(ECO_REPORTS)/eco_cells.txt -rd output=$@ 2>&1 | tee $(ECO_LOGS)/picture.log
doc/eco_cells.png: $(ECO)/eco_cells.png
	cp $< $@
eco_picture: doc/eco_cells.png

eco_layout: $(ECO)/final.gds eco_picture

# Constraints and taps of the ECO's placed design, with the new flops on the
# clock tree and the new nets repaired, ahead of routing
eco_early: $(ECO)/eco_repair.def
	signoff run signoff/gec_eco1.toml -D build=$(BUILD) --early $(ECO)/eco_repair.def $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT))

# Exceptions to the frozen check, from the ECO's lists of removed gates and
# new flops, and a check that the committed list is the one built
ECO_FROZEN_INPUTS := --removed $(ECO_REPORTS)/eco_removed.txt --flops $(ECO_REPORTS)/eco_new_flops.txt
eco_frozen: $(ECO)/eco_import.odb
	python3 scripts/eco_frozen.py $(ECO_FROZEN_INPUTS) --out signoff/gec_eco1_frozen.toml

eco_frozen_check:
	@mkdir -p $(ECO)/checks
	python3 scripts/eco_frozen.py $(ECO_FROZEN_INPUTS) --out $(ECO)/checks/gec_eco1_frozen.toml
	@cmp -s signoff/gec_eco1_frozen.toml $(ECO)/checks/gec_eco1_frozen.toml || \
	    { echo "eco_frozen_check: signoff/gec_eco1_frozen.toml is stale, run make eco_frozen"; exit 1; }
	@echo "eco_frozen_check: passed"

# Short checks of the ECO's netlist and database
eco_checks: $(ECO)/final.odb $(ECO)/final.v $(ECO)/final.def $(ECO)/synth_stages $(ECO_REPORTS)/scan_chains.rpt
	$(MAKE) --no-print-directory checks CHECK_TARGETS="$(ECO_CHECK_TARGETS) eco_frozen_check" \
	    NETLIST=$(ECO)/final.v DATABASE=$(ECO)/final.odb LAYOUT_DEF=$(ECO)/final.def \
	    CHAIN_REPORT=$(ECO_REPORTS)/scan_chains.rpt CHECKS=$(ECO)/checks \
	    CHECK_RTL="$(ECO_RTL)" STAGES=$(ECO)/synth_stages

# Hand-off views of release 1.1, written and checked by the frozen view
# scripts in the ECO's folder, and an abstract that must equal 1.0's
eco_views: $(ECO)/final.odb $(ECO)/final.v $(ECO)/final.gds $(ECO)/final.spef $(ECO)/final.def
	$(MAKE) --no-print-directory views RESULTS=$(ECO) VIEW_INPUTS=

eco_lef_check:
	@cmp -s views/gec.lef $(ECO)/views/gec.lef || \
	    { echo "eco_lef_check: FAIL the abstract of release 1.1 differs from views/gec.lef"; exit 1; }
	@echo "eco_lef_check: the abstract of release 1.1 equals that of release 1.0, passed"

eco_views_check:
	$(MAKE) --no-print-directory views_check RESULTS=$(ECO)
	$(MAKE) --no-print-directory eco_lef_check

eco_views_update:
	@mkdir -p views/1.1
	cp $(addprefix $(ECO)/views/,$(COMMITTED_VIEWS)) views/1.1/

endif

# Release 1.2: spare cells placed in the free sites of release 1.1
# The spare stages start from the routed database of 1.1 and leave every cell
# and net of it as it is. The design, bench and synthesized netlist are those
# of 1.1.
SPARES := $(BUILD)/gec_spares
SPARES_REPORTS := $(SPARES)/reports
SPARES_LOGS := $(SPARES)/logs
SPARES_STAMPS := $(SPARES)/stamps
SPARES_FLOW := flow/spares/settings.tcl $(FLOW_COMMON)
SPARES_CHECK_TARGETS := check_database supply_check scan_sim reset_sim equiv spare_check

.PHONY: spares_layout spares_picture spares_early spare_check spares_faults spares_checks
.PHONY: spares_lef_check spares_views spares_views_check spares_views_update

# A view build of release 1.2 reruns this Makefile with RESULTS in its folder,
# where the frozen stages' rules take the names and nothing may build
ifeq ($(filter $(abspath $(RESULTS)),$(abspath $(ECO)) $(abspath $(SPARES))),)

# Run one spare stage, with its log and runtime
define spares_stage
	@mkdir -p $(SPARES_REPORTS) $(SPARES_LOGS)
	@echo "== spares $(1)"
	@start=$$(date +%s.%N); \
	RESULTS_DIR=$(SPARES) REPORTS_DIR=$(SPARES_REPORTS) SPARES_START_DIR=$(ECO) $(PNR_RUN) flow/spares/$(1).tcl 2>&1 | tee $(SPARES_LOGS)/$(1).log; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%-14s %8.1f s\n", "spares_$(1)", end - start }' >> $(SPARES_REPORTS)/runtime.txt
endef

# Clusters, ties, routing of the tie nets, and fill
$(SPARES_STAMPS)/place: $(ECO)/final.odb FORCE
	$(call eco_stamp,$(ECO)/final.odb flow/spares/place.tcl $(SPARES_FLOW))
$(SPARES)/spares_place.odb: $(SPARES_STAMPS)/place
	$(call spares_stage,place)

$(SPARES_STAMPS)/tie: $(SPARES)/spares_place.odb FORCE
	$(call eco_stamp,$(SPARES)/spares_place.odb flow/spares/tie.tcl $(SPARES_FLOW))
$(SPARES)/spares_tie.odb: $(SPARES_STAMPS)/tie
	$(call spares_stage,tie)
$(SPARES)/spares_tie.def: $(SPARES)/spares_tie.odb

$(SPARES_STAMPS)/route: $(SPARES)/spares_tie.odb FORCE
	$(call eco_stamp,$(SPARES)/spares_tie.odb flow/spares/route.tcl $(SPARES_FLOW) $(FLOW_TIMING) $(SDC_FILE))
$(SPARES)/spares_route.odb: $(SPARES_STAMPS)/route
	$(call spares_stage,route)

$(SPARES_STAMPS)/fill: $(SPARES)/spares_route.odb FORCE
	$(call eco_stamp,$(SPARES)/spares_route.odb flow/spares/fill.tcl flow/clock_report.tcl $(SPARES_FLOW) $(FLOW_TIMING) $(SDC_FILE))
$(SPARES)/final.odb: $(SPARES_STAMPS)/fill
	$(call spares_stage,fill)
$(SPARES)/final.def $(SPARES)/final.v $(SPARES)/final.spef $(SPARES_REPORTS)/spare_cells.txt: $(SPARES)/final.odb

# GDS merge of release 1.2
$(SPARES_STAMPS)/gds: $(SPARES)/final.def FORCE
	$(call eco_stamp,$(SPARES)/final.def flow/merge_gds.py)
$(SPARES)/final.gds: $(SPARES_STAMPS)/gds
	@echo "== spares gds"
	$(GDS_RUN) -rd platform=$(PLATFORM_DIR) -rd results=$(SPARES) -rd design=gec 2>&1 | tee $(SPARES_LOGS)/gds.log

# Picture of the clusters on the layout
$(SPARES_STAMPS)/picture: $(SPARES)/final.def FORCE
	$(call eco_stamp,$(SPARES)/final.def flow/spares/picture.py flow/spares/settings.tcl flow/settings.tcl)
$(SPARES)/spare_cells.png: $(SPARES_STAMPS)/picture
	@echo "== spares picture"
	$(IMAGE_RUN) flow/spares/picture.py $(IMAGE_INPUTS) -rd results=$(SPARES) -rd output=$@ 2>&1 | tee $(SPARES_LOGS)/picture.log
doc/spare_cells.png: $(SPARES)/spare_cells.png
	cp $< $@
spares_picture: doc/spare_cells.png

spares_layout: $(SPARES)/final.gds spares_picture

# Constraints and taps of the tied design, ahead of routing
spares_early: $(SPARES)/spares_tie.def
	signoff run signoff/gec_spares.toml -D build=$(BUILD) --early $(SPARES)/spares_tie.def $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT))

# Clusters, ties, spare use and the distance from every cell to a cluster
# The check has no prerequisites, so that a fault of the sign-off command can
# run it on a damaged database without the stages being made again.
# SPARE_CHECK_RELEASE=1.3 lets a metal fix use spares, and the reports and log
# can go to that release's folders.
SPARE_CHECK_DB ?= $(SPARES)/final.odb
SPARE_CHECK_RELEASE ?= 1.2
SPARE_CHECK_REPORTS ?= $(SPARES_REPORTS)
SPARE_CHECK_LOGS ?= $(SPARES_LOGS)
spare_check:
	@mkdir -p $(SPARE_CHECK_REPORTS) $(SPARE_CHECK_LOGS)
	@echo "== spare_check $(SPARE_CHECK_DB), release $(SPARE_CHECK_RELEASE)"
	RESULTS_DIR=$(SPARES) REPORTS_DIR=$(SPARE_CHECK_REPORTS) CHECK_DB=$(SPARE_CHECK_DB) SPARE_CHECK_RELEASE=$(SPARE_CHECK_RELEASE) \
	    $(PNR_RUN) flow/spares/check.tcl 2>&1 | tee $(SPARE_CHECK_LOGS)/spare_check.log
	@grep -qx 'check: all passed' $(SPARE_CHECK_LOGS)/spare_check.log

# Damaged copies of the spare database, one for each test fault
SPARE_FAULTS := spare_cluster_missing spare_input_floating spare_tie_swapped
.PHONY: $(SPARE_FAULTS)
$(SPARE_FAULTS):
	@mkdir -p $(SPARES)/faults $(SPARES_LOGS)
	@echo "== $@"
	RESULTS_DIR=$(SPARES) REPORTS_DIR=$(SPARES_REPORTS) SPARE_FAULT_IN=$(SPARES)/final.odb \
	    SPARE_FAULT_OUT=$(SPARES)/faults/$@.odb $(PNR_RUN) tests/faults/$@.tcl 2>&1 | tee $(SPARES_LOGS)/$@.log

# Short checks of the netlist and database of release 1.2, against the RTL
# and synthesis of 1.1, whose scan chains it keeps
spares_checks: $(SPARES)/final.odb $(SPARES)/final.v $(SPARES)/final.def $(ECO)/synth_stages $(ECO_REPORTS)/scan_chains.rpt
	$(MAKE) --no-print-directory checks CHECK_TARGETS="$(SPARES_CHECK_TARGETS)" \
	    NETLIST=$(SPARES)/final.v DATABASE=$(SPARES)/final.odb LAYOUT_DEF=$(SPARES)/final.def \
	    CHAIN_REPORT=$(ECO_REPORTS)/scan_chains.rpt CHECKS=$(SPARES)/checks \
	    CHECK_RTL="$(ECO_RTL)" STAGES=$(ECO)/synth_stages

# Hand-off views of release 1.2, and an abstract that must equal 1.0's
spares_views: $(SPARES)/final.odb $(SPARES)/final.v $(SPARES)/final.gds $(SPARES)/final.spef $(SPARES)/final.def
	$(MAKE) --no-print-directory views RESULTS=$(SPARES) VIEW_INPUTS=

spares_lef_check:
	@cmp -s views/gec.lef $(SPARES)/views/gec.lef || \
	    { echo "spares_lef_check: FAIL the abstract of release 1.2 differs from views/gec.lef"; exit 1; }
	@echo "spares_lef_check: the abstract of release 1.2 equals that of release 1.0, passed"

spares_views_check:
	$(MAKE) --no-print-directory views_check RESULTS=$(SPARES)
	$(MAKE) --no-print-directory spares_lef_check

spares_views_update:
	@mkdir -p views/1.2
	cp $(addprefix $(SPARES)/views/,$(COMMITTED_VIEWS)) views/1.2/

endif

# Release 1.3: CTRL.FREEZE, made in metal only with the spare cells of 1.2
# The RTL and the bench are copies patched with the patches of 1.1 and then
# those of 1.3. The synthesized netlist of the patched RTL serves the
# equivalence checks only: the layout is that of 1.2 with spare cells rewired.
ECO2 := $(BUILD)/gec_eco2
ECO2_REPORTS := $(ECO2)/reports
ECO2_LOGS := $(ECO2)/logs
ECO2_STAMPS := $(ECO2)/stamps
ECO2_PATCHES := eco/gec_eco1_rtl.patch eco/gec_eco1_tb.patch eco/gec_eco2_rtl.patch eco/gec_eco2_tb.patch
ECO2_RTL := $(patsubst rtl/%,$(ECO2)/rtl/%,$(RTL))
ECO2_FLOW := flow/eco2/settings.tcl flow/eco/queries.tcl flow/spares/settings.tcl $(FLOW_COMMON)

.PHONY: eco2_sources eco2_synth eco2_layout

ifeq ($(filter $(abspath $(RESULTS)),$(abspath $(ECO)) $(abspath $(SPARES)) $(abspath $(ECO2))),)

# Patched copies of the RTL and the bench, and their design description
$(ECO2_STAMPS)/sources: FORCE
	$(call eco_stamp,$(RTL) $(sort $(wildcard tb/*.sv)) design.json $(ECO2_PATCHES))
$(ECO2)/design.json: $(ECO2_STAMPS)/sources
	@echo "== eco2 sources"
	rm -rf $(ECO2)/rtl $(ECO2)/tb
	cp -r rtl tb $(ECO2)/
	for patch in $(ECO2_PATCHES); do \
	    patch -p1 -d $(ECO2) --no-backup-if-mismatch < $$patch; \
	done
	sed -e 's#"rtl/#"$(ECO2)/rtl/#g' -e 's#"tb/gec_#"$(ECO2)/tb/gec_#g' design.json > $@
$(ECO2_RTL): $(ECO2)/design.json
eco2_sources: $(ECO2)/design.json

# Synthesis of the patched RTL, for the equivalence checks
$(ECO2_STAMPS)/synth: $(ECO2)/design.json FORCE
	$(call eco_stamp,$(ECO2_RTL) $(SDC_FILE) tools/synth.tcl)
$(ECO2)/synth.v: $(ECO2_STAMPS)/synth
	@mkdir -p $(ECO2_REPORTS) $(ECO2_LOGS)
	@echo "== eco2 synth"
	$(SYNTH_RUN) $@ $(SDC_FILE) $(ECO2_REPORTS) $(ECO2_RTL) 2>&1 | tee $(ECO2_LOGS)/synth.log
$(ECO2)/synth_stages: $(ECO2)/synth.v
eco2_synth: $(ECO2)/synth.v

# Run one stage of the metal fix, with its log and runtime
define eco2_stage
	@mkdir -p $(ECO2_REPORTS) $(ECO2_LOGS)
	@echo "== eco2 $(1)"
	@start=$$(date +%s.%N); \
	RESULTS_DIR=$(ECO2) REPORTS_DIR=$(ECO2_REPORTS) ECO2_START_DIR=$(SPARES) $(PNR_RUN) flow/eco2/$(1).tcl 2>&1 | tee $(ECO2_LOGS)/$(1).log; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%-14s %8.1f s\n", "eco2_$(1)", end - start }' >> $(ECO2_REPORTS)/runtime.txt
endef

# Nets and spares, rewiring, scan, clock, repair, routing and the final design
$(ECO2_STAMPS)/find: $(SPARES)/final.odb FORCE
	$(call eco_stamp,$(SPARES)/final.odb flow/eco2/find.tcl $(ECO2_FLOW))
$(ECO2)/eco2_plan.tcl: $(ECO2_STAMPS)/find
	$(call eco2_stage,find)

$(ECO2_STAMPS)/connect: $(ECO2)/eco2_plan.tcl FORCE
	$(call eco_stamp,$(SPARES)/final.odb $(ECO2)/eco2_plan.tcl flow/eco2/connect.tcl $(ECO2_FLOW))
$(ECO2)/eco2_connect.odb: $(ECO2_STAMPS)/connect
	$(call eco2_stage,connect)

$(ECO2_STAMPS)/scan: $(ECO2)/eco2_connect.odb FORCE
	$(call eco_stamp,$(ECO2)/eco2_connect.odb flow/eco2/scan.tcl $(ECO2_FLOW))
$(ECO2)/eco2_scan.odb: $(ECO2_STAMPS)/scan
	$(call eco2_stage,scan)
$(ECO2_REPORTS)/scan_chains.rpt: $(ECO2)/eco2_scan.odb

$(ECO2_STAMPS)/clock: $(ECO2)/eco2_scan.odb FORCE
	$(call eco_stamp,$(ECO2)/eco2_scan.odb flow/eco2/clock.tcl $(ECO2_FLOW))
$(ECO2)/eco2_clock.odb: $(ECO2_STAMPS)/clock
	$(call eco2_stage,clock)

$(ECO2_STAMPS)/repair: $(ECO2)/eco2_clock.odb FORCE
	$(call eco_stamp,$(ECO2)/eco2_clock.odb flow/eco2/repair.tcl $(ECO2_FLOW) $(FLOW_TIMING) $(SDC_FILE))
$(ECO2)/eco2_repair.odb: $(ECO2_STAMPS)/repair
	$(call eco2_stage,repair)
$(ECO2)/eco2_repair.def: $(ECO2)/eco2_repair.odb

$(ECO2_STAMPS)/route: $(ECO2)/eco2_repair.odb FORCE
	$(call eco_stamp,$(ECO2)/eco2_repair.odb flow/eco2/route.tcl $(ECO2_FLOW) $(FLOW_TIMING) $(SDC_FILE))
$(ECO2)/eco2_route.odb: $(ECO2_STAMPS)/route
	$(call eco2_stage,route)
$(ECO2_REPORTS)/eco2_changed_nets.txt: $(ECO2)/eco2_route.odb

$(ECO2_STAMPS)/final: $(ECO2)/eco2_route.odb FORCE
	$(call eco_stamp,$(ECO2)/eco2_route.odb flow/eco2/final.tcl flow/clock_report.tcl flow/summary.tcl $(ECO2_FLOW) $(FLOW_TIMING) $(SDC_FILE))
$(ECO2)/final.odb: $(ECO2_STAMPS)/final
	$(call eco2_stage,final)
$(ECO2)/final.def $(ECO2)/final.v $(ECO2)/final.spef $(ECO2_REPORTS)/eco2_cells.txt: $(ECO2)/final.odb

# GDS merge of release 1.3
$(ECO2_STAMPS)/gds: $(ECO2)/final.def FORCE
	$(call eco_stamp,$(ECO2)/final.def flow/merge_gds.py)
$(ECO2)/final.gds: $(ECO2_STAMPS)/gds
	@echo "== eco2 gds"
	$(GDS_RUN) -rd platform=$(PLATFORM_DIR) -rd results=$(ECO2) -rd design=gec 2>&1 | tee $(ECO2_LOGS)/gds.log

# The layout of 1.3 needs no RTL, but its sign-off configuration reads the
# design description and the synthesized netlist, so they are built with it
eco2_layout: $(ECO2)/final.gds eco2_picture $(ECO2)/synth.v

# Picture of the used spare cells and the wires routed again
.PHONY: eco2_picture
$(ECO2_STAMPS)/picture: $(ECO2)/final.def FORCE
	$(call eco_stamp,$(ECO2)/final.def $(ECO2_REPORTS)/eco2_cells.txt $(ECO2_REPORTS)/eco2_changed_nets.txt flow/eco/picture.py flow/settings.tcl)
$(ECO2)/eco2_cells.png: $(ECO2_STAMPS)/picture
	@echo "== eco2 picture"
	$(IMAGE_RUN) flow/eco/picture.py $(IMAGE_INPUTS) -rd results=$(ECO2) -rd cells=$(ECO2_REPORTS)/eco2_cells.txt -rd nets=$(ECO2_REPORTS)/eco2_changed_nets.txt -rd output=$@ 2>&1 | tee $(ECO2_LOGS)/picture.log
doc/eco2_cells.png: $(ECO2)/eco2_cells.png
	cp $< $@
eco2_picture: doc/eco2_cells.png

endif

# Checks and views of release 1.3
.PHONY: eco2_early eco2_spare_check eco2_checks eco2_views eco2_lef_check eco2_views_check eco2_views_update
.PHONY: $(ECO2_FAULTS) eco2_scan_sim eco2_bench eco2_equiv

ifeq ($(filter $(abspath $(RESULTS)),$(abspath $(ECO)) $(abspath $(SPARES)) $(abspath $(ECO2))),)

# Constraints and taps of the rewired design, ahead of routing
eco2_early: $(ECO2)/eco2_repair.def $(ECO2)/synth.v
	signoff run signoff/gec_eco2.toml -D build=$(BUILD) --early $(ECO2)/eco2_repair.def $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT))

# Spare use after the fix: used and free spares, and the distance to a free
# spare of each kind, reported and not held to the bound of 1.2
eco2_spare_check:
	$(MAKE) --no-print-directory spare_check SPARE_CHECK_DB=$(ECO2)/final.odb SPARE_CHECK_RELEASE=1.3 \
	    SPARE_CHECK_REPORTS=$(ECO2_REPORTS) SPARE_CHECK_LOGS=$(ECO2_LOGS)

# Short checks of the netlist and database of release 1.3, against its RTL
# The spare flops that the fix uses are in the chains, so the scan check
# counts them, and the equivalence check is told which RTL register each one
# stands for.
ECO2_CHECK_TARGETS := check_database supply_check scan_sim reset_sim equiv eco2_spare_check
eco2_checks: $(ECO2)/final.odb $(ECO2)/final.v $(ECO2)/final.def $(ECO2)/synth_stages $(ECO2_REPORTS)/scan_chains.rpt
	$(MAKE) --no-print-directory checks CHECK_TARGETS="$(ECO2_CHECK_TARGETS)" \
	    NETLIST=$(ECO2)/final.v DATABASE=$(ECO2)/final.odb LAYOUT_DEF=$(ECO2)/final.def \
	    CHAIN_REPORT=$(ECO2_REPORTS)/scan_chains.rpt CHECKS=$(ECO2)/checks \
	    CHECK_RTL="$(ECO2_RTL)" STAGES=$(ECO2)/synth_stages \
	    SCAN_SPARE_FLOPS=$$(grep -c . $(ECO2_REPORTS)/eco2_scan_flops.txt) \
	    EQUIV_REGISTERS=$(ECO2_REPORTS)/eco2_registers.txt

# The scan check of release 1.3 alone, with no prerequisites, so that a test
# fault can run it on a damaged netlist without the stages being made again
eco2_scan_sim:
	$(MAKE) --no-print-directory scan_sim SCAN_SIM_INPUTS=$(ECO2)/checks/models/cells.v NETLIST=$(ECO2)/final.v \
	    CHAIN_REPORT=$(ECO2_REPORTS)/scan_chains.rpt CHECKS=$(ECO2)/checks \
	    SCAN_SPARE_FLOPS=$$(grep -c . $(ECO2_REPORTS)/eco2_scan_flops.txt)

# Equivalence of release 1.3 alone, with no prerequisites, for the same reason
eco2_equiv:
	@mkdir -p $(ECO2)/checks
	@echo "== eco2_equiv"
	EQUIV_REGISTERS=$(ECO2_REPORTS)/eco2_registers.txt $(EQUIV_CHECK) $(ECO2)/final.v $(ECO2)/synth_stages \
	    $(ECO2)/checks/equiv $(ECO2_RTL) 2>&1 | tee $(ECO2)/checks/equiv.log

# One run of the testbench of release 1.3 in the simulator, with no
# prerequisites, so that a test fault of the RTL can run it on a damaged copy
ECO2_BENCH_RUN ?= +test=axil_random +seed=3
eco2_bench: $(SIM_MODELS)/cells.v
	@mkdir -p $(ECO2)/bench
	@echo "== eco2_bench $(ECO2_BENCH_RUN)"
	@printf '%s\n' $(SIM_SRAMS) tb/models/ICGx1_ASAP7_75t_L.v $(ECO2_RTL) $(ECO2)/tb/gec_tb_checks.sv $(ECO2)/tb/gec_tb.sv > $(ECO2)/bench/files.f
	$(SIM_RUN) sim --timescale 1ns/1ps -f $(ECO2)/bench/files.f --top gec_tb $(ECO2_BENCH_RUN) 2>&1 | tee $(ECO2)/bench/bench.log
	@grep -qx 'BENCH PASS' $(ECO2)/bench/bench.log

# Damaged copies of the netlist and layout of release 1.3, one for each test
# fault: the FREEZE flop taken out of its chain again, on which the scan check
# must fail, and a used spare input put back on its tie net, on which
# equivalence must fail
ECO2_FAULTS := eco2_flop_unchained eco2_input_tied
$(ECO2_FAULTS):
	@mkdir -p $(ECO2)/faults $(ECO2_LOGS)
	@echo "== $@"
	RESULTS_DIR=$(ECO2) REPORTS_DIR=$(ECO2_REPORTS) ECO2_START_DIR=$(SPARES) ECO2_FAULT_IN=$(ECO2)/final.odb \
	    ECO2_FAULT_OUT=$(ECO2)/faults/$@ $(PNR_RUN) tests/faults/$@.tcl 2>&1 | tee $(ECO2_LOGS)/$@.log

# Hand-off views of release 1.3, and an abstract that must equal 1.0's
eco2_views: $(ECO2)/final.odb $(ECO2)/final.v $(ECO2)/final.gds $(ECO2)/final.spef $(ECO2)/final.def
	$(MAKE) --no-print-directory views RESULTS=$(ECO2) VIEW_INPUTS=

eco2_lef_check:
	@cmp -s views/gec.lef $(ECO2)/views/gec.lef || \
	    { echo "eco2_lef_check: FAIL the abstract of release 1.3 differs from views/gec.lef"; exit 1; }
	@echo "eco2_lef_check: the abstract of release 1.3 equals that of release 1.0, passed"

eco2_views_check:
	$(MAKE) --no-print-directory views_check RESULTS=$(ECO2)
	$(MAKE) --no-print-directory eco2_lef_check

eco2_views_update:
	@mkdir -p views/1.3
	cp $(addprefix $(ECO2)/views/,$(COMMITTED_VIEWS)) views/1.3/

endif

# Release 1.4: standard-cell power recovered, in a new layout of the same
# outline, pins and abstract
# The RTL is that of 1.3 with the power patch on top, and the bench is that
# of 1.3. The stages of 1.0, synthesis to routing, run on it in a folder of
# their own through a second make with RESULTS and RTL in place of 1.0's. The
# Vt and size recovery, the spare cells of 1.2, the GDS and the views then
# follow in build/gec_power.
POWER := $(BUILD)/gec_power
POWER_LAYOUT := $(POWER)/layout
POWER_REPORTS := $(POWER)/reports
POWER_LOGS := $(POWER)/logs
POWER_STAMPS := $(POWER)/stamps
POWER_PATCHES := $(ECO2_PATCHES) eco/gec_power_rtl.patch
POWER_RTL := $(patsubst rtl/%,$(POWER)/rtl/%,$(RTL))
POWER_SETTINGS := flow/power/settings.tcl
POWER_FLOW := $(POWER_SETTINGS) views/gec.lef $(FLOW_COMMON)

.PHONY: power_sources power_synth power_place power_route power_layout power_picture power_paths

ifeq ($(filter $(abspath $(RESULTS)),$(abspath $(ECO)) $(abspath $(SPARES)) $(abspath $(ECO2)) $(abspath $(POWER)) $(abspath $(POWER_LAYOUT))),)

# Patched copies of the RTL and the bench, and their design description
$(POWER_STAMPS)/sources: FORCE
	$(call eco_stamp,$(RTL) $(sort $(wildcard tb/*.sv)) design.json $(POWER_PATCHES))
$(POWER)/design.json: $(POWER_STAMPS)/sources
	@echo "== power sources"
	rm -rf $(POWER)/rtl $(POWER)/tb
	cp -r rtl tb $(POWER)/
	for patch in $(POWER_PATCHES); do \
	    patch -p1 -d $(POWER) --no-backup-if-mismatch < $$patch; \
	done
	sed -e 's#"rtl/#"$(POWER)/rtl/#g' -e 's#"tb/gec_#"$(POWER)/tb/gec_#g' design.json > $@
$(POWER_RTL): $(POWER)/design.json
power_sources: $(POWER)/design.json

# Synthesis to routing, by the stages of 1.0 with the settings of 1.4
POWER_STAGES = RELEASE_SETTINGS=$(POWER_SETTINGS) $(MAKE) --no-print-directory RESULTS=$(POWER_LAYOUT) \
    RTL="$(POWER_RTL)" FLOW_COMMON="$(POWER_FLOW)"
power_synth: $(POWER)/design.json
	$(POWER_STAGES) synth
power_place: $(POWER)/design.json
	$(POWER_STAGES) place
power_route: $(POWER)/design.json
	$(POWER_STAGES) place route
$(POWER_LAYOUT)/synth.v $(POWER_LAYOUT)/synth_stages: power_synth
$(POWER_LAYOUT)/placed.def $(POWER_LAYOUT)/placed.v $(POWER_LAYOUT)/reports/scan_chains.rpt: power_place
$(POWER_LAYOUT)/final.odb $(POWER_LAYOUT)/final.spef: power_route

# Run one stage after routing, with its log and runtime
define power_stage
	@mkdir -p $(POWER_REPORTS) $(POWER_LOGS)
	@echo "== power $(1)"
	@start=$$(date +%s.%N); \
	RESULTS_DIR=$(POWER) REPORTS_DIR=$(POWER_REPORTS) RELEASE_SETTINGS=$(POWER_SETTINGS) $(2) \
	    $(PNR_RUN) $(3) 2>&1 | tee $(POWER_LOGS)/$(1).log; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%-20s %8.1f s\n", "power_$(1)", end - start }' >> $(POWER_REPORTS)/runtime.txt
endef

# Vt and size recovery on the routed layout
# The spare stages read final.odb in their start folder, so the recovered
# database is linked there under that name.
POWER_RECOVERED := $(POWER)/recover
$(POWER_STAMPS)/recover: $(POWER_LAYOUT)/final.odb $(POWER_LAYOUT)/final.spef FORCE
	$(call eco_stamp,$(POWER_LAYOUT)/final.odb $(POWER_LAYOUT)/final.spef flow/power/recover.tcl flow/spares/settings.tcl constraints/gec_shift.sdc $(POWER_FLOW) $(FLOW_TIMING) $(SDC_FILE))
$(POWER_RECOVERED)/final.odb: $(POWER_STAMPS)/recover
	@mkdir -p $(POWER_RECOVERED)
	$(call power_stage,recover,RESULTS_DIR=$(POWER_RECOVERED) RECOVER_START=$(POWER_LAYOUT)/final.odb,flow/power/recover.tcl)
	ln -f $(POWER_RECOVERED)/recover.odb $@

# Spare clusters, ties, routing of the tie nets and fill, by the rules of 1.2
POWER_SPARES_FLOW := flow/spares/settings.tcl flow/spares/queries.tcl $(POWER_FLOW)
$(POWER_STAMPS)/spares_place: $(POWER_RECOVERED)/final.odb FORCE
	$(call eco_stamp,$(POWER_RECOVERED)/final.odb flow/spares/place.tcl $(POWER_SPARES_FLOW))
$(POWER)/spares_place.odb: $(POWER_STAMPS)/spares_place
	$(call power_stage,spares_place,SPARES_START_DIR=$(POWER_RECOVERED),flow/spares/place.tcl)

$(POWER_STAMPS)/spares_tie: $(POWER)/spares_place.odb FORCE
	$(call eco_stamp,$(POWER)/spares_place.odb flow/spares/tie.tcl $(POWER_SPARES_FLOW))
$(POWER)/spares_tie.odb: $(POWER_STAMPS)/spares_tie
	$(call power_stage,spares_tie,,flow/spares/tie.tcl)

$(POWER_STAMPS)/spares_route: $(POWER)/spares_tie.odb FORCE
	$(call eco_stamp,$(POWER)/spares_tie.odb flow/spares/route.tcl $(POWER_SPARES_FLOW) $(FLOW_TIMING) $(SDC_FILE))
$(POWER)/spares_route.odb: $(POWER_STAMPS)/spares_route
	$(call power_stage,spares_route,,flow/spares/route.tcl)

$(POWER_STAMPS)/spares_fill: $(POWER)/spares_route.odb FORCE
	$(call eco_stamp,$(POWER)/spares_route.odb flow/spares/fill.tcl flow/clock_report.tcl $(POWER_SPARES_FLOW) $(FLOW_TIMING) $(SDC_FILE))
$(POWER)/final.odb: $(POWER_STAMPS)/spares_fill
	$(call power_stage,spares_fill,,flow/spares/fill.tcl)
$(POWER)/final.def $(POWER)/final.v $(POWER)/final.spef: $(POWER)/final.odb

# GDS merge of release 1.4
$(POWER_STAMPS)/gds: $(POWER)/final.def FORCE
	$(call eco_stamp,$(POWER)/final.def flow/merge_gds.py)
$(POWER)/final.gds: $(POWER_STAMPS)/gds
	@echo "== power gds"
	$(GDS_RUN) -rd platform=$(PLATFORM_DIR) -rd results=$(POWER) -rd design=gec 2>&1 | tee $(POWER_LOGS)/gds.log

# Picture of the routed block
$(POWER_STAMPS)/picture: $(POWER)/final.def FORCE
	$(call eco_stamp,$(POWER)/final.def $(POWER)/final.v flow/picture.py flow/settings.tcl)
$(POWER)/layout.png: $(POWER_STAMPS)/picture
	@echo "== power picture"
	$(IMAGE_RUN) flow/picture.py $(IMAGE_INPUTS) -rd results=$(POWER) -rd output=$@ 2>&1 | tee $(POWER_LOGS)/picture.log
doc/power_layout.png: $(POWER)/layout.png
	cp $< $@
power_picture: doc/power_layout.png

# Five worst setup paths at SS and hold paths at FF
$(POWER_STAMPS)/paths: $(POWER)/final.odb FORCE
	$(call eco_stamp,$(POWER)/final.odb $(POWER)/final.spef flow/worst_paths.tcl $(POWER_FLOW) $(SDC_FILE))
$(POWER_REPORTS)/worst_paths.rpt: $(POWER_STAMPS)/paths
	@for corner in ss ff; do \
	    echo "== power worst paths $$corner"; \
	    PATH_CORNER=$$corner RESULTS_DIR=$(POWER) REPORTS_DIR=$(POWER_REPORTS) RELEASE_SETTINGS=$(POWER_SETTINGS) \
	        $(PNR_RUN) flow/worst_paths.tcl > $(POWER_LOGS)/worst_paths_$$corner.log 2>&1 || exit 1; \
	done
	cat $(POWER_REPORTS)/worst_paths_ss.rpt $(POWER_REPORTS)/worst_paths_ff.rpt > $@
power_paths: $(POWER_REPORTS)/worst_paths.rpt

power_layout: $(POWER)/final.gds power_picture power_paths

endif

# Checks and views of release 1.4
.PHONY: power_early power_spare_check power_checks power_scan_sim
.PHONY: power_views power_lef_check power_views_check power_views_update

ifeq ($(filter $(abspath $(RESULTS)),$(abspath $(ECO)) $(abspath $(SPARES)) $(abspath $(ECO2)) $(abspath $(POWER)) $(abspath $(POWER_LAYOUT))),)

# Constraints and taps of the placed design, ahead of routing
power_early: $(POWER_LAYOUT)/placed.def
	signoff run signoff/gec_power.toml -D build=$(BUILD) --early $< $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT))

# Spare cells by the rules of 1.2: none used, every cell within reach
power_spare_check:
	$(MAKE) --no-print-directory spare_check SPARE_CHECK_DB=$(POWER)/final.odb SPARE_CHECK_RELEASE=1.2 \
	    SPARE_CHECK_REPORTS=$(POWER_REPORTS) SPARE_CHECK_LOGS=$(POWER_LOGS)

# Short checks of the netlist and database of release 1.4, against its RTL
# The floorplan check reads the slice sites and the utilization floor of 1.4.
POWER_CHECK_TARGETS := check_database supply_check scan_sim reset_sim equiv power_spare_check
power_checks: $(POWER)/final.odb $(POWER)/final.v $(POWER)/final.def $(POWER_LAYOUT)/synth_stages $(POWER_LAYOUT)/reports/scan_chains.rpt
	RELEASE_SETTINGS=$(POWER_SETTINGS) $(MAKE) --no-print-directory checks CHECK_TARGETS="$(POWER_CHECK_TARGETS)" \
	    NETLIST=$(POWER)/final.v DATABASE=$(POWER)/final.odb LAYOUT_DEF=$(POWER)/final.def RESULTS_DIR=$(POWER_LAYOUT) \
	    CHAIN_REPORT=$(POWER_LAYOUT)/reports/scan_chains.rpt CHECKS=$(POWER)/checks \
	    CHECK_RTL="$(POWER_RTL)" STAGES=$(POWER_LAYOUT)/synth_stages

# The scan check of release 1.4 alone, with no prerequisites, so that a test
# fault can run it on a damaged build without the stages being made again
POWER_SCAN_NETLIST ?= $(POWER)/final.v
power_scan_sim:
	$(MAKE) --no-print-directory scan_sim SCAN_SIM_INPUTS=$(POWER)/checks/models/cells.v NETLIST=$(POWER_SCAN_NETLIST) \
	    CHAIN_REPORT=$(POWER_LAYOUT)/reports/scan_chains.rpt CHECKS=$(POWER)/checks

# Hand-off views of release 1.4, and an abstract that must equal 1.0's
power_views: $(POWER)/final.odb $(POWER)/final.v $(POWER)/final.gds $(POWER)/final.spef $(POWER)/final.def
	RELEASE_SETTINGS=$(POWER_SETTINGS) $(MAKE) --no-print-directory views RESULTS=$(POWER) VIEW_INPUTS=

power_lef_check:
	@cmp -s views/gec.lef $(POWER)/views/gec.lef || \
	    { echo "power_lef_check: FAIL the abstract of release 1.4 differs from views/gec.lef"; exit 1; }
	@echo "power_lef_check: the abstract of release 1.4 equals that of release 1.0, passed"

power_views_check:
	$(MAKE) --no-print-directory views_check RESULTS=$(POWER)
	$(MAKE) --no-print-directory power_lef_check

power_views_update:
	@mkdir -p views/1.4
	cp $(addprefix $(POWER)/views/,$(COMMITTED_VIEWS)) views/1.4/

endif

# Release 1.5: the 1.6 GHz speed grade, in the outline, pins and abstract of
# release 1.0
# The RTL and the bench are those of 1.4, built into build/gec_1600 with the
# same patches, and timed against the 625 ps constraints. The stages of 1.0
# run on them with the 1.5 settings, then the Vt recovery and the spare cells
# of 1.4, the GDS and the views.
SPEED := $(BUILD)/gec_1600
SPEED_LAYOUT := $(SPEED)/layout
SPEED_REPORTS := $(SPEED)/reports
SPEED_LOGS := $(SPEED)/logs
SPEED_STAMPS := $(SPEED)/stamps
SPEED_PATCHES := $(POWER_PATCHES)
SPEED_RTL := $(patsubst rtl/%,$(SPEED)/rtl/%,$(RTL))
SPEED_SDC := constraints/gec_1600_func.sdc
SPEED_SETTINGS := flow/speed/settings.tcl
SPEED_FLOW := $(SPEED_SETTINGS) $(POWER_FLOW)
SPEED_STUDY := $(SPEED)/study

.PHONY: speed_sources speed_synth speed_place speed_route speed_layout speed_picture speed_paths speed_study

ifeq ($(filter $(abspath $(RESULTS)),$(abspath $(SPEED)) $(abspath $(SPEED_LAYOUT)) $(abspath $(SPEED_STUDY))),)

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

# Synthesis to routing, by the stages of 1.0 with the settings of 1.5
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

# Vt recovery on the routed layout, by the rules of 1.4
SPEED_RECOVERED := $(SPEED)/recover
$(SPEED_STAMPS)/recover: $(SPEED_LAYOUT)/final.odb $(SPEED_LAYOUT)/final.spef FORCE
	$(call eco_stamp,$(SPEED_LAYOUT)/final.odb $(SPEED_LAYOUT)/final.spef flow/power/recover.tcl flow/spares/settings.tcl constraints/gec_shift.sdc $(SPEED_FLOW) $(FLOW_TIMING) $(SPEED_SDC))
$(SPEED_RECOVERED)/final.odb: $(SPEED_STAMPS)/recover
	@mkdir -p $(SPEED_RECOVERED)
	$(call speed_stage,recover,RESULTS_DIR=$(SPEED_RECOVERED) RECOVER_START=$(SPEED_LAYOUT)/final.odb,flow/power/recover.tcl)
	ln -f $(SPEED_RECOVERED)/recover.odb $@

# Spare clusters, ties, routing of the tie nets and fill, by the rules of 1.2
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

# Port paths mended on the routed database: cells of a port path that the
# hand-off model would show below its target move to SLVT of the same
# footprint, so no wire changes
$(SPEED_STAMPS)/eco: $(SPEED_SPARES)/final.odb FORCE
	$(call eco_stamp,$(SPEED_SPARES)/final.odb $(SPEED_SPARES)/final.spef flow/speed/eco.tcl flow/clock_report.tcl $(SPEED_FLOW) $(FLOW_TIMING) $(SPEED_SDC))
$(SPEED)/final.odb: $(SPEED_STAMPS)/eco
	$(call speed_stage,eco,ECO_START_DIR=$(SPEED_SPARES),flow/speed/eco.tcl)
$(SPEED)/final.def $(SPEED)/final.v $(SPEED)/final.spef: $(SPEED)/final.odb

# GDS merge of release 1.5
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

# Timing study: the stages of 1.0 on the 1.4 RTL with the settings of 1.4
# under the 625 ps constraints, then the worst slack and failing endpoints of
# each path class at SS as placed, with the lane cones in SLVT, after
# placement repair, routed, and routed with the 1.5 settings ahead of Vt
# recovery
SPEED_STUDY_STAGES = RELEASE_SETTINGS=flow/speed/study_settings.tcl $(MAKE) --no-print-directory SDC_FILE=$(SPEED_SDC) \
    RESULTS=$(SPEED_STUDY) RTL="$(POWER_RTL)" FLOW_COMMON="flow/speed/study_settings.tcl $(POWER_FLOW)"
$(SPEED_STUDY)/final.odb: $(POWER)/design.json FORCE
	$(SPEED_STUDY_STAGES) place route

SPEED_STUDY_RUN = SDC_FILE=$(SPEED_SDC) RELEASE_SETTINGS=flow/speed/study_settings.tcl RESULTS_DIR=$(SPEED_STUDY) \
    REPORTS_DIR=$(SPEED_STUDY)/reports $(PNR_RUN) flow/speed/study.tcl
$(SPEED_STUDY)/stamps/study: $(SPEED_STUDY)/final.odb $(SPEED_LAYOUT)/final.odb FORCE
	$(call eco_stamp,$(SPEED_STUDY)/placed.odb $(SPEED_STUDY)/repair_place.odb $(SPEED_STUDY)/final.odb $(SPEED_LAYOUT)/final.odb flow/speed/study.tcl flow/speed/study_settings.tcl $(POWER_FLOW) $(FLOW_TIMING) $(SPEED_SDC))
$(SPEED_STUDY)/reports/study.rpt: $(SPEED_STUDY)/stamps/study
	@echo "== speed study, placed"
	STUDY_DB=$(SPEED_STUDY)/placed.odb STUDY_REPORT=$(SPEED_STUDY)/reports/study_placed.rpt STUDY_SLVT=1 \
	    $(SPEED_STUDY_RUN) 2>&1 | tee $(SPEED_STUDY)/logs/study_placed.log
	@echo "== speed study, repaired"
	STUDY_DB=$(SPEED_STUDY)/repair_place.odb STUDY_REPORT=$(SPEED_STUDY)/reports/study_repaired.rpt \
	    $(SPEED_STUDY_RUN) 2>&1 | tee $(SPEED_STUDY)/logs/study_repaired.log
	@echo "== speed study, routed with the tree of 1.4"
	STUDY_DB=$(SPEED_STUDY)/final.odb STUDY_SPEF=$(SPEED_STUDY)/final.spef STUDY_REPORT=$(SPEED_STUDY)/reports/study_routed.rpt \
	    $(SPEED_STUDY_RUN) 2>&1 | tee $(SPEED_STUDY)/logs/study_routed.log
	@echo "== speed study, routed with the settings of 1.5"
	STUDY_DB=$(SPEED_LAYOUT)/final.odb STUDY_SPEF=$(SPEED_LAYOUT)/final.spef STUDY_REPORT=$(SPEED_STUDY)/reports/study_speed.rpt \
	    $(SPEED_STUDY_RUN) 2>&1 | tee $(SPEED_STUDY)/logs/study_speed.log
	cat $(SPEED_STUDY)/reports/study_{placed,repaired,routed,speed}.rpt > $@
speed_study: $(SPEED_STUDY)/reports/study.rpt

# Worst setup path at SS and hold path at FF of each path class, for the
# routed 1.5 and, beside it, the routed 1.4 under its own constraints
.PHONY: speed_classes
SPEED_CLASSES_RUN = RELEASE_SETTINGS=$(SPEED_SETTINGS) RESULTS_DIR=$(SPEED) REPORTS_DIR=$(SPEED_REPORTS) $(PNR_RUN) flow/speed/study.tcl
speed_classes: $(SPEED)/final.odb $(POWER)/final.odb
	@for check in ss:max ff:min; do \
	    corner=$${check%:*}; delay=$${check#*:}; \
	    echo "== speed classes, 1.5 $$corner $$delay"; \
	    STUDY_DB=$(SPEED)/final.odb STUDY_SPEF=$(SPEED)/final.spef STUDY_CORNER=$$corner STUDY_DELAY=$$delay SDC_FILE=$(SPEED_SDC) \
	        STUDY_REPORT=$(SPEED_REPORTS)/classes_1.5_$$corner.rpt $(SPEED_CLASSES_RUN) > $(SPEED_LOGS)/classes_1.5_$$corner.log 2>&1 || exit 1; \
	    echo "== speed classes, 1.4 $$corner $$delay"; \
	    STUDY_DB=$(POWER)/final.odb STUDY_SPEF=$(POWER)/final.spef STUDY_CORNER=$$corner STUDY_DELAY=$$delay SDC_FILE=constraints/gec_func.sdc \
	        STUDY_REPORT=$(SPEED_REPORTS)/classes_1.4_$$corner.rpt $(SPEED_CLASSES_RUN) > $(SPEED_LOGS)/classes_1.4_$$corner.log 2>&1 || exit 1; \
	done
	cat $(SPEED_REPORTS)/classes_1.5_ss.rpt $(SPEED_REPORTS)/classes_1.5_ff.rpt $(SPEED_REPORTS)/classes_1.4_ss.rpt $(SPEED_REPORTS)/classes_1.4_ff.rpt > $(SPEED_REPORTS)/classes.rpt

endif

# Checks and views of release 1.5
.PHONY: speed_early speed_spare_check speed_checks speed_scan_sim
.PHONY: speed_views speed_lef_check speed_views_check speed_views_update

ifeq ($(filter $(abspath $(RESULTS)),$(abspath $(SPEED)) $(abspath $(SPEED_LAYOUT)) $(abspath $(SPEED_STUDY))),)

# Constraints and taps of the placed design, ahead of routing
speed_early: $(SPEED_LAYOUT)/placed.def
	signoff run signoff/gec_1600.toml -D build=$(BUILD) --early $< $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT))

# Spare cells by the rules of 1.2: none used, every cell within reach
speed_spare_check:
	$(MAKE) --no-print-directory spare_check SPARE_CHECK_DB=$(SPEED)/final.odb SPARE_CHECK_RELEASE=1.2 \
	    SPARE_CHECK_REPORTS=$(SPEED_REPORTS) SPARE_CHECK_LOGS=$(SPEED_LOGS)

# Short checks of the netlist and database of release 1.5, against its RTL
SPEED_CHECK_TARGETS := check_database supply_check scan_sim reset_sim equiv speed_spare_check
speed_checks: $(SPEED)/final.odb $(SPEED)/final.v $(SPEED)/final.def $(SPEED_LAYOUT)/synth_stages $(SPEED_LAYOUT)/reports/scan_chains.rpt
	RELEASE_SETTINGS=$(SPEED_SETTINGS) $(MAKE) --no-print-directory checks CHECK_TARGETS="$(SPEED_CHECK_TARGETS)" \
	    SDC_FILE=$(SPEED_SDC) NETLIST=$(SPEED)/final.v DATABASE=$(SPEED)/final.odb LAYOUT_DEF=$(SPEED)/final.def \
	    RESULTS_DIR=$(SPEED_LAYOUT) CHAIN_REPORT=$(SPEED_LAYOUT)/reports/scan_chains.rpt CHECKS=$(SPEED)/checks \
	    CHECK_RTL="$(SPEED_RTL)" STAGES=$(SPEED_LAYOUT)/synth_stages

# The scan check of release 1.5 alone, with no prerequisites
SPEED_SCAN_NETLIST ?= $(SPEED)/final.v
speed_scan_sim:
	$(MAKE) --no-print-directory scan_sim SCAN_SIM_INPUTS=$(SPEED)/checks/models/cells.v NETLIST=$(SPEED_SCAN_NETLIST) \
	    CHAIN_REPORT=$(SPEED_LAYOUT)/reports/scan_chains.rpt CHECKS=$(SPEED)/checks

# Hand-off views of release 1.5, and an abstract that must equal 1.0's
speed_views: $(SPEED)/final.odb $(SPEED)/final.v $(SPEED)/final.gds $(SPEED)/final.spef $(SPEED)/final.def
	RELEASE_SETTINGS=$(SPEED_SETTINGS) $(MAKE) --no-print-directory views RESULTS=$(SPEED) VIEW_INPUTS= SDC_FILE=$(SPEED_SDC)

speed_lef_check:
	@cmp -s views/gec.lef $(SPEED)/views/gec.lef || \
	    { echo "speed_lef_check: FAIL the abstract of release 1.5 differs from views/gec.lef"; exit 1; }
	@echo "speed_lef_check: the abstract of release 1.5 equals that of release 1.0, passed"

speed_views_check:
	$(MAKE) --no-print-directory views_check RESULTS=$(SPEED) SDC_FILE=$(SPEED_SDC)
	$(MAKE) --no-print-directory speed_lef_check

speed_views_update:
	@mkdir -p views/1.5
	cp $(addprefix $(SPEED)/views/,$(COMMITTED_VIEWS)) views/1.5/

endif

# Clock-gate bench of releases 1.4 and 1.5
# Every gate of the RTL must close on the workload, and no bank may load on
# an edge that its gate holds back. The RTL is that of 1.4 unless GATES_RTL
# names another copy.
.PHONY: gates_bench power_gates speed_gates
GATES_RTL ?= $(POWER_RTL)
GATES_WORK ?= $(POWER)/checks/gates
gates_bench: $(SIM_MODELS)/cells.v
	@mkdir -p $(GATES_WORK)
	@echo "== gates_bench $(firstword $(GATES_RTL))"
	@printf '%s\n' $(SIM_SRAMS) tb/models/ICGx1_ASAP7_75t_L.v $(GATES_RTL) tests/gec_gates_tb.sv > $(GATES_WORK)/files.f
	$(call sim_rtl,gec_gates_tb,$(GATES_WORK)/files.f) 2>&1 | tee $(GATES_WORK)/gates.log
	@tail -1 $(GATES_WORK)/gates.log | grep -qx 'BENCH PASS'
power_gates: $(POWER)/design.json
	$(MAKE) --no-print-directory gates_bench
speed_gates: $(SPEED)/design.json
	$(MAKE) --no-print-directory gates_bench GATES_RTL="$(SPEED_RTL)" GATES_WORK=$(SPEED)/checks/gates

# Power breakdown
# The load share of each register bank and the share of cycles on which each
# clock gate passes an edge come from a probe bound into the RTL and run with
# the workload. The power by unit, kind and clock branch comes from the
# sign-off power runs. The defaults give release 1.3. For another release, set
# the BREAKDOWN_ variables, of which BREAKDOWN_RELEASE also selects the
# register names of that release in the probe and the script. Each run leaves
# its figures by kind and unit in summary.json, and BREAKDOWN_BEFORE names the
# summary of an earlier release to compare with.
BREAKDOWN_RELEASE ?= 1.3
BREAKDOWN_WORK ?= $(BUILD)/power_breakdown/$(BREAKDOWN_RELEASE)
BREAKDOWN_DESIGN ?= $(ECO2)/design.json
BREAKDOWN_RTL ?= $(ECO2_RTL)
BREAKDOWN_TB ?= $(ECO2)/tb
BREAKDOWN_NETLIST ?= $(ECO2)/final.v
BREAKDOWN_CODING ?= $(BUILD)/signoff/eco2_coding
BREAKDOWN_WHOLE ?= $(BUILD)/signoff/gec_eco2
BREAKDOWN_DOC ?= doc/power_breakdown.rst
BREAKDOWN_BEFORE ?=
BREAKDOWN_PROBE_FLAGS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    -DGEC_RELEASE_$(subst .,_,$(BREAKDOWN_RELEASE))
.PHONY: power_breakdown
power_breakdown: $(BREAKDOWN_DESIGN) $(SIM_MODELS)/cells.v
	@mkdir -p $(BREAKDOWN_WORK)/obj
	@echo "== power_breakdown: load-share probe on the release $(BREAKDOWN_RELEASE) RTL"
	$(SIM_VERILATE) $(BREAKDOWN_PROBE_FLAGS) --Mdir $(BREAKDOWN_WORK)/obj --cc --main --exe --prefix Vbench \
	    --top-module gec_tb -o bench -I$(BREAKDOWN_TB) $(SIM_SRAMS) tb/models/ICGx1_ASAP7_75t_L.v $(strip $(BREAKDOWN_RTL)) \
	    $(BREAKDOWN_TB)/gec_tb_checks.sv $(BREAKDOWN_TB)/gec_tb.sv tests/power/gec_load_share.sv > $(BREAKDOWN_WORK)/build.log 2>&1
	$(MAKE) -s -C $(BREAKDOWN_WORK)/obj -f Vbench.mk -j 4 OPT_FAST=-O0 OPT_GLOBAL=-O1 >> $(BREAKDOWN_WORK)/build.log 2>&1
	@echo "== power_breakdown: workload"
	$(BREAKDOWN_WORK)/obj/bench +verilator+seed+1 +test=workload +period_ns=0.727 \
	    +load_share=$(abspath $(BREAKDOWN_WORK))/load_share.tsv +gate_share=$(abspath $(BREAKDOWN_WORK))/gate_share.tsv \
	    2>&1 | tee $(BREAKDOWN_WORK)/workload.log
	@grep -q '^BENCH PASS' $(BREAKDOWN_WORK)/workload.log
	@grep -q '^load share: wrote' $(BREAKDOWN_WORK)/workload.log
	@grep -q '^gate share: wrote' $(BREAKDOWN_WORK)/workload.log
	python3 scripts/power_breakdown.py --netlist $(BREAKDOWN_NETLIST) --design $(BREAKDOWN_DESIGN) \
	    --limits signoff/gec.limits.toml --coding $(BREAKDOWN_CODING) $(if $(BREAKDOWN_WHOLE),--whole $(BREAKDOWN_WHOLE)) \
	    --load-share $(BREAKDOWN_WORK)/load_share.tsv --gate-share $(BREAKDOWN_WORK)/gate_share.tsv \
	    $(if $(BREAKDOWN_BEFORE),--before $(BREAKDOWN_BEFORE)) --summary $(BREAKDOWN_WORK)/summary.json \
	    --release $(BREAKDOWN_RELEASE) --output $(BREAKDOWN_DOC)

# Breakdown of release 1.4 beside that of release 1.3, from the whole sign-off
# run of gec-power (coding window) and make power_whole
.PHONY: power_breakdown_1.4
power_breakdown_1.4:
	$(MAKE) --no-print-directory power_breakdown
	$(MAKE) --no-print-directory power_breakdown BREAKDOWN_RELEASE=1.4 BREAKDOWN_DESIGN=$(POWER)/design.json \
	    BREAKDOWN_RTL="$(POWER_RTL)" BREAKDOWN_TB=$(POWER)/tb BREAKDOWN_NETLIST=$(POWER)/final.v \
	    BREAKDOWN_CODING=$(BUILD)/signoff/gec_power BREAKDOWN_WHOLE=$(BUILD)/signoff/power_whole \
	    BREAKDOWN_BEFORE=$(BUILD)/power_breakdown/1.3/summary.json BREAKDOWN_DOC=doc/power_breakdown_1.4.rst

# Standard-cell power of release 1.3 over the coding window, the reference of
# the power goal of release 1.4
.PHONY: power_reference
power_reference: eco2_layout
	signoff run signoff/gec_eco2_coding.toml -D build=$(BUILD) --only power --out $(BUILD)/signoff/eco2_coding

# Standard-cell power of release 1.4 over the whole workload, beside the
# coding-window figure of its own sign-off run
.PHONY: power_whole
power_whole: power_layout
	signoff run signoff/gec_power_whole.toml -D build=$(BUILD) --only power --out $(BUILD)/signoff/power_whole


# Release 1.4 against release 1.3 at the ports, cycle by cycle, from random
# stimulus. The 1.3 side is a copy with every module renamed ref_*.
LOCKSTEP := $(BUILD)/power_lockstep
LOCKSTEP_OLD_RTL ?= $(ECO2)/rtl
LOCKSTEP_NEW_RTL ?= $(POWER)/rtl
LOCKSTEP_SEEDS ?= 1 2 3 4
LOCKSTEP_EPISODES ?= 8
LOCKSTEP_SOURCES := $(if $(filter $(ECO2)/rtl,$(LOCKSTEP_OLD_RTL)),$(ECO2)/design.json) \
    $(if $(filter $(POWER)/rtl,$(LOCKSTEP_NEW_RTL)),$(POWER)/design.json)

# Run the seeds against one 1.4 folder: $(call lockstep_run,FOLDER,SEEDS,FAILURES EXPECTED)
define lockstep_run
	@mkdir -p $(LOCKSTEP)
	python3 scripts/lockstep_copy.py $(LOCKSTEP_OLD_RTL) $(LOCKSTEP)/old_rtl ref_
	@test -f $(1)/gec.v || { echo "$@: FAIL, no gec.v in $(1)"; exit 1; }
	@printf '%s\n' $(SIM_SRAMS) tb/models/ICGx1_ASAP7_75t_L.v $(LOCKSTEP)/old_rtl/*.v $(1)/*.v \
	    tests/gec_lockstep_tb.sv > $(LOCKSTEP)/$@.f
	@passed=0; failed=0; \
	for seed in $(2); do \
	    echo "== $@ seed $$seed"; \
	    status=0; \
	    $(call sim_rtl,gec_lockstep_tb,$(LOCKSTEP)/$@.f,+seed=$$seed +episodes=$(LOCKSTEP_EPISODES)) 2>&1 \
	        | tee $(LOCKSTEP)/$@_$$seed.log || status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^lockstep: PASS' $(LOCKSTEP)/$@_$$seed.log; then \
	        passed=$$((passed + 1)); \
	    else \
	        echo "$@: seed $$seed failed (exit $$status, see $(LOCKSTEP)/$@_$$seed.log)"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$@: $$passed passed, $$failed failed"; \
	test $$failed -eq $(3)
endef

.PHONY: power_lockstep power_lockstep_fault
power_lockstep: $(SIM_MODELS)/cells.v $(LOCKSTEP_SOURCES)
	@echo "== power_lockstep $(LOCKSTEP_OLD_RTL) against $(LOCKSTEP_NEW_RTL)"
	$(call lockstep_run,$(LOCKSTEP_NEW_RTL),$(LOCKSTEP_SEEDS),0)

# The same check on a 1.4 side whose weight SRAMs write byte 0 of row 3 as
# zero, where it must fail
power_lockstep_fault: $(SIM_MODELS)/cells.v $(LOCKSTEP_SOURCES)
	@echo "== power_lockstep_fault, a weight byte dropped in a copy of $(LOCKSTEP_NEW_RTL)"
	rm -rf $(LOCKSTEP)/fault_rtl
	mkdir -p $(LOCKSTEP)/fault_rtl
	cp $(LOCKSTEP_NEW_RTL)/*.v $(LOCKSTEP)/fault_rtl/
	sed -i "s/^\( *\.wd_in *\)(wdata),$$/\1(addr == 8'd3 ? {wdata[127:8], 8'h00} : wdata),/" $(LOCKSTEP)/fault_rtl/gec_sram_256x128.v
	@grep -q "addr == 8'd3" $(LOCKSTEP)/fault_rtl/gec_sram_256x128.v || \
	    { echo "$@: FAIL, the fault did not go into the weight SRAM wrapper"; exit 1; }
	$(call lockstep_run,$(LOCKSTEP)/fault_rtl,1,1)
	@echo "$@: the check failed on the fault, as it must"
