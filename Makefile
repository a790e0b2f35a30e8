# Build of the hre block

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk
include tools/tools.mk

BUILD := build/$(DESIGN_NAME)
SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
REPORT_DIR := $(BUILD)/place/reports

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/$(DESIGN_NAME)_func.sdc
SHIFT_SDC := constraints/$(DESIGN_NAME)_shift.sdc
SIGNOFF_CONFIG := signoff/$(DESIGN_NAME).toml

SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME)_synth.v
FLOORPLAN_DB := $(FLOORPLAN_DIR)/floorplan.odb
PLACE_DB := $(PLACE_DIR)/place.odb
PLACE_DEF := $(PLACE_DIR)/place.def
PLACE_NETLIST := $(PLACE_DIR)/place.v

LAYOUT_SCRIPTS := flow/load.tcl
LAYOUT_SETTINGS := DESIGN_NAME TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES ADDITIONAL_LIBS \
  SET_RC_TCL DONT_USE_CELLS NUM_CORES PNR_VERSION

export SYNTH_NETLIST FLOORPLAN_DB PLACE_DB

.PHONY: all synth floorplan place place-report image check-floorplan check-floorplan-selftest \
  ci-function ci-flow ci-equiv ci-early model cts route final gds views signoff clean FORCE

all: place-report image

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
  CORE_MARGIN MACRO_HALO MACRO_PIN_KEEPOUT TAPCELL_DISTANCE TAP_CELL_NAME IO_PLACER_H IO_PLACER_V

$(FLOORPLAN_DIR)/inputs.sha256: $(SYNTH_NETLIST) $(FUNC_SDC) $(LAYOUT_SCRIPTS) flow/floorplan.tcl \
    flow/scan_swap.tcl flow/pdn.tcl FORCE
	$(call stamp,$(FLOORPLAN_SETTINGS))

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.sha256
	RESULT_DIR=$(FLOORPLAN_DIR) SDC_FILE=$(FUNC_SDC) \
	  $(PNR) flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@grep "^outline:" $(FLOORPLAN_DIR)/floorplan.log

floorplan: $(FLOORPLAN_DB)

# Global placement, scan chains, electrical repair, legal placement
PLACE_SETTINGS := $(LAYOUT_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
  PORT_BUFFER_CELL PLACE_DENSITY SCAN_CHAINS_CORE SCAN_CHAINS_CFG TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT

$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DB) $(FUNC_SDC) $(LAYOUT_SCRIPTS) flow/place.tcl flow/scan_stitch.tcl FORCE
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
	  RESULT_DIR=$(PLACE_DIR) REPORT_DIR=$(REPORT_DIR) MODE=$$mode SDC_FILE=constraints/$(DESIGN_NAME)_$$mode.sdc \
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
CHECK_SETTINGS := CORE_UTILIZATION CORE_ASPECT_RATIO MACRO_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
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
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/function

ci-flow: place-report check-floorplan

ci-equiv: $(PLACE_NETLIST)
	$(call run_equiv,$(BUILD)/equiv,$(PLACE_NETLIST),$(RTL_FILES),$(SYNTH_DIR)/stages)

ci-early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out build/signoff/early

model:
	$(MAKE) -C model

# Later stages
cts route final gds views signoff:
	@echo "make $@: this stage is not in the flow yet"; exit 1

clean:
	rm -rf $(BUILD)

FORCE:
