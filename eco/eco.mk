# Release 1.1: the read response check as an ECO on the 1.0 database
#
# The 1.0 stages stay as they are, so that make still rebuilds that
# database. These stages patch a copy of the design and testbench, insert
# the synthesized change into the routed 1.0 database, repair it and write
# its own layout, views and reports under build/hre_eco.

ECO_NAME := hre_eco
ECO_BUILD := build/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/echo_check.patch eco/echo_sent.patch
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_CONFIG := signoff/$(ECO_NAME).toml
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN_NAME)_synth.v
ECO_DELTA_DIR := $(ECO_BUILD)/delta
ECO_DELTA_NETLIST := $(ECO_DELTA_DIR)/hre_eco_delta_synth.v
ECO_EDITS := $(ECO_DELTA_DIR)/edits.txt
ECO_INSERT_DIR := $(ECO_BUILD)/insert
ECO_INSERT_DB := $(ECO_INSERT_DIR)/insert.odb
ECO_REPAIR_DIR := $(ECO_BUILD)/repair
ECO_REPAIR_DB := $(ECO_REPAIR_DIR)/repair.odb
ECO_FINAL_DIR := $(ECO_BUILD)/final
ECO_FINAL_DB := $(ECO_FINAL_DIR)/$(DESIGN_NAME)_final.odb
ECO_FINAL_DEF := $(ECO_FINAL_DIR)/$(DESIGN_NAME)_final.def
ECO_FINAL_GDS := $(ECO_FINAL_DIR)/$(DESIGN_NAME)_final.gds
ECO_FINAL_SPEF := $(ECO_FINAL_DIR)/$(DESIGN_NAME)_final.spef
ECO_FINAL_REPORT_DIR := $(ECO_FINAL_DIR)/reports
ECO_VIEW_DIR := $(ECO_BUILD)/views
ECO_IR_SOURCES := signoff/$(ECO_NAME)_sources.toml

# Buffer that isolates each start net the new logic reads, and the one that
# drives the scan enable pins of the new flops of each start net
export TAP_BUFFER_CELL = BUFx2_ASAP7_75t_R
export SCAN_ENABLE_BUFFER_CELL = BUFx4_ASAP7_75t_R

# What a stage of the ECO's own needs from the rest of the flow
ECO_LAYOUT = FLOW_DIR=$(CURDIR)/flow
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

.PHONY: ci-eco-function eco-gate-run eco-equiv eco-source eco-synth eco-layout eco-views eco-update-views eco-report eco-checks eco-signoff eco-all

# Patched copy of the design and testbench, and its design description
ECO_BASE := design.json $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/*/*.sv tb/*/*.f))

$(ECO_SRC)/inputs.sha256: $(ECO_PATCHES) $(ECO_BASE) eco/flow/design_paths.py FORCE
	$(call stamp,)

$(ECO_DESIGN): $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/design.json
	cp -r rtl tb design.json $(ECO_SRC)/
	for file in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$file || exit 1; done
	python3 eco/flow/design_paths.py $(ECO_SRC) > $@

eco-source: $(ECO_DESIGN)

# The changed part alone, written against the 1.0 netlist's registers,
# and the list of edits that puts it into the database
ECO_DELTA_SOURCES = $(ECO_SRC)/rtl/hre_pkg.sv $(ECO_SRC)/rtl/hre_swap_echo.sv eco/delta/hre_eco_delta.sv

$(ECO_DELTA_DIR)/inputs.sha256: $(ECO_SRC)/inputs.sha256 eco/delta/hre_eco_delta.sv eco/delta/hre_eco_delta.sdc \
    tools/synth.tcl FORCE
	$(call stamp,$(SYNTH_SETTINGS))

$(ECO_DELTA_NETLIST): $(ECO_DELTA_DIR)/inputs.sha256 $(ECO_DESIGN)
	rm -rf $(ECO_DELTA_DIR)/stages
	SYNTH_DIR=$(ECO_DELTA_DIR) DESIGN_NAME=hre_eco_delta VERILOG_FILES="$(ECO_DELTA_SOURCES)" \
	  SDC_FILE=eco/delta/hre_eco_delta.sdc $(SYNTH) > $(ECO_DELTA_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_DELTA_DIR)/synth.log; exit 1; }

$(ECO_EDITS): $(ECO_DELTA_NETLIST) eco/flow/delta_edits.py
	python3 eco/flow/delta_edits.py $< $@

# The synthesis netlist of release 1.1: the 1.0 one with the same edits,
# which sign-off proves the layout against. The equivalence run proves it
# against the patched RTL.
$(ECO_SYNTH_NETLIST): $(SYNTH_NETLIST) $(ECO_EDITS) eco/flow/apply_delta.py
	@mkdir -p $(@D)
	python3 eco/flow/apply_delta.py --start $(SYNTH_NETLIST) --edits $(ECO_EDITS) --output $@

eco-synth: $(ECO_SYNTH_NETLIST)

eco-equiv: $(ECO_SYNTH_NETLIST) $(ECO_DESIGN)
	$(call run_equiv,$(ECO_BUILD)/equiv,$(ECO_SYNTH_NETLIST),$(ECO_RTL_FILES),$(SYNTH_DIR)/stages)

# Insertion, placement beside the logic, clocks, scan and routing on the
# routed 1.0 database
ECO_INSERT_SETTINGS := $(LAYOUT_SETTINGS) PORT_BUFFER_CELL TAP_BUFFER_CELL SCAN_ENABLE_BUFFER_CELL MIN_ROUTING_LAYER \
  MAX_ROUTING_LAYER

$(ECO_INSERT_DIR)/inputs.sha256: $(FINAL_DB) $(ECO_EDITS) $(LAYOUT_SCRIPTS) eco/flow/insert.tcl FORCE
	$(call stamp,$(ECO_INSERT_SETTINGS))

$(ECO_INSERT_DB): $(ECO_INSERT_DIR)/inputs.sha256
	$(ECO_LAYOUT) START_DB=$(FINAL_DB) EDITS=$(ECO_EDITS) RESULT_DIR=$(ECO_INSERT_DIR) REPORT_DIR=$(ECO_INSERT_DIR) \
	  $(PNR) eco/flow/insert.tcl > $(ECO_INSERT_DIR)/insert.log 2>&1 || { tail -20 $(ECO_INSERT_DIR)/insert.log; exit 1; }
	@grep "^eco:" $(ECO_INSERT_DIR)/insert.log

# Setup and hold repair on extracted wires, start cells held in place
$(ECO_REPAIR_DIR)/inputs.sha256: $(ECO_INSERT_DB) $(FUNC_SDC) $(SHIFT_SDC) $(SCENE_SCRIPTS) eco/flow/repair.tcl \
    $(ECO_REPAIR_TCL) FORCE
	$(call stamp,$(ECO_SETTINGS))

$(ECO_REPAIR_DB): $(ECO_REPAIR_DIR)/inputs.sha256
	$(ECO_LAYOUT) INSERT_DB=$(ECO_INSERT_DB) NEW_CELLS=$(ECO_INSERT_DIR)/new_cells.txt RESULT_DIR=$(ECO_REPAIR_DIR) \
	  REPORT_DIR=$(ECO_REPAIR_DIR) $(SCENES) \
	  $(PNR) eco/flow/repair.tcl > $(ECO_REPAIR_DIR)/repair.log 2>&1 || { tail -20 $(ECO_REPAIR_DIR)/repair.log; exit 1; }
	@grep -E "^(eco repair|inserted|repaired)" $(ECO_REPAIR_DIR)/repair.log

# Fill, final database, DEF, netlists and parasitics, as for 1.0
$(ECO_FINAL_DIR)/inputs.sha256: $(ECO_REPAIR_DB) $(LAYOUT_SCRIPTS) flow/final.tcl FORCE
	$(call stamp,$(FINAL_SETTINGS))

$(ECO_FINAL_DB): $(ECO_FINAL_DIR)/inputs.sha256
	@mkdir -p $(ECO_FINAL_REPORT_DIR)
	ECO_DB=$(ECO_REPAIR_DB) RESULT_DIR=$(ECO_FINAL_DIR) REPORT_DIR=$(ECO_FINAL_REPORT_DIR) \
	  $(PNR) flow/final.tcl > $(ECO_FINAL_DIR)/final.log 2>&1 || { tail -20 $(ECO_FINAL_DIR)/final.log; exit 1; }

$(ECO_FINAL_DEF) $(ECO_FINAL_SPEF): $(ECO_FINAL_DB)

$(foreach corner,$(CORNER_NAMES),$(ECO_FINAL_DIR)/$(DESIGN_NAME)_final_$(corner).spef): $(ECO_FINAL_SPEF)
	ln -sf $(notdir $<) $@

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF) flow/gds_merge.py
	klayout -zz -r flow/gds_merge.py -rd def_file=$(ECO_FINAL_DEF) -rd out_file=$@ -rd top=$(DESIGN_NAME) \
	  -rd tech=$(KLAYOUT_TECH_FILE) -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  -rd cells="$(GDS_FILES)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(ECO_FINAL_DIR)/gds.log 2>&1 \
	  || { tail -20 $(ECO_FINAL_DIR)/gds.log; exit 1; }
	@tail -1 $(ECO_FINAL_DIR)/gds.log

$(ECO_FINAL_DIR)/$(DESIGN_NAME)_final.png: $(ECO_FINAL_DEF) scripts/layout_image.tcl
	DEF_FILE=$(ECO_FINAL_DEF) IMAGE_FILE=$$(realpath $(ECO_FINAL_DIR))/$(DESIGN_NAME)_final.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit scripts/layout_image.tcl > $(ECO_FINAL_DIR)/image.log 2>&1
	@test -s $@

eco-layout: $(ECO_FINAL_DB) $(ECO_FINAL_GDS) $(foreach corner,$(CORNER_NAMES),$(ECO_FINAL_DIR)/$(DESIGN_NAME)_final_$(corner).spef) \
  $(ECO_FINAL_DIR)/$(DESIGN_NAME)_final.png

# Views, one session a corner as for 1.0, and the hand-off constraints.
# The pins and outline are the 1.0 ones, so the abstract must come out
# equal to it.
ECO_VIEW_LIBS := $(foreach mode,$(MODES),$(foreach corner,$(CORNER_NAMES),$(ECO_VIEW_DIR)/$(DESIGN_NAME)_$(mode)_$(corner).lib))

$(ECO_VIEW_DIR)/%_model.sdc: constraints/$(DESIGN_NAME)_%.sdc
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@

$(ECO_VIEW_LIBS): $(ECO_VIEW_DIR)/$(DESIGN_NAME)_%.lib: $(ECO_FINAL_DB) $(ECO_FINAL_SPEF) flow/views.tcl $(LAYOUT_SCRIPTS) \
    $(foreach mode,$(MODES),$(ECO_VIEW_DIR)/$(mode)_model.sdc)
	@mkdir -p $(ECO_VIEW_DIR)/raw
	mode=$(firstword $(subst _, ,$*)); corner=$(lastword $(subst _, ,$*)); \
	FINAL_DB=$(ECO_FINAL_DB) VIEW=timing MODE=$$mode CORNERS=$$corner SDC_FILE=$(ECO_VIEW_DIR)/$${mode}_model.sdc \
	  SPEF_FILE=$(ECO_FINAL_SPEF) NUM_CORES=$(VIEW_THREADS) OUTPUT=$(ECO_VIEW_DIR)/raw/$*.lib \
	  $(PNR) flow/views.tcl > $(ECO_VIEW_DIR)/$*.log 2>&1 || { tail -20 $(ECO_VIEW_DIR)/$*.log; exit 1; }
	{ echo '/* $(VIEW_HEADER) */'; sed '1{/$(PNR_HEADER)/d}' $(ECO_VIEW_DIR)/raw/$*.lib; } > $@

$(ECO_VIEW_DIR)/raw/$(DESIGN_NAME).lef: $(ECO_FINAL_DB) flow/views.tcl $(LAYOUT_SCRIPTS)
	@mkdir -p $(@D)
	FINAL_DB=$(ECO_FINAL_DB) VIEW=abstract NUM_CORES=$(VIEW_THREADS) OUTPUT=$@ \
	  $(PNR) flow/views.tcl > $(ECO_VIEW_DIR)/abstract.log 2>&1 || { tail -20 $(ECO_VIEW_DIR)/abstract.log; exit 1; }

$(ECO_VIEW_DIR)/$(DESIGN_NAME).lef: $(ECO_VIEW_DIR)/raw/$(DESIGN_NAME).lef
	{ echo '# $(VIEW_HEADER)'; sed '1{/$(PNR_HEADER)/d}' $<; } > $@

ECO_VIEW_SDC := $(foreach mode,$(MODES),$(ECO_VIEW_DIR)/$(DESIGN_NAME)_$(mode).sdc)

$(ECO_VIEW_SDC): $(ECO_VIEW_DIR)/$(DESIGN_NAME)_%.sdc: constraints/$(DESIGN_NAME)_%.sdc $(ECO_FINAL_DB) $(ECO_FINAL_SPEF) \
    $(HANDOFF_SDC_SCRIPTS)
	$(call handoff_sdc,$*,$<,$(ECO_FINAL_DB),$(ECO_FINAL_SPEF),$@)

eco-views: $(ECO_VIEW_LIBS) $(ECO_VIEW_DIR)/$(DESIGN_NAME).lef $(ECO_VIEW_SDC)

eco-update-views: eco-views
	@mkdir -p views/$(ECO_NAME)
	cp $(ECO_VIEW_LIBS) $(ECO_VIEW_DIR)/$(DESIGN_NAME).lef views/$(ECO_NAME)/

# Final timing, one mode and corner a session
$(ECO_FINAL_REPORT_DIR)/done: $(ECO_FINAL_DB) $(ECO_FINAL_SPEF) flow/report.tcl $(SCENE_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC)
	@for mode in $(MODES); do for corner in $(CORNER_NAMES); do \
	  FINAL_DB=$(ECO_FINAL_DB) MODE=$$mode CORNERS=$$corner MODE_NAMES="$(MODES)" \
	    SDC_FILE=constraints/$(DESIGN_NAME)_$$mode.sdc SPEF_FILE=$(ECO_FINAL_SPEF) REPORT_DIR=$(ECO_FINAL_REPORT_DIR) \
	    $(PNR) flow/report.tcl > $(ECO_FINAL_REPORT_DIR)/$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_FINAL_REPORT_DIR)/$${mode}_$$corner.log; exit 1; }; \
	  head -5 $(ECO_FINAL_REPORT_DIR)/$${mode}_$$corner/summary.txt | tail -4 | paste -sd' '; \
	done; done
	touch $@

eco-report: $(ECO_FINAL_REPORT_DIR)/done

eco-all: eco-synth eco-layout eco-views eco-report

# The project's own checks on the ECO's layout, into a folder of their own
ECO_CHECKS = CHECK_DIR=$(ECO_BUILD)/checks CHECK_DEF=$(ECO_FINAL_DEF) CHECK_NETLIST=$(ECO_FINAL_DIR)/$(DESIGN_NAME)_final.v \
  CHECK_SPEF=$(ECO_FINAL_SPEF) VIEWS_BUILT=$(ECO_VIEW_DIR) IR_SOURCES=$(ECO_IR_SOURCES)

eco-checks: eco-all
	$(MAKE) $(ECO_CHECKS) checks

# Sign-off of the ECO's layout, then the own checks; both run whatever the
# first gives
eco-signoff: eco-all $(ECO_SYNTH_NETLIST)
	$(MAKE) $(ECO_CHECKS) ir-sources
	status=0; \
	signoff run $(ECO_CONFIG) -j 4 $(SIGNOFF_OPTIONS) --out build/signoff/eco || status=1; \
	$(MAKE) $(ECO_CHECKS) checks check-handoff-sdc-selftest || status=1; \
	$(MAKE) eco-gate-run || status=1; \
	$(MAKE) eco-regress || status=1; \
	exit $$status

# CI: the ECO's configuration on the patched copy
ci-eco-function: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(CI_CORES) --out build/signoff/eco-function

# Generated documents of release 1.1. They name the last commit that changed
# the inputs of the ECO's layout.
ECO_LAYOUT_INPUTS := $(LAYOUT_INPUTS) $(ECO_PATCHES) eco/delta eco/flow/delta_edits.py eco/flow/insert.tcl \
  eco/flow/repair.tcl
ECO_LAYOUT_COMMIT := $(shell git log -1 --format=%h --abbrev=7 -- $(ECO_LAYOUT_INPUTS))$(shell git diff --quiet HEAD -- $(ECO_LAYOUT_INPUTS) || echo -dirty)
ECO_LAYOUT_SOURCE = commit $(ECO_LAYOUT_COMMIT), DEF sha256 $(shell sha256sum $(ECO_FINAL_DEF) | cut -c1-16)
ECO_TRUNK = $(ECO_BUILD)/checks/trunk

.PHONY: eco-docs eco-figures

eco-docs: doc/eco_trunk_table.rst doc/eco_layout.png eco-figures

# Clock insertion, the clk_cfg alignment window, chains and abstract of the
# ECO's layout, by the rule of the 1.0 figures
eco-figures: $(ECO_FINAL_DEF)
	$(MAKE) $(ECO_CHECKS) INTEGRATION_DIR=$(ECO_BUILD)/integration DOC_PREFIX=doc/eco_ \
	  ABSTRACT_LEF=$(ECO_VIEW_DIR)/$(DESIGN_NAME).lef LAYOUT_SOURCE="$(ECO_LAYOUT_SOURCE)" \
	  doc/eco_integration_figures.rst

# Picture of the placement with the ECO's cells in red
doc/eco_layout.png: $(ECO_FINAL_DEF) $(FINAL_DEF) eco/flow/eco_picture.py
	python3 eco/flow/eco_picture.py --def $(ECO_FINAL_DEF) --start $(FINAL_DEF) \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --fill $(FILL_CELLS) $(TAP_CELL_NAME) --output $@

doc/eco_trunk_table.rst: $(ECO_FINAL_DEF) scripts/trunk_table.py
	$(MAKE) $(ECO_CHECKS) $(ECO_TRUNK)/ss.tsv $(ECO_TRUNK)/ff.tsv
	python3 scripts/trunk_table.py $(subst $(CHECK_DEF),$(ECO_FINAL_DEF),$(TRUNK_ARGUMENTS)) \
	  --source "$(ECO_LAYOUT_SOURCE)" --output $@ --arrivals ss=$(ECO_TRUNK)/ss.tsv ff=$(ECO_TRUNK)/ff.tsv

# The regional gate run on the patched copy
eco-gate-run: $(ECO_DESIGN)
	$(MAKE) gate-run GATE_DESIGN=$(ECO_DESIGN) GATE_DIR=$(ECO_BUILD)/gate
