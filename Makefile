# Build of the hre block

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

.DEFAULT_GOAL := all

include flow/config.mk

# Level built: hre, release 1.0, by default. hre_fast, the 1.2 GHz speed
# grade, builds the same stages from its own sources, constraints and
# settings into its own folder (fast/fast.mk calls this file with
# LEVEL=hre_fast).
LEVEL ?= $(DESIGN_NAME)
DESIGN_JSON ?= design.json
ifneq ($(filter $(LEVEL),hre_fast hre_metal hre_fast_b),)
include fast/config.mk
endif

# hre_fast_b, release 2.3, is the grade built anew with the 2.2 function in
# its RTL, its own constraints and the settings of fast_b/config.mk
ifeq ($(LEVEL),hre_fast_b)
include fast_b/config.mk
endif

# hre_metal, release 2.2, is the grade after a fix in metal and vias alone:
# it keeps the grade's settings and constraints, and its routed database
# comes from the fix (metal/stages.mk) instead of the tree and the router.
SDC_LEVEL := $(LEVEL)
ifeq ($(LEVEL),hre_metal)
include metal/config.mk
SDC_LEVEL := hre_fast
endif

include tools/tools.mk
include scripts/checks.mk
include scripts/unit.mk
include scripts/gate.mk
include scripts/docs.mk
include scripts/integration.mk

BUILD := build/$(LEVEL)
SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
REPORT_DIR := $(BUILD)/place/reports

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FUNC_SDC := constraints/$(SDC_LEVEL)_func.sdc
SHIFT_SDC := constraints/$(SDC_LEVEL)_shift.sdc
SIGNOFF_CONFIG := signoff/$(LEVEL).toml

CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
ECO_DIR := $(BUILD)/eco
FINAL_DIR := $(BUILD)/final
FINAL_REPORT_DIR := $(FINAL_DIR)/reports
VIEW_DIR := $(BUILD)/views

SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME)_synth.v
FLOORPLAN_DB := $(FLOORPLAN_DIR)/floorplan.odb
PLACE_DB := $(PLACE_DIR)/place.odb
PLACE_DEF := $(PLACE_DIR)/place.def
PLACE_NETLIST := $(PLACE_DIR)/place.v
CTS_DB := $(CTS_DIR)/cts.odb
ROUTE_DB := $(ROUTE_DIR)/route.odb
ECO_DB := $(ECO_DIR)/eco.odb
FINAL_DB := $(FINAL_DIR)/$(DESIGN_NAME)_final.odb
FINAL_DEF := $(FINAL_DIR)/$(DESIGN_NAME)_final.def
FINAL_GDS := $(FINAL_DIR)/$(DESIGN_NAME)_final.gds
FINAL_SPEF := $(FINAL_DIR)/$(DESIGN_NAME)_final.spef
CORNER_SPEF = $(FINAL_DIR)/$(DESIGN_NAME)_final_$(1).spef

LAYOUT_SCRIPTS := flow/load.tcl
LAYOUT_SETTINGS := DESIGN_NAME TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES ADDITIONAL_LIBS \
  SET_RC_TCL DONT_USE_CELLS NUM_CORES PNR_VERSION

# After placement every stage times both modes at every corner that
# sign-off reads
MODES := func shift
CORNER_NAMES := slow typical fast
MODE_SDC := $(foreach mode,$(MODES),$(mode) constraints/$(SDC_LEVEL)_$(mode).sdc)

# With BARE_SHIFT_MODE = 1 the repairs also see mode shift without the
# input driving cells, as a parent that drives scan_in with no cell of its
# own would, so that scan_in keeps its hold margin inside the block.
BARE_SDC := $(BUILD)/shift_bare.sdc
ifeq ($(BARE_SHIFT_MODE),1)
MODE_SDC += shift_bare $(BARE_SDC)
endif
SCENE_SDC := $(filter %.sdc,$(MODE_SDC))
SCENE_SCRIPTS := $(LAYOUT_SCRIPTS) flow/scenes.tcl flow/clocks.tcl
SCENE_SETTINGS := $(LAYOUT_SETTINGS) TYPICAL_LIB_FILES FAST_LIB_FILES MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
SCENES = CORNERS="$(CORNER_NAMES)" MODE_SDC="$(MODE_SDC)" CLOCK_SCENE=$(firstword $(MODES))_$(firstword $(CORNER_NAMES))

export SYNTH_NETLIST FLOORPLAN_DB PLACE_DB CTS_DB ROUTE_DB ECO_DB FINAL_DB VIEW_DIR

.PHONY: all synth floorplan place place-report image check-floorplan check-floorplan-selftest \
  ci-function ci-flow ci-equiv ci-early model cts route eco final gds views update-views report final-image \
  signoff clean class-report FORCE

all: place-report image final gds views report final-image docs eco-all eco-docs fast-b-all fast-b-docs

# A stage runs again when the content of its inputs changes, not their
# dates. Its stamp holds the hashes of its input files and the settings in
# $(1), and is rewritten only when they differ.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(foreach name,$(1),echo '$(name)=$($(name))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
SYNTH_SETTINGS := DESIGN_NAME SLOW_LIB_FILES ADDITIONAL_LIBS TECH_LEF SC_LEF ADDITIONAL_LEFS \
  SYNTH_DONT_USE_CELLS TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT SYNTH_VERSION

$(SYNTH_DIR)/inputs.sha256: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl FORCE
	$(call stamp,$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_DIR=$(SYNTH_DIR) VERILOG_FILES="$(RTL_FILES)" SDC_FILE=$(FUNC_SDC) \
	  $(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@head -4 $(SYNTH_DIR)/results.txt | tail -3

synth: $(SYNTH_NETLIST)

# Floorplan, scan swap, taps and power grid
FLOORPLAN_SETTINGS := $(LAYOUT_SETTINGS) MAKE_TRACKS PLACE_SITE CORE_UTILIZATION CORE_ASPECT_RATIO \
  CORE_MARGIN DIE_WIDTH MACRO_HALO MACRO_PIN_KEEPOUT TAPCELL_DISTANCE TAP_CELL_NAME IO_PLACER_H IO_PLACER_V PIN_ABSTRACT \
  RAIL_END_FEED

$(FLOORPLAN_DIR)/inputs.sha256: $(SYNTH_NETLIST) $(FUNC_SDC) $(LAYOUT_SCRIPTS) flow/floorplan.tcl \
    flow/scan_swap.tcl flow/pdn.tcl flow/pins_from_abstract.tcl $(PIN_ABSTRACT) FORCE
	$(call stamp,$(FLOORPLAN_SETTINGS))

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.sha256
	RESULT_DIR=$(FLOORPLAN_DIR) SDC_FILE=$(FUNC_SDC) \
	  $(PNR) flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@grep "^outline:" $(FLOORPLAN_DIR)/floorplan.log

floorplan: $(FLOORPLAN_DB)

# Global placement, scan chains, electrical repair, legal placement
PLACE_SETTINGS := $(LAYOUT_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
  PORT_BUFFER_CELL PLACE_DENSITY LISTS_REGION MACRO_HALO SCAN_CHAINS_CORE SCAN_CHAINS_CFG TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT \
  SPARES SPARE_PITCH SPARE_REACH SPARE_LEAST_CELLS SPARE_LEAST_PER_REGION SPARE_NEAR_EPOCH SPARE_EPOCH_REGISTER SPARE_CROWDED \
  SPARE_OUT_OF_MACROS SPARE_SWAP_TAP_FLOPS KEEP_PORT_BUFFERS

$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DB) $(FUNC_SDC) $(LAYOUT_SCRIPTS) flow/place.tcl flow/scan_stitch.tcl \
    $(if $(filter 1,$(SPARES)),flow/spares.tcl $(SPARE_CROWDED)) FORCE
	$(call stamp,$(PLACE_SETTINGS))

$(PLACE_DB): $(PLACE_DIR)/inputs.sha256
	RESULT_DIR=$(PLACE_DIR) SDC_FILE=$(FUNC_SDC) \
	  $(PNR) flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 || { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	@grep "^scan chain" $(PLACE_DIR)/place.log

$(PLACE_DEF) $(PLACE_NETLIST): $(PLACE_DB)

place: $(PLACE_DB)

# Timing at placement in both modes, congestion, and the flow's own checks
REPORT_SETTINGS := $(LAYOUT_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
  ROUTING_LAYER_ADJUSTMENT

$(REPORT_DIR)/inputs.sha256: $(PLACE_DB) $(FUNC_SDC) $(SHIFT_SDC) $(LAYOUT_SCRIPTS) flow/report_place.tcl \
    flow/check_place.tcl FORCE
	$(call stamp,$(REPORT_SETTINGS))

$(REPORT_DIR)/done: $(REPORT_DIR)/inputs.sha256
	RESULT_DIR=$(PLACE_DIR) REPORT_DIR=$(REPORT_DIR) \
	  $(PNR) flow/check_place.tcl > $(REPORT_DIR)/check.log 2>&1 || { tail -20 $(REPORT_DIR)/check.log; exit 1; }
	for mode in func shift; do \
	  RESULT_DIR=$(PLACE_DIR) REPORT_DIR=$(REPORT_DIR) MODE=$$mode SDC_FILE=constraints/$(SDC_LEVEL)_$$mode.sdc \
	    $(PNR) flow/report_place.tcl > $(REPORT_DIR)/$$mode.log 2>&1 || { tail -20 $(REPORT_DIR)/$$mode.log; exit 1; }; \
	done
	@if grep -E '$(PNR_UNMATCHED)' $(REPORT_DIR)/func.log $(REPORT_DIR)/shift.log; then \
	  echo "a constraint matches nothing"; exit 1; fi
	@for mode in func shift; do \
	  if [ -s $(REPORT_DIR)/check_setup_$$mode.txt ]; then \
	    cat $(REPORT_DIR)/check_setup_$$mode.txt; echo "unconstrained in $$mode"; exit 1; fi; \
	done
	cat $(REPORT_DIR)/regions_func.txt
	touch $@

place-report: $(REPORT_DIR)/done

# Picture of the placed layout
image: $(PLACE_DIR)/place.png

$(PLACE_DIR)/place.png: $(PLACE_DEF) scripts/layout_image.tcl
	DEF_FILE=$(PLACE_DEF) IMAGE_FILE=$$(realpath $(PLACE_DIR))/place.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit scripts/layout_image.tcl > $(PLACE_DIR)/image.log 2>&1
	@test -s $@

# Floorplan and scan targets of the placed design
CHECK_SETTINGS := CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN OUTLINE_BAND MACRO_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  TOP_SUPPLY_LAYER SCAN_CHAINS_CORE SCAN_CHAINS_CFG
CHECK_ARGUMENTS = --floorplan $(FLOORPLAN_DIR)/floorplan.def --placed $(PLACE_DEF) \
  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
  $(foreach name,$(CHECK_SETTINGS),--setting $(name)=$($(name)))

check-floorplan: $(PLACE_DEF) scripts/check_floorplan.py
	python3 scripts/check_floorplan.py $(CHECK_ARGUMENTS)

# The check must fail on a placed design whose req_valid pin moved east
check-floorplan-selftest: $(PLACE_DEF) scripts/check_floorplan.py scripts/move_pin.py
	python3 scripts/move_pin.py $(PLACE_DEF) req_valid east $(PLACE_DIR)/moved_pin.def
	if python3 scripts/check_floorplan.py $(subst $(PLACE_DEF),$(PLACE_DIR)/moved_pin.def,$(CHECK_ARGUMENTS)) \
	    > $(PLACE_DIR)/moved_pin.txt 2>&1; then \
	  echo "check-floorplan passed a moved pin"; exit 1; fi
	grep "req_valid" $(PLACE_DIR)/moved_pin.txt

# CI: function checks, synthesis through global placement, equivalence,
# early sign-off
# RTL is frozen, so coverage joins the mutants in CI
CI_CORES ?= $(shell nproc)

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out build/signoff/function

ci-flow: place-report check-floorplan

ci-equiv: $(PLACE_NETLIST)
	$(call run_equiv,$(BUILD)/equiv,$(PLACE_NETLIST),$(RTL_FILES),$(SYNTH_DIR)/stages)

ci-early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out build/signoff/early

model:
	$(MAKE) -C model

$(BARE_SDC): $(SHIFT_SDC)
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@

ifneq ($(LEVEL),hre_metal)
# Clock trunk and trees, balance, repair at every corner
CTS_SETTINGS := $(SCENE_SETTINGS) TRUNK_BUFFER TRUNK_REPEATER FREE_BUFFER CTS_BUFFERS CTS_MAX_SLEW CTS_CLUSTER_SIZE \
  CTS_CLUSTER_DIAMETER MACRO_CLOCK_BUFFER CLOCK_PAD_BUFFER CLOCK_PAD_STEP SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN CTS_UPSIZE_BUFFER

$(CTS_DIR)/inputs.sha256: $(PLACE_DB) $(SCENE_SDC) $(SCENE_SCRIPTS) flow/cts.tcl flow/trunk.tcl FORCE
	$(call stamp,$(CTS_SETTINGS))

$(CTS_DB): $(CTS_DIR)/inputs.sha256
	RESULT_DIR=$(CTS_DIR) $(SCENES) \
	  $(PNR) flow/cts.tcl > $(CTS_DIR)/cts.log 2>&1 || { tail -20 $(CTS_DIR)/cts.log; exit 1; }
	@grep -E "^(balance|repaired)" $(CTS_DIR)/cts.log

cts: $(CTS_DB)

# Global route, repair, detailed route
ROUTE_SETTINGS := $(SCENE_SETTINGS) ROUTING_LAYER_ADJUSTMENT SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN SCAN_ENABLE_REPAIR

$(ROUTE_DIR)/inputs.sha256: $(CTS_DB) $(SCENE_SDC) $(SCENE_SCRIPTS) flow/route.tcl FORCE
	$(call stamp,$(ROUTE_SETTINGS))

$(ROUTE_DB): $(ROUTE_DIR)/inputs.sha256
	RESULT_DIR=$(ROUTE_DIR) REPORT_DIR=$(ROUTE_DIR) $(SCENES) \
	  $(PNR) flow/route.tcl > $(ROUTE_DIR)/route.log 2>&1 || { tail -20 $(ROUTE_DIR)/route.log; exit 1; }
	@grep -E "^(global route|repaired), " $(ROUTE_DIR)/route.log

route: $(ROUTE_DB)

# Timing on extracted wires, and repair on the routed database
ECO_SETTINGS := $(SCENE_SETTINGS) RCX_RULES ECO_SETUP_MARGIN ECO_HOLD_MARGIN

$(ECO_DIR)/inputs.sha256: $(ROUTE_DB) $(SCENE_SDC) $(SCENE_SCRIPTS) flow/eco.tcl $(ECO_REPAIR_TCL) FORCE
	$(call stamp,$(ECO_SETTINGS))

$(ECO_DB): $(ECO_DIR)/inputs.sha256
	RESULT_DIR=$(ECO_DIR) REPORT_DIR=$(ECO_DIR) $(SCENES) \
	  $(PNR) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	@grep -E "^(routed|repaired), " $(ECO_DIR)/eco.log

eco: $(ECO_DB)
else
include metal/stages.mk
endif

# Fill, final database, DEF, netlists, parasitics and the abstract
FINAL_SETTINGS := $(LAYOUT_SETTINGS) FILL_CELLS TAP_CELL_NAME RCX_RULES

$(FINAL_DIR)/inputs.sha256: $(ECO_DB) $(LAYOUT_SCRIPTS) flow/final.tcl FORCE
	$(call stamp,$(FINAL_SETTINGS))

$(FINAL_DB): $(FINAL_DIR)/inputs.sha256
	@mkdir -p $(VIEW_DIR) $(FINAL_REPORT_DIR)
	RESULT_DIR=$(FINAL_DIR) REPORT_DIR=$(FINAL_REPORT_DIR) \
	  $(PNR) flow/final.tcl > $(FINAL_DIR)/final.log 2>&1 || { tail -20 $(FINAL_DIR)/final.log; exit 1; }

$(FINAL_DEF) $(FINAL_SPEF): $(FINAL_DB)

# The kit has one set of extraction rules: each corner's name points to
# the one file
$(foreach corner,$(CORNER_NAMES),$(call CORNER_SPEF,$(corner))): $(FINAL_SPEF)
	ln -sf $(notdir $<) $@

final: $(FINAL_DB) $(foreach corner,$(CORNER_NAMES),$(call CORNER_SPEF,$(corner)))

# GDS: the DEF merged with the cells' layouts by KLayout
$(FINAL_GDS): $(FINAL_DEF) flow/gds_merge.py
	klayout -zz -r flow/gds_merge.py -rd def_file=$(FINAL_DEF) -rd out_file=$@ -rd top=$(DESIGN_NAME) \
	  -rd tech=$(KLAYOUT_TECH_FILE) -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  -rd cells="$(GDS_FILES)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(FINAL_DIR)/gds.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	@tail -1 $(FINAL_DIR)/gds.log

gds: $(FINAL_GDS)

# Views: the abstract, a timing model for each mode and corner, and the
# netlist, parasitics, constraints and layout as signed off. Each model is
# written in a session of its own corner, from constraints without the
# driving cells, which the level above sets itself. The layout tool's own
# first line, which names its build, gives way to ours, so that a view built
# again equals its copy in views/.
VIEW_THREADS := 4
VIEW_HEADER := Generated by "make views" with flow/views.tcl from the final database. Do not edit.
VIEW_LIBS := $(foreach mode,$(MODES),$(foreach corner,$(CORNER_NAMES),$(VIEW_DIR)/$(DESIGN_NAME)_$(mode)_$(corner).lib))
VIEW_SDC := $(foreach mode,$(MODES),$(VIEW_DIR)/$(DESIGN_NAME)_$(mode).sdc)
VIEW_SPEF := $(foreach corner,$(CORNER_NAMES),$(VIEW_DIR)/$(DESIGN_NAME)_$(corner).spef)
VIEW_LAYOUT := $(VIEW_DIR)/$(DESIGN_NAME).v $(VIEW_DIR)/$(DESIGN_NAME).gds

$(VIEW_DIR)/%_model.sdc: constraints/$(SDC_LEVEL)_%.sdc
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@

$(VIEW_LIBS): $(VIEW_DIR)/$(DESIGN_NAME)_%.lib: $(FINAL_DB) $(FINAL_SPEF) flow/views.tcl $(LAYOUT_SCRIPTS) \
    $(foreach mode,$(MODES),$(VIEW_DIR)/$(mode)_model.sdc)
	@mkdir -p $(VIEW_DIR)/raw
	mode=$(firstword $(subst _, ,$*)); corner=$(lastword $(subst _, ,$*)); \
	VIEW=timing MODE=$$mode CORNERS=$$corner SDC_FILE=$(VIEW_DIR)/$${mode}_model.sdc SPEF_FILE=$(FINAL_SPEF) \
	  NUM_CORES=$(VIEW_THREADS) OUTPUT=$(VIEW_DIR)/raw/$*.lib \
	  $(PNR) flow/views.tcl > $(VIEW_DIR)/$*.log 2>&1 || { tail -20 $(VIEW_DIR)/$*.log; exit 1; }
	{ echo '/* $(VIEW_HEADER) */'; sed '1{/$(PNR_HEADER)/d}' $(VIEW_DIR)/raw/$*.lib; } > $@

# The final stage leaves an abstract of its own in the same place, which
# this one replaces
$(VIEW_DIR)/raw/$(DESIGN_NAME).lef: $(FINAL_DB) flow/views.tcl $(LAYOUT_SCRIPTS)
	@mkdir -p $(@D)
	VIEW=abstract NUM_CORES=$(VIEW_THREADS) OUTPUT=$@ \
	  $(PNR) flow/views.tcl > $(VIEW_DIR)/abstract.log 2>&1 || { tail -20 $(VIEW_DIR)/abstract.log; exit 1; }

$(VIEW_DIR)/$(DESIGN_NAME).lef: $(VIEW_DIR)/raw/$(DESIGN_NAME).lef
	{ echo '# $(VIEW_HEADER)'; sed '1{/$(PNR_HEADER)/d}' $<; } > $@

# Hand-off constraints of each mode: the sign-off ones without the driving
# cells, and with each port budget against the register clock pin that
# sign-off picks on this layout, named in full, so that the parent's timer
# needs no file of ours
HANDOFF_SDC_SCRIPTS := flow/handoff_sdc.tcl $(LAYOUT_SCRIPTS) flow/scenes.tcl
HANDOFF_SDC_HEADER = Generated by flow/handoff_sdc.tcl from $< and the final database. Do not edit.

# $(1): mode, $(2): sign-off constraints, $(3): final database, $(4): parasitics, $(5): output
define handoff_sdc
	@mkdir -p $(dir $(5))
	FINAL_DB=$(3) MODE_SDC="$(1) $(2)" CORNERS="$(CORNER_NAMES)" SPEF_FILE=$(4) NUM_CORES=$(VIEW_THREADS) \
	  OUTPUT=$(5) HEADER='$(HANDOFF_SDC_HEADER)' $(PNR) flow/handoff_sdc.tcl > $(5:.sdc=.log) 2>&1 \
	  || { tail -20 $(5:.sdc=.log); exit 1; }
	@grep "reference pin" $(5:.sdc=.log)
endef

$(VIEW_SDC): $(VIEW_DIR)/$(DESIGN_NAME)_%.sdc: constraints/$(SDC_LEVEL)_%.sdc $(FINAL_DB) $(FINAL_SPEF) \
    $(HANDOFF_SDC_SCRIPTS)
	$(call handoff_sdc,$*,$<,$(FINAL_DB),$(FINAL_SPEF),$@)

$(VIEW_SPEF): $(VIEW_DIR)/$(DESIGN_NAME)_%.spef: $(FINAL_DIR)/$(DESIGN_NAME)_final_%.spef
	@mkdir -p $(@D)
	ln -sf $$(realpath -s --relative-to=$(@D) $<) $@

$(VIEW_DIR)/$(DESIGN_NAME).v: $(FINAL_DB)
	@mkdir -p $(@D)
	ln -sfr $(FINAL_DIR)/$(DESIGN_NAME)_final.v $@

$(VIEW_DIR)/$(DESIGN_NAME).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	ln -sfr $< $@

views: $(VIEW_LIBS) $(VIEW_DIR)/$(DESIGN_NAME).lef $(VIEW_SDC) $(VIEW_SPEF) $(VIEW_LAYOUT)

# The abstract and the timing models are kept in views/ as well, equal to
# the ones built
COMMITTED_VIEWS ?= views

update-views: $(VIEW_LIBS) $(VIEW_DIR)/$(DESIGN_NAME).lef
	@mkdir -p $(COMMITTED_VIEWS)
	cp $^ $(COMMITTED_VIEWS)/

# Final timing, clocks and cells, one mode and corner a session
$(FINAL_REPORT_DIR)/done: $(FINAL_DB) $(FINAL_SPEF) flow/report.tcl $(SCENE_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC)
	@for mode in $(MODES); do for corner in $(CORNER_NAMES); do \
	  MODE=$$mode CORNERS=$$corner MODE_NAMES="$(MODES)" SDC_FILE=constraints/$(SDC_LEVEL)_$$mode.sdc \
	    SPEF_FILE=$(FINAL_SPEF) REPORT_DIR=$(FINAL_REPORT_DIR) \
	    $(PNR) flow/report.tcl > $(FINAL_REPORT_DIR)/$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(FINAL_REPORT_DIR)/$${mode}_$$corner.log; exit 1; }; \
	  head -5 $(FINAL_REPORT_DIR)/$${mode}_$$corner/summary.txt | tail -4 | paste -sd' '; \
	done; done
	touch $@

report: $(FINAL_REPORT_DIR)/done

# Worst setup path of each path class at SS, with the SRAM paths
CLASS_REPORT := $(FINAL_REPORT_DIR)/classes_slow.tsv

$(CLASS_REPORT): $(FINAL_DB) $(FINAL_SPEF) flow/report_classes.tcl $(LAYOUT_SCRIPTS) $(FUNC_SDC)
	CORNERS=slow SDC_FILE=$(FUNC_SDC) SPEF_FILE=$(FINAL_SPEF) OUTPUT=$@ \
	  $(PNR) flow/report_classes.tcl > $(FINAL_REPORT_DIR)/classes_slow.log 2>&1 \
	  || { tail -20 $(FINAL_REPORT_DIR)/classes_slow.log; rm -f $@; exit 1; }

class-report: $(CLASS_REPORT)
	column -t -s "$$(printf '\t')" $<

# Picture of the final layout
final-image: $(FINAL_DIR)/$(DESIGN_NAME)_final.png

$(FINAL_DIR)/$(DESIGN_NAME)_final.png: $(FINAL_DEF) scripts/layout_image.tcl
	DEF_FILE=$(FINAL_DEF) IMAGE_FILE=$$(realpath $(FINAL_DIR))/$(DESIGN_NAME)_final.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit scripts/layout_image.tcl > $(FINAL_DIR)/image.log 2>&1
	@test -s $@

# Sign-off of every level that ships, each followed by the project's own
# checks of its layout. The sign-off runs go one at a time (1.0, 1.1, 2.3),
# since two do not fit in memory together, and the layouts build beside
# them. 1.1 is an ECO on the 1.0 database, so its stages wait for the 1.0
# step, and base B shares no stage with either. Each step writes the
# verdict that the sign-off command wrote in its report (MISSING without
# one) and whether the step's make targets passed, the command's run and
# the level's own checks. The target fails unless every level has SIGNOFF
# PASS and its targets passed: an OPEN level is not signed off.
SIGNOFF_STEPS := build/signoff/steps
# More options of the three sign-off runs: --record writes the figures to
# runs/signoff.csv, and --release applies the release bars. The command
# takes them in runs of their own, since a release compares its figures
# with the record.
SIGNOFF_OPTIONS ?=
signoff_verdict = $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
  build/signoff/$(1)/report.json 2>/dev/null || echo MISSING)

signoff:
	rm -rf $(SIGNOFF_STEPS)
	$(MAKE) -j 2 $(SIGNOFF_STEPS)/fast_b.status
	@cat $(SIGNOFF_STEPS)/hre.status $(SIGNOFF_STEPS)/eco.status $(SIGNOFF_STEPS)/fast_b.status
	@for step in hre eco fast_b; do \
	  grep -q "sign-off PASS, targets PASS$$" $(SIGNOFF_STEPS)/$$step.status || exit 1; \
	done

$(SIGNOFF_STEPS)/hre.status: $(FINAL_GDS) $(FINAL_DEF) $(SYNTH_NETLIST) views
	$(MAKE) ir-sources
	rm -f build/signoff/full/report.json
	status=PASS; \
	signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_OPTIONS) --out build/signoff/full || status=FAIL; \
	$(MAKE) checks check-handoff-sdc-selftest unit gate-run regress regress-selftest regress-mutants-selftest \
	  || status=FAIL; \
	$(MAKE) integration-signoff || status=FAIL; \
	mkdir -p $(@D); echo "1.0 sign-off $(call signoff_verdict,full), targets $$status" > $@

$(SIGNOFF_STEPS)/eco.layout: $(SIGNOFF_STEPS)/hre.status
	$(MAKE) eco-all
	touch $@

$(SIGNOFF_STEPS)/eco.status: $(SIGNOFF_STEPS)/eco.layout
	rm -f build/signoff/eco/report.json
	status=PASS; $(MAKE) eco-signoff || status=FAIL; \
	echo "1.1 sign-off $(call signoff_verdict,eco), targets $$status" > $@

$(SIGNOFF_STEPS)/fast_b.layout:
	$(MAKE) fast-b-all
	@mkdir -p $(@D)
	touch $@

$(SIGNOFF_STEPS)/fast_b.status: $(SIGNOFF_STEPS)/eco.status $(SIGNOFF_STEPS)/fast_b.layout
	rm -f build/signoff/fast_b/report.json
	status=PASS; $(MAKE) fast-b-signoff || status=FAIL; \
	echo "2.3 sign-off $(call signoff_verdict,fast_b), targets $$status" > $@

clean:
	rm -rf $(BUILD)

FORCE:

ifeq ($(LEVEL),$(DESIGN_NAME))
# Release 1.1, an ECO on the 1.0 database
include eco/eco.mk
# The 1.2 GHz speed grade, built anew beside 1.0 and 1.1
include fast/fast.mk
# Release 2.2, a fix in metal and vias alone on the grade's database
include metal/metal.mk
# Release 2.3, the grade on base B
include fast_b/fast_b.mk
include fast_b/unit.mk
include fast_b/readiness.mk
include scripts/regress.mk
endif
