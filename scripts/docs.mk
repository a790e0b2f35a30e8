# Generated documents, from the final routed database. Those of a level
# other than 1.0 take a prefix of their own.
DOC_PREFIX ?= doc/

# A document names the last commit that changed the layout's inputs, so that
# it reads the same whatever commit it is made from
LAYOUT_INPUTS := rtl constraints/$(SDC_LEVEL)_func.sdc constraints/$(SDC_LEVEL)_shift.sdc flow tools/synth.tcl tools/tools.mk \
  tools/hooks design.json $(LEVEL_LAYOUT_INPUTS)
LAYOUT_COMMIT := $(shell git log -1 --format=%h --abbrev=7 -- $(LAYOUT_INPUTS))$(shell git diff --quiet HEAD -- $(LAYOUT_INPUTS) || echo -dirty)
LAYOUT_SOURCE = commit $(LAYOUT_COMMIT), DEF sha256 $(shell sha256sum $(CHECK_DEF) | cut -c1-16)

.PHONY: docs

docs: $(DOC_PREFIX)trunk_table.rst integration-layout

$(DOC_PREFIX)trunk_table.rst: $(CHECK_DIR)/trunk/ss.tsv $(CHECK_DIR)/trunk/ff.tsv scripts/trunk_table.py
	python3 scripts/trunk_table.py $(TRUNK_ARGUMENTS) --source "$(LAYOUT_SOURCE)" --output $@ \
	  --arrivals ss=$(CHECK_DIR)/trunk/ss.tsv ff=$(CHECK_DIR)/trunk/ff.tsv

# Spare-cell table, on a level that has spares, with the used and free
# cells after a metal fix (USED_SPARES set). A level hre_NAME writes its
# documents with make NAME-docs.
ifeq ($(strip $(SPARES)),1)
docs: $(DOC_PREFIX)spare_table.rst

$(DOC_PREFIX)spare_table.rst: $(CHECK_DEF) $(CHECK_NETLIST) $(CHECK_DIR)/trunk/ss.tsv scripts/spare_table.py $(USED_SPARES) FORCE
	python3 scripts/spare_table.py --def $(CHECK_DEF) --netlist $(CHECK_NETLIST) --lef $(CHECK_LEFS) \
	  --chains $(SCAN_CHAINS) --arrivals $(CHECK_DIR)/trunk/ss.tsv --source "$(LAYOUT_SOURCE)" \
	  --remake "make $(LEVEL:hre_%=%)-docs" $(if $(strip $(USED_SPARES)),--used $(USED_SPARES)) --output $@
endif
