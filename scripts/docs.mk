# Generated documents, from the final routed database

LAYOUT_COMMIT := $(shell git describe --always --dirty --abbrev=7)
LAYOUT_SOURCE = commit $(LAYOUT_COMMIT), DEF sha256 $(shell sha256sum $(CHECK_DEF) | cut -c1-16)

.PHONY: docs

docs: doc/trunk_table.rst integration-layout

doc/trunk_table.rst: $(CHECK_DIR)/trunk/ss.tsv $(CHECK_DIR)/trunk/ff.tsv scripts/trunk_table.py
	python3 scripts/trunk_table.py $(TRUNK_ARGUMENTS) --source "$(LAYOUT_SOURCE)" --output $@ \
	  --arrivals ss=$(CHECK_DIR)/trunk/ss.tsv ff=$(CHECK_DIR)/trunk/ff.tsv
