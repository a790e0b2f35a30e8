# The 1.2 GHz speed grade (level hre_fast): the function of release 1.1
# implemented anew from synthesis to GDS, beside 1.0 and 1.1
#
# The grade's sources are the 1.0 design with the 1.1 change and then the
# speed patches in fast/patches applied in name order. Its stages are the
# Makefile's own, run with LEVEL=hre_fast into build/hre_fast, with the
# settings of fast/config.mk and the constraints constraints/hre_fast_*.sdc.

FAST_NAME := hre_fast
FAST_BUILD := build/$(FAST_NAME)
FAST_SRC := $(FAST_BUILD)/src
FAST_DESIGN := $(FAST_BUILD)/design.json
FAST_CONFIG := signoff/$(FAST_NAME).toml
FAST_PATCHES := $(sort $(wildcard fast/patches/*.patch))
FAST_FUNC_SDC := constraints/$(FAST_NAME)_func.sdc
FAST_PERIOD_NS := 0.8333

# The stages of the Makefile, on the grade
FAST_MAKE = $(MAKE) --no-print-directory LEVEL=$(FAST_NAME) DESIGN_JSON=$(FAST_DESIGN) \
  CHECK_DIR=$(FAST_BUILD)/checks INTEGRATION_DIR=$(FAST_BUILD)/integration COMMITTED_VIEWS=views/$(FAST_NAME) \
  BENCH_OPTIONS=+period_ns=$(FAST_PERIOD_NS)

.PHONY: fast-source fast-synth fast-floorplan fast-place fast-place-report fast-image fast-layout fast-all \
  fast-update-views fast-checks fast-signoff fast-equiv ci-fast-function ci-fast-flow ci-fast-spares ci-fast-early

# Patched copy of the design and testbench, and the grade's description
$(FAST_SRC)/inputs.sha256: $(ECO_PATCHES) $(FAST_PATCHES) $(ECO_BASE) fast/design.py FORCE
	$(call stamp,)

$(FAST_DESIGN): $(FAST_SRC)/inputs.sha256
	rm -rf $(FAST_SRC)/rtl $(FAST_SRC)/tb $(FAST_SRC)/design.json
	cp -r rtl tb design.json $(FAST_SRC)/
	for file in $(ECO_PATCHES) $(FAST_PATCHES); do patch -s -p1 -d $(FAST_SRC) < $$file || exit 1; done
	python3 fast/design.py $(FAST_SRC) $(FAST_FUNC_SDC) > $@

fast-source: $(FAST_DESIGN)

fast-synth: $(FAST_DESIGN)
	$(FAST_MAKE) synth

fast-floorplan: $(FAST_DESIGN)
	$(FAST_MAKE) floorplan

fast-place: $(FAST_DESIGN)
	$(FAST_MAKE) place

fast-place-report: $(FAST_DESIGN)
	$(FAST_MAKE) place-report image check-floorplan

fast-layout: $(FAST_DESIGN)
	$(FAST_MAKE) final gds views report final-image

# One after the other: side by side, the two would write the same stage
# stamps at once
fast-all: $(FAST_DESIGN)
	$(FAST_MAKE) place-report image check-floorplan
	$(FAST_MAKE) final gds views report final-image

fast-update-views: $(FAST_DESIGN)
	$(FAST_MAKE) update-views

fast-checks: fast-all
	$(FAST_MAKE) checks

fast-equiv: $(FAST_DESIGN)
	$(FAST_MAKE) ci-equiv

# Sign-off of the grade's layout, then the own checks; both run whatever
# the first gives
fast-signoff: fast-all
	$(FAST_MAKE) ir-sources
	status=0; \
	signoff run $(FAST_CONFIG) -j 4 --out build/signoff/fast || status=1; \
	$(FAST_MAKE) checks || status=1; \
	$(MAKE) fast-signoff-docs || status=1; \
	exit $$status

# CI: the grade's configuration on its copy, and its placement
ci-fast-function: $(FAST_DESIGN)
	signoff run $(FAST_CONFIG) --only lock,design,bench -j $(CI_CORES) --out build/signoff/fast-function

ci-fast-flow: $(FAST_DESIGN)
	$(FAST_MAKE) place-report check-floorplan

# The spare islands of the grade's placement and the readiness of the
# example fixes, with their self-tests
ci-fast-spares: $(FAST_DESIGN)
	$(FAST_MAKE) place
	$(FAST_MAKE) CHECK_DEF=$(FAST_BUILD)/place/place.def check-spares check-spares-selftest
	$(MAKE) --no-print-directory fast-readiness fast-readiness-selftest

ci-fast-early: ci-fast-flow
	signoff run $(FAST_CONFIG) --early $(FAST_BUILD)/place/place.def --out build/signoff/fast-early

# Generated documents of the grade: trunk table, pin map and integration
# figures, and the layout picture. The sign-off figures come from the
# sign-off report named by FAST_REPORT.
FAST_REPORT ?= build/signoff/fast/report.json

.PHONY: fast-docs fast-signoff-docs

# Layout picture with the spare islands framed: the cells that differ
# between pictures of the DEF with only its spares and with no cells
FAST_FINAL := $(FAST_BUILD)/final
FAST_MARKED_IMAGE := $(FAST_FINAL)/$(DESIGN_NAME)_final_spares.png

$(FAST_MARKED_IMAGE): $(FAST_FINAL)/$(DESIGN_NAME)_final.png $(FAST_FINAL)/$(DESIGN_NAME)_final.def \
    scripts/mark_image.py scripts/layout_image.tcl
	python3 scripts/mark_image.py strip --def $(FAST_FINAL)/$(DESIGN_NAME)_final.def --prefix spare_ \
	  --output $(FAST_FINAL)/spares_only.def
	python3 scripts/mark_image.py strip --def $(FAST_FINAL)/$(DESIGN_NAME)_final.def --output $(FAST_FINAL)/no_cells.def
	for name in spares_only no_cells; do \
	  DEF_FILE=$(FAST_FINAL)/$$name.def IMAGE_FILE=$$(realpath $(FAST_FINAL))/$$name.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit scripts/layout_image.tcl > $(FAST_FINAL)/$$name.log 2>&1 || exit 1; \
	done
	python3 scripts/mark_image.py mark --base $< --marked $(FAST_FINAL)/spares_only.png \
	  --empty $(FAST_FINAL)/no_cells.png --output $@

fast-docs: $(FAST_DESIGN) $(FAST_MARKED_IMAGE)
	$(FAST_MAKE) docs
	cp $(FAST_MARKED_IMAGE) doc/fast_layout.png

fast-signoff-docs: $(FAST_DESIGN)
	$(FAST_MAKE) SIGNOFF_REPORT=$(FAST_REPORT) integration-signoff

# Readiness of the grade for metal-only fixes: each example fix in
# fast/readiness against the spares within 20 um of the cells it changes,
# on the placed netlist. The self-test asks 50 AND2 of the islands beside
# EPOCH_LENGTH, which hold far fewer.
FAST_READINESS := $(sort $(wildcard fast/readiness/*.txt))
READINESS = python3 scripts/spare_readiness.py --def $(FAST_BUILD)/place/place.def --lef $(CHECK_LEFS) --radius 20

.PHONY: fast-readiness fast-readiness-selftest

fast-readiness: $(FAST_DESIGN)
	$(FAST_MAKE) place
	@mkdir -p $(FAST_BUILD)/checks
	$(READINESS) $(FAST_READINESS) --rst $(FAST_BUILD)/checks/readiness.rst | tee $(FAST_BUILD)/checks/readiness.txt

fast-readiness-selftest: $(FAST_DESIGN)
	$(FAST_MAKE) place
	@mkdir -p $(FAST_BUILD)/checks/selftest
	printf '%s\n' 'fix fifty AND2 beside EPOCH_LENGTH' 'site register' 'cells u_config.epoch_length_q[*' \
	  'need and2 50 more than the islands there hold' > $(FAST_BUILD)/checks/selftest/too_many_and2.txt
	$(call expect_miss,$(READINESS) $(FAST_BUILD)/checks/selftest/too_many_and2.txt,\
	  $(FAST_BUILD)/checks/selftest/readiness.txt,does not fit)
