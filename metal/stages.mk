# Stages of release 2.2 that replace the tree, the router and the repair:
# the fix on the routed 2.1 database. Read by the Makefile when LEVEL is
# hre_metal; the later stages (final, gds, views, report) are the
# Makefile's own.

START_DB := build/hre_fast/final/$(DESIGN_NAME)_final.odb
START_DEF := build/hre_fast/final/$(DESIGN_NAME)_final.def
FIX_DIR := $(BUILD)/fix
EDIT_DB := $(FIX_DIR)/edit/edit.odb
PATCHED_DEF := $(FIX_DIR)/edit/patched.def
CHANGED_NETS := $(FIX_DIR)/edit/changed_nets.txt

# The used spares joined to the register's D cones, the stale wiring taken
# off the nets whose pins change
$(FIX_DIR)/edit/inputs.sha256: $(START_DB) $(USED_SPARES) metal/edit.tcl $(LAYOUT_SCRIPTS) FORCE
	$(call stamp,$(LAYOUT_SETTINGS) FILL_CELLS TAP_CELL_NAME)

$(EDIT_DB) $(PATCHED_DEF) $(FIX_DIR)/edit/patched.v $(CHANGED_NETS): $(FIX_DIR)/edit/inputs.sha256
	FLOW_DIR=$(CURDIR)/flow START_DB=$(START_DB) RESULT_DIR=$(FIX_DIR)/edit \
	  $(PNR) metal/edit.tcl > $(FIX_DIR)/edit/edit.log 2>&1 || { tail -20 $(FIX_DIR)/edit/edit.log; exit 1; }
	@grep "^fix:" $(FIX_DIR)/edit/edit.log

fix-edit: $(EDIT_DB)

.PHONY: fix-edit

# Routing of the changed nets alone, every other net held as special
# wiring, in a session of its own from the patched DEF; their wiring is
# then spliced into the patched DEF
ROUTE_FIX_DIR := $(FIX_DIR)/route
ROUTED_DEF := $(ROUTE_FIX_DIR)/routed.def
SPLICED_DEF := $(ROUTE_FIX_DIR)/spliced.def

$(ROUTE_FIX_DIR)/inputs.sha256: $(PATCHED_DEF) $(CHANGED_NETS) metal/route_fix.tcl $(FIX_NET_LAYERS_TCL) FORCE
	$(call stamp,TECH_LEF SC_LEF ADDITIONAL_LEFS FIX_MIN_LAYER FIX_MAX_LAYER PNR_VERSION)

$(ROUTED_DEF): $(ROUTE_FIX_DIR)/inputs.sha256
	PATCHED_DEF=$(PATCHED_DEF) CHANGED_NETS=$(CHANGED_NETS) ROUTED_DEF=$@ REPORT_DIR=$(ROUTE_FIX_DIR) \
	  $(PNR) metal/route_fix.tcl > $(ROUTE_FIX_DIR)/route.log 2>&1 || { tail -20 $(ROUTE_FIX_DIR)/route.log; exit 1; }
	@grep -E "^(held nets|drc violations|changed nets|changed wire on)" $(ROUTE_FIX_DIR)/route.log

$(SPLICED_DEF): $(ROUTED_DEF) $(PATCHED_DEF) metal/splice_def.py metal/def_nets.py
	python3 metal/splice_def.py --patched $(PATCHED_DEF) --routed $(ROUTED_DEF) --nets $(CHANGED_NETS) --output $@

# The routed database that the Makefile's final stage takes up
$(ECO_DIR)/inputs.sha256: $(SPLICED_DEF) $(EDIT_DB) $(USED_SPARES) metal/final_db.tcl $(LAYOUT_SCRIPTS) FORCE
	$(call stamp,$(LAYOUT_SETTINGS))

$(ECO_DB): $(ECO_DIR)/inputs.sha256
	FLOW_DIR=$(CURDIR)/flow EDIT_DB=$(EDIT_DB) SPLICED_DEF=$(SPLICED_DEF) RESULT_DIR=$(ECO_DIR) \
	  $(PNR) metal/final_db.tcl > $(ECO_DIR)/final_db.log 2>&1 || { tail -20 $(ECO_DIR)/final_db.log; exit 1; }
	@grep "^fix:" $(ECO_DIR)/final_db.log

# Wiring of 2.1 and 2.2 compared net by net: only the changed nets differ
fix-wiring: $(ECO_DB)
	python3 metal/wiring_diff.py $(START_DEF) $(SPLICED_DEF) --allowed $(CHANGED_NETS) > $(FIX_DIR)/wiring_diff.txt \
	  || { tail -20 $(FIX_DIR)/wiring_diff.txt; exit 1; }
	tail -1 $(FIX_DIR)/wiring_diff.txt

.PHONY: fix-wiring

# Mask order of the fix: the GDS of 2.1 and 2.2 compared layer by layer.
# Only the signal layers may differ, and only within the changed nets'
# wiring. The self-test leaves the first changed net out of the list.
START_GDS := build/hre_fast/final/$(DESIGN_NAME)_final.gds
SIGNAL_LAYERS := M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
MASK_DIFF = python3 scripts/mask_diff.py --old $(START_GDS) --new $(FINAL_GDS) --tech $(KLAYOUT_TECH_FILE) \
  --layers $(SIGNAL_LAYERS) --def-old $(START_DEF) --def-new $(FINAL_DEF) --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
  --threads 4

fix-masks: $(FINAL_GDS) $(CHANGED_NETS)
	$(MASK_DIFF) --allowed-nets $(CHANGED_NETS) --output $(FIX_DIR)/masks.rst 2>&1 | grep -v "DEF UNITS"

fix-masks-selftest: $(FINAL_GDS) $(CHANGED_NETS)
	@mkdir -p $(FIX_DIR)/selftest
	tail -n +2 $(CHANGED_NETS) > $(FIX_DIR)/selftest/nets_but_first.txt
	$(call expect_miss,$(MASK_DIFF) --allowed-nets $(FIX_DIR)/selftest/nets_but_first.txt \
	  --output $(FIX_DIR)/selftest/masks.rst,$(FIX_DIR)/selftest/masks.txt,^FAIL .*$$(head -1 $(CHANGED_NETS)))

fix-wiring-selftest: $(SPLICED_DEF)
	python3 metal/wiring_diff.py $(START_DEF) --self-test --allowed $(CHANGED_NETS)

.PHONY: fix-masks fix-masks-selftest fix-wiring-selftest

# Timing into the EPOCH_LENGTH register and through the clamp, in mode func
# at each corner, on the final layout
FIX_PATH_RUNS := $(foreach corner,ss tt ff,$(FIX_DIR)/paths/func_$(corner).tsv)

$(FIX_DIR)/paths/func_%.tsv: $(FINAL_DEF) $(FINAL_SPEF) metal/fix_paths.tcl scripts/load_layout.tcl
	@mkdir -p $(@D)
	OUTPUT=$@ $(call layout_session,metal/fix_paths.tcl,func,$*,$(FUNC_SDC)) > $(@D)/func_$*.log 2>&1 \
	  || { tail -5 $(@D)/func_$*.log; rm -f $@; exit 1; }
	@grep -E "$(RESULT_LINES)" $(@D)/func_$*.log

fix-paths: $(FIX_PATH_RUNS)

.PHONY: fix-paths
