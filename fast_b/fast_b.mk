# The 1.2 GHz grade on base B (level hre_fast_b, release 2.3): the function
# of release 2.2 in RTL, implemented anew from synthesis to GDS and signed
# off against the clk_cfg alignment budget in its constraints
#
# The level's sources are the 1.0 design with the 1.1 read response check
# and the 2.2 EPOCH_LENGTH clamp applied, and then fast_b/core_settings.patch,
# which moves the settings into clk_core and takes toggles and decoded
# command values into the core through one flop each. Its stages are the
# Makefile's own, run with LEVEL=hre_fast_b into build/hre_fast_b, with the
# grade's settings under fast_b/config.mk and the constraints
# constraints/hre_fast_b_*.sdc.

FAST_B_NAME := hre_fast_b
FAST_B_BUILD := build/$(FAST_B_NAME)
FAST_B_SRC := $(FAST_B_BUILD)/src
FAST_B_DESIGN := $(FAST_B_BUILD)/design.json
FAST_B_CONFIG := signoff/$(FAST_B_NAME).toml
FAST_B_PATCHES := $(ECO_PATCHES) $(METAL_PATCH) fast_b/core_settings.patch
FAST_B_FUNC_SDC := constraints/$(FAST_B_NAME)_func.sdc

FAST_B_MAKE = $(MAKE) --no-print-directory LEVEL=$(FAST_B_NAME) DESIGN_JSON=$(FAST_B_DESIGN) \
  CHECK_DIR=$(FAST_B_BUILD)/checks INTEGRATION_DIR=$(FAST_B_BUILD)/integration COMMITTED_VIEWS=views/$(FAST_B_NAME) \
  BENCH_OPTIONS=+period_ns=$(FAST_PERIOD_NS)

.PHONY: fast-b-source fast-b-synth fast-b-floorplan fast-b-place fast-b-place-report fast-b-layout fast-b-all \
  fast-b-update-views fast-b-checks fast-b-signoff fast-b-equiv ci-fast-b-function ci-fast-b-flow ci-fast-b-spares \
  ci-fast-b-early

# Patched copy of the design and testbench, and the level's description
$(FAST_B_SRC)/inputs.sha256: $(FAST_B_PATCHES) $(ECO_BASE) fast/design.py FORCE
	$(call stamp,)

$(FAST_B_DESIGN): $(FAST_B_SRC)/inputs.sha256
	rm -rf $(FAST_B_SRC)/rtl $(FAST_B_SRC)/tb $(FAST_B_SRC)/design.json
	cp -r rtl tb design.json $(FAST_B_SRC)/
	for file in $(FAST_B_PATCHES); do patch -s -p1 -d $(FAST_B_SRC) < $$file || exit 1; done
	python3 fast/design.py $(FAST_B_SRC) $(FAST_B_FUNC_SDC) fast_b/config.mk > $@

fast-b-source: $(FAST_B_DESIGN)

fast-b-synth: $(FAST_B_DESIGN)
	$(FAST_B_MAKE) synth

fast-b-floorplan: $(FAST_B_DESIGN)
	$(FAST_B_MAKE) floorplan

fast-b-place: $(FAST_B_DESIGN)
	$(FAST_B_MAKE) place

fast-b-place-report: $(FAST_B_DESIGN)
	$(FAST_B_MAKE) place-report image check-floorplan

fast-b-layout: $(FAST_B_DESIGN)
	$(FAST_B_MAKE) final gds views report final-image

# One after the other, since both evaluate the same stage stamps
fast-b-all: $(FAST_B_DESIGN)
	$(FAST_B_MAKE) place-report image check-floorplan
	$(FAST_B_MAKE) final gds views report final-image

fast-b-update-views: $(FAST_B_DESIGN)
	$(FAST_B_MAKE) update-views

fast-b-checks: fast-b-all
	$(FAST_B_MAKE) checks

fast-b-equiv: $(FAST_B_DESIGN)
	$(FAST_B_MAKE) ci-equiv

# Sign-off of the level's layout, then the own checks; both run whatever
# the first gives. The checks after sign-off run one at a time (-j 1), since
# most start a make process of their own on this level's or the grade's
# stages, and two of them side by side would rewrite the same stamp.
fast-b-signoff: fast-b-all
	$(FAST_B_MAKE) ir-sources
	status=0; \
	signoff run $(FAST_B_CONFIG) -j 4 $(SIGNOFF_OPTIONS) --out build/signoff/fast_b || status=1; \
	$(FAST_B_MAKE) checks check-handoff-sdc-selftest || status=1; \
	$(MAKE) -j 1 --no-print-directory fast-b-unit fast-b-regress fast-b-gate-run fast-b-hold-buffers fast-b-hold-buffers-selftest \
	  fast-b-readiness fast-b-readiness-selftest fast-b-rail-feed-selftest fast-b-check-floorplan-selftest \
	  fast-b-integration-selftest || status=1; \
	$(MAKE) fast-b-signoff-docs || status=1; \
	exit $$status

# CI: the level's configuration on its copy, its placement and early
# sign-off
ci-fast-b-function: $(FAST_B_DESIGN)
	signoff run $(FAST_B_CONFIG) --only lock,design,bench -j $(CI_CORES) --out build/signoff/fast-b-function

ci-fast-b-flow: $(FAST_B_DESIGN)
	$(FAST_B_MAKE) place-report check-floorplan

# The spare islands of the level's placement and the readiness of the
# example fixes, with their self-tests
ci-fast-b-spares: $(FAST_B_DESIGN)
	$(FAST_B_MAKE) place
	$(FAST_B_MAKE) CHECK_DEF=$(FAST_B_BUILD)/place/place.def check-spares check-spares-selftest
	$(MAKE) --no-print-directory fast-b-readiness fast-b-readiness-selftest

ci-fast-b-early: ci-fast-b-flow
	signoff run $(FAST_B_CONFIG) --early $(FAST_B_BUILD)/place/place.def --out build/signoff/fast-b-early

# The regional gate run on the level's copy
fast-b-gate-run: $(FAST_B_DESIGN)
	$(MAKE) gate-run GATE_DESIGN=$(FAST_B_DESIGN) GATE_DIR=$(FAST_B_BUILD)/gate

.PHONY: fast-b-gate-run fast-b-docs fast-b-signoff-docs

# Generated documents of the level: trunk table, spare table, pin map and
# integration figures, and the layout picture with the spare islands framed
FAST_B_REPORT ?= build/signoff/fast_b/report.json
FAST_B_FINAL := $(FAST_B_BUILD)/final
FAST_B_MARKED_IMAGE := $(FAST_B_FINAL)/$(DESIGN_NAME)_final_spares.png

$(FAST_B_MARKED_IMAGE): $(FAST_B_FINAL)/$(DESIGN_NAME)_final.png $(FAST_B_FINAL)/$(DESIGN_NAME)_final.def \
    scripts/mark_image.py scripts/layout_image.tcl
	python3 scripts/mark_image.py strip --def $(FAST_B_FINAL)/$(DESIGN_NAME)_final.def --prefix spare_ \
	  --output $(FAST_B_FINAL)/spares_only.def
	python3 scripts/mark_image.py strip --def $(FAST_B_FINAL)/$(DESIGN_NAME)_final.def --output $(FAST_B_FINAL)/no_cells.def
	for name in spares_only no_cells; do \
	  DEF_FILE=$(FAST_B_FINAL)/$$name.def IMAGE_FILE=$$(realpath $(FAST_B_FINAL))/$$name.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit scripts/layout_image.tcl > $(FAST_B_FINAL)/$$name.log 2>&1 || exit 1; \
	done
	python3 scripts/mark_image.py mark --base $< --marked $(FAST_B_FINAL)/spares_only.png \
	  --empty $(FAST_B_FINAL)/no_cells.png --output $@

fast-b-docs: $(FAST_B_DESIGN) $(FAST_B_MARKED_IMAGE)
	$(FAST_B_MAKE) docs
	cp $(FAST_B_MARKED_IMAGE) doc/fast_b_layout.png

fast-b-signoff-docs: $(FAST_B_DESIGN)
	$(FAST_B_MAKE) SIGNOFF_REPORT=$(FAST_B_REPORT) integration-signoff

# Cone list of the crossing on the 2.1 layout under its own constraints,
# which the core settings patch answers, with the self-test of its scripts.
# It builds the 2.1 layout and is left out of make and make signoff, since
# 2.1 no longer ships.
.PHONY: fast-b-cones fast-b-cones-selftest

fast-b-cones: $(FAST_DESIGN)
	$(FAST_MAKE) crossing-cones CONES_DOC=doc/fast_b_cones.rst

fast-b-cones-selftest: $(FAST_DESIGN)
	$(FAST_MAKE) crossing-cones-selftest

# The floorplan check holds the die that the level's netlist gives at 53%
# to the band; it must fail on a band that ends below that die
.PHONY: fast-b-check-floorplan-selftest

fast-b-check-floorplan-selftest: $(FAST_B_DESIGN)
	@mkdir -p $(FAST_B_BUILD)/checks/selftest
	$(call expect_miss,$(FAST_B_MAKE) check-floorplan OUTLINE_BAND=28270-29000,\
	  $(FAST_B_BUILD)/checks/selftest/outline_band.txt,^FAIL die at 53% of the netlist)

# Hold repair by direction (review row DR-30): the hold endpoints below 0
# at placement, and the hold buffers after the tree and in the final
# layout, each by the clocks of its worst hold path at FF
FAST_B_HOLD := $(FAST_B_BUILD)/checks/hold

.PHONY: fast-b-hold-buffers

fast-b-hold-buffers: $(FAST_B_DESIGN)
	$(FAST_B_MAKE) final
	@mkdir -p $(FAST_B_HOLD)
	IN_DB=$(FAST_B_BUILD)/cts/cts.odb OUT_DEF=$(FAST_B_HOLD)/cts.def CORNERS=slow \
	  $(PNR) scripts/write_def.tcl > $(FAST_B_HOLD)/cts_def.log 2>&1 || { tail -20 $(FAST_B_HOLD)/cts_def.log; exit 1; }
	$(FAST_B_MAKE) hold-count CHECK_DEF=$(FAST_B_BUILD)/place/place.def FAST_SPEF=placement HOLD_OUT=$(FAST_B_HOLD)/place.tsv
	$(FAST_B_MAKE) hold-count CHECK_DEF=$(FAST_B_HOLD)/cts.def FAST_SPEF=placement HOLD_OUT=$(FAST_B_HOLD)/cts.tsv
	$(FAST_B_MAKE) hold-count HOLD_OUT=$(FAST_B_HOLD)/final.tsv

# The grid's rail-end check must fail on the level's floorplan without the
# feed: RAIL_END_FEED = check only reports the pieces
.PHONY: fast-b-rail-feed-selftest

fast-b-rail-feed-selftest: $(FAST_B_DESIGN)
	$(FAST_B_MAKE) synth
	@mkdir -p $(FAST_B_BUILD)/checks/selftest
	$(call expect_miss,$(FAST_B_MAKE) FLOORPLAN_DIR=$(FAST_B_BUILD)/checks/selftest/floorplan RAIL_END_FEED=check \
	  $(FAST_B_BUILD)/checks/selftest/floorplan/floorplan.odb && \
	  grep "rail pieces" $(FAST_B_BUILD)/checks/selftest/floorplan/floorplan.log,\
	  $(FAST_B_BUILD)/checks/selftest/rail_feed.txt,still fed at one end only)

# The hold count on the shift constraints, which define neither crossing
# clock, must fail
.PHONY: fast-b-hold-buffers-selftest

fast-b-hold-buffers-selftest: $(FAST_B_DESIGN)
	$(FAST_B_MAKE) final
	@mkdir -p $(FAST_B_HOLD)/selftest
	$(call expect_miss,$(FAST_B_MAKE) hold-count FUNC_SDC=constraints/$(FAST_B_NAME)_shift.sdc \
	  HOLD_OUT=$(FAST_B_HOLD)/selftest/shift.tsv,$(FAST_B_HOLD)/selftest/shift.txt,ERROR the constraints define no clock)

# The integration scripts on faulty inputs, the crossing budget among them
# (the 1.0 layout timed with the budget fails)
.PHONY: fast-b-integration-selftest

fast-b-integration-selftest: $(FAST_B_DESIGN)
	$(FAST_B_MAKE) SIGNOFF_REPORT=$(FAST_B_REPORT) integration-selftest
