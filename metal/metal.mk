# Release 2.2: the EPOCH_LENGTH clamp in metal and vias alone, with the
# spares of 2.1 (level hre_metal)
#
# The grade's stages stay as they are, so that make still builds 2.1. The
# patched copy is the grade's with eco/epoch_clamp.patch on top; its
# synthesis is the netlist that equivalence compares with, and its layout
# is the routed 2.1 database with the spares reconnected.

METAL_NAME := hre_metal
METAL_BUILD := build/$(METAL_NAME)
METAL_SRC := $(METAL_BUILD)/src
METAL_DESIGN := $(METAL_BUILD)/design.json
METAL_CONFIG := signoff/$(METAL_NAME).toml
METAL_PATCH := eco/epoch_clamp.patch

METAL_MAKE = $(MAKE) --no-print-directory LEVEL=$(METAL_NAME) DESIGN_JSON=$(METAL_DESIGN) \
  CHECK_DIR=$(METAL_BUILD)/checks INTEGRATION_DIR=$(METAL_BUILD)/integration COMMITTED_VIEWS=views/$(METAL_NAME) \
  BENCH_OPTIONS=+period_ns=$(FAST_PERIOD_NS)

.PHONY: metal-source metal-synth metal-edit metal-layout metal-all

# Patched copy of the design and testbench, and its description
$(METAL_SRC)/inputs.sha256: $(ECO_PATCHES) $(METAL_PATCH) $(ECO_BASE) fast/design.py FORCE
	$(call stamp,)

$(METAL_DESIGN): $(METAL_SRC)/inputs.sha256
	rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/design.json
	cp -r rtl tb design.json $(METAL_SRC)/
	for file in $(ECO_PATCHES) $(METAL_PATCH); do patch -s -p1 -d $(METAL_SRC) < $$file || exit 1; done
	python3 fast/design.py $(METAL_SRC) $(FAST_FUNC_SDC) > $@

metal-source: $(METAL_DESIGN)

metal-synth: $(METAL_DESIGN)
	$(METAL_MAKE) synth

metal-edit: $(METAL_DESIGN) fast-layout
	$(METAL_MAKE) fix-edit

METAL_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["files"]))')
METAL_SYNTH_DIR := $(METAL_BUILD)/synth

# Synthesis netlist of the release: the grade's, with the clamp added in
# the cells and names of the used spares. Sign-off's equivalence compares
# the layout with it. Against the clamped RTL synthesized anew it leaves 16
# registers of the cold list's count columns undecided, since the two
# syntheses differ in structure there.
FAST_SYNTH_NETLIST := $(FAST_BUILD)/synth/$(DESIGN_NAME)_synth.v
METAL_FIX_SYNTH := $(METAL_BUILD)/fix_synth/$(DESIGN_NAME)_synth.v

$(METAL_FIX_SYNTH): $(FAST_SYNTH_NETLIST) metal/used_spares.txt metal/synth_netlist.py
	@mkdir -p $(@D)
	python3 metal/synth_netlist.py --start $(FAST_SYNTH_NETLIST) --used metal/used_spares.txt --output $@

metal-fix-synth: fast-synth
	$(MAKE) --no-print-directory $(METAL_FIX_SYNTH)

# Equivalence with the clamped RTL: of the release's synthesis netlist and
# of the clamped RTL synthesized anew (both in CI), and of the edited
# database's netlist
metal-equiv: metal-fix-synth metal-synth
	$(call run_equiv,$(METAL_BUILD)/equiv,$(METAL_FIX_SYNTH),$(METAL_RTL_FILES),$(FAST_BUILD)/synth/stages)
	$(call run_equiv,$(METAL_BUILD)/equiv_anew,$(METAL_SYNTH_DIR)/$(DESIGN_NAME)_synth.v,$(METAL_RTL_FILES),$(METAL_SYNTH_DIR)/stages)

metal-equiv-edit: metal-synth metal-edit
	$(call run_equiv,$(METAL_BUILD)/equiv_edit,$(METAL_BUILD)/fix/edit/patched.v,$(METAL_RTL_FILES),$(METAL_SYNTH_DIR)/stages)

.PHONY: metal-fix-synth metal-equiv metal-equiv-edit

# The config unit bench of the patched copy, which models the clamp
METAL_UNIT_DIR := $(METAL_BUILD)/unit
METAL_UNIT_RUNS := $(foreach seed,$(UNIT_SEEDS),$(METAL_UNIT_DIR)/config_$(seed).pass)

.PHONY: metal-unit metal-gate-run

metal-unit: $(METAL_UNIT_RUNS)

$(METAL_UNIT_DIR)/config.f: $(METAL_DESIGN)
	@mkdir -p $(@D)
	sed -e 's|^rtl/|$(METAL_SRC)/rtl/|' -e 's|^tb/unit/|$(METAL_SRC)/tb/unit/|' $(METAL_SRC)/tb/unit/hre_config_tb.f > $@

$(METAL_UNIT_DIR)/config_%.pass: $(METAL_UNIT_DIR)/config.f FORCE
	@rm -f $@
	@$(call simulate_root,$<,hre_config_tb,$*,) > $(METAL_UNIT_DIR)/config_$*.log 2>&1; \
	  status=$$?; last=$$(tail -1 $(METAL_UNIT_DIR)/config_$*.log); echo "config_$* $$last"; \
	  if [ $$status -ne 0 ] || [ "$${last%% *}" != PASS ]; then tail -20 $(METAL_UNIT_DIR)/config_$*.log; exit 1; fi
	@touch $@

# The regional gate run on the patched copy
metal-gate-run: $(METAL_DESIGN)
	$(MAKE) gate-run GATE_DESIGN=$(METAL_DESIGN) GATE_DIR=$(METAL_BUILD)/gate

# Layout: the fix on the routed 2.1 database, then the Makefile's final
# stages
metal-layout: $(METAL_DESIGN) fast-layout
	$(METAL_MAKE) final gds views report final-image

# One step after the other: run side by side, the grade's synthesis and
# layout would write the same stage stamps at once
metal-all: $(METAL_DESIGN)
	$(MAKE) --no-print-directory fast-layout
	$(METAL_MAKE) synth
	$(MAKE) --no-print-directory $(METAL_FIX_SYNTH)
	$(METAL_MAKE) final gds views report final-image

metal-update-views: metal-all
	$(METAL_MAKE) update-views

metal-checks: metal-all
	$(METAL_MAKE) checks

.PHONY: metal-update-views metal-checks metal-signoff ci-metal-function ci-metal-spares

# Sign-off of the fixed layout, then the own checks; both run whatever the
# first gives
metal-signoff: metal-all
	$(METAL_MAKE) ir-sources
	status=0; \
	signoff run $(METAL_CONFIG) -j 4 --out build/signoff/metal || status=1; \
	$(METAL_MAKE) checks || status=1; \
	$(MAKE) metal-fix-checks metal-unit metal-gate-run || status=1; \
	$(MAKE) metal-signoff-docs || status=1; \
	exit $$status

# CI: the configuration on the patched copy
ci-metal-function: $(METAL_DESIGN)
	signoff run $(METAL_CONFIG) --only lock,design,bench -j $(CI_CORES) --out build/signoff/metal-function

# The fix's own checks on its layout: wiring and masks against 2.1, each
# with its self-test, and the readiness of the two other example fixes on
# the spares that are left. Its self-test asks for the clamp again, whose
# cells are now taken.
METAL_FINAL_DEF := $(METAL_BUILD)/final/$(DESIGN_NAME)_final.def
METAL_READINESS = python3 scripts/spare_readiness.py --def $(METAL_FINAL_DEF) --lef $(CHECK_LEFS) --radius 20 \
  --used metal/used_spares.txt

.PHONY: metal-fix-checks metal-readiness metal-readiness-selftest metal-docs

metal-fix-checks: metal-all
	$(METAL_MAKE) fix-wiring fix-wiring-selftest fix-masks fix-masks-selftest
	$(MAKE) --no-print-directory metal-readiness metal-readiness-selftest

metal-readiness: metal-all
	@mkdir -p $(METAL_BUILD)/checks
	$(METAL_READINESS) fast/readiness/gate_enable_term.txt fast/readiness/sticky_status.txt \
	  --rst $(METAL_BUILD)/checks/readiness.rst | tee $(METAL_BUILD)/checks/readiness.txt

metal-readiness-selftest: metal-all
	@mkdir -p $(METAL_BUILD)/checks/selftest
	$(call expect_miss,$(METAL_READINESS) fast/readiness/epoch_clamp.txt,\
	  $(METAL_BUILD)/checks/selftest/readiness.txt,does not fit)

# Generated documents of release 2.2: trunk table, pin map, integration
# figures and spare table, and pictures of the layout with the fix's cells
# and wires framed, whole and around the fix
METAL_FINAL := $(METAL_BUILD)/final
METAL_PICTURES := $(METAL_BUILD)/pictures
FIX_AREA := 62 147 77 175
FIX_RESOLUTION := 0.02
METAL_PICTURE = DEF_FILE=$(1) IMAGE_FILE=$$(realpath $(METAL_PICTURES))/$(2).png QT_QPA_PLATFORM=offscreen $(3) \
  openroad -exit scripts/layout_image.tcl > $(METAL_PICTURES)/$(2).log 2>&1 || { tail -5 $(METAL_PICTURES)/$(2).log; exit 1; }

$(METAL_PICTURES)/fix_only.def: $(METAL_FINAL_DEF) metal/used_spares.txt scripts/mark_image.py
	@mkdir -p $(@D)
	awk '$$1 == "spare" { print $$2 }' metal/used_spares.txt > $(@D)/fix_cells.txt
	python3 scripts/mark_image.py strip --def $(METAL_FINAL_DEF) --cells $(@D)/fix_cells.txt \
	  --nets $(METAL_BUILD)/fix/edit/changed_nets.txt --output $@
	python3 scripts/mark_image.py strip --def $(METAL_FINAL_DEF) --output $(@D)/no_cells.def

$(METAL_PICTURES)/layout.png $(METAL_PICTURES)/detail.png: $(METAL_PICTURES)/fix_only.def scripts/layout_image.tcl
	$(call METAL_PICTURE,$(METAL_FINAL_DEF),whole,)
	$(call METAL_PICTURE,$(METAL_PICTURES)/fix_only.def,whole_fix,)
	$(call METAL_PICTURE,$(METAL_PICTURES)/no_cells.def,whole_empty,)
	python3 scripts/mark_image.py mark --base $(METAL_PICTURES)/whole.png --marked $(METAL_PICTURES)/whole_fix.png \
	  --empty $(METAL_PICTURES)/whole_empty.png --output $(METAL_PICTURES)/layout.png
	$(call METAL_PICTURE,$(METAL_FINAL_DEF),zoom,IMAGE_AREA="$(FIX_AREA)" IMAGE_RESOLUTION=$(FIX_RESOLUTION))
	$(call METAL_PICTURE,$(METAL_PICTURES)/fix_only.def,zoom_fix,IMAGE_AREA="$(FIX_AREA)" IMAGE_RESOLUTION=$(FIX_RESOLUTION))
	$(call METAL_PICTURE,$(METAL_PICTURES)/no_cells.def,zoom_empty,IMAGE_AREA="$(FIX_AREA)" IMAGE_RESOLUTION=$(FIX_RESOLUTION))
	python3 scripts/mark_image.py overlay --base $(METAL_PICTURES)/zoom.png --marked $(METAL_PICTURES)/zoom_fix.png \
	  --empty $(METAL_PICTURES)/zoom_empty.png --output $(METAL_PICTURES)/detail.png

metal-docs: metal-all $(METAL_PICTURES)/layout.png
	$(METAL_MAKE) docs fix-masks
	cp $(METAL_BUILD)/fix/masks.rst doc/metal_masks.rst
	cp $(METAL_PICTURES)/layout.png doc/metal_layout.png
	cp $(METAL_PICTURES)/detail.png doc/metal_fix_detail.png

# CI: the used spares mapped onto the placed 2.1 netlist, whose D nets and
# ties are those of the routed one, checked against the used-spare file
# with its self-tests
ci-metal-spares: $(METAL_DESIGN)
	$(FAST_MAKE) place
	$(METAL_MAKE) START_DB=$(FAST_BUILD)/place/place.odb FIX_DIR=$(METAL_BUILD)/ci fix-edit
	$(METAL_MAKE) CHECK_DIR=$(METAL_BUILD)/ci/checks CHECK_DEF=$(METAL_BUILD)/ci/edit/patched.def \
	  check-spares check-spares-selftest check-spares-tie-selftest check-spares-used-selftest

# Sign-off figures of the integration notes, from the report named by
# METAL_REPORT
METAL_REPORT ?= build/signoff/metal/report.json

.PHONY: metal-signoff-docs

metal-signoff-docs: $(METAL_DESIGN)
	$(METAL_MAKE) SIGNOFF_REPORT=$(METAL_REPORT) integration-signoff
