# Generated parts of the integration notes, from the final layout and the
# last sign-off run

INTEGRATION_DIR ?= build/integration
INTEGRATION_SDC := constraints/$(SDC_LEVEL)_func.sdc
ABSTRACT_LEF ?= build/$(LEVEL)/views/$(DESIGN_NAME).lef
SIGNOFF_REPORT ?= build/signoff/full/report.json
IDLE_POWER_LOG ?= $(CHECK_DIR)/power/power.log
INTEGRATION_LIMITS := signoff/$(LEVEL).limits.toml

# The figures name the layout by LAYOUT_SOURCE (scripts/docs.mk)
INTEGRATION_DOCS := $(DOC_PREFIX)integration_pins.rst $(DOC_PREFIX)integration_figures.rst
SIGNOFF_DOCS := $(DOC_PREFIX)integration_signoff.rst

.PHONY: integration-notes integration-layout integration-signoff integration-selftest

integration-notes: integration-layout integration-signoff

integration-layout: $(INTEGRATION_DOCS)

integration-signoff: $(SIGNOFF_DOCS)

# Pin map
$(DOC_PREFIX)integration_pins.rst: $(CHECK_DEF) $(CHECK_NETLIST) scripts/pin_map.py FORCE
	python3 scripts/pin_map.py --def $(CHECK_DEF) --netlist $(CHECK_NETLIST) --source "$(LAYOUT_SOURCE)" --output $@

# Worst crossing slacks between clk_core and clk_cfg, by corner
$(INTEGRATION_DIR)/crossings/%.tsv: $(CHECK_DEF) $(CHECK_SPEF) $(INTEGRATION_SDC) scripts/crossing_slack.tcl \
    scripts/load_layout.tcl
	@mkdir -p $(@D)
	OUTPUT=$@ $(call layout_session,scripts/crossing_slack.tcl,func,$*,$(INTEGRATION_SDC)) > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; rm -f $@; exit 1; }

# Clock insertion at SS, TT and FF, the alignment window, chains, abstract.
# A level whose constraints add the clk_cfg alignment budget to the
# crossings' uncertainty names it in CROSSING_BUDGET_PS, and its crossings
# are then judged beyond the budget at SS, TT and FF.
CROSSING_BUDGET_PS ?=
CROSSING_CORNERS ?= ss ff
FIGURE_ARRIVALS = $(foreach corner,ss tt ff,$(CHECK_DIR)/trunk/$(corner).tsv)
FIGURE_CROSSINGS = $(foreach corner,$(CROSSING_CORNERS),$(INTEGRATION_DIR)/crossings/$(corner).tsv)
FIGURE_ARGUMENTS = --def $(CHECK_DEF) --lef $(CHECK_LEFS) --abstract $(ABSTRACT_LEF) --chains $(SCAN_CHAINS)
CROSSING_FILES = $(foreach corner,$(CROSSING_CORNERS),$(corner)=$(INTEGRATION_DIR)/crossings/$(corner).tsv)
BUDGET_ARGUMENT = $(if $(strip $(CROSSING_BUDGET_PS)),--budget-ps $(strip $(CROSSING_BUDGET_PS)))

$(DOC_PREFIX)integration_figures.rst: $(FIGURE_ARRIVALS) $(FIGURE_CROSSINGS) $(ABSTRACT_LEF) scripts/integration_figures.py FORCE
	python3 scripts/integration_figures.py $(FIGURE_ARGUMENTS) --source "$(LAYOUT_SOURCE)" --output $@ \
	  --arrivals $(foreach corner,ss tt ff,$(corner)=$(CHECK_DIR)/trunk/$(corner).tsv) \
	  --crossings $(CROSSING_FILES) $(BUDGET_ARGUMENT)

# Supply feed, static IR drop and power, from the last sign-off run on this
# layout and the idle power check of make checks
SIGNOFF_ARGUMENTS = --def $(CHECK_DEF) --sources $(IR_SOURCES) --report $(SIGNOFF_REPORT) \
  --idle-log $(IDLE_POWER_LOG) --limits $(INTEGRATION_LIMITS)

$(DOC_PREFIX)integration_signoff.rst: $(CHECK_DEF) $(IR_SOURCES) scripts/signoff_figures.py FORCE
	python3 scripts/signoff_figures.py $(SIGNOFF_ARGUMENTS) --source "$(LAYOUT_SOURCE)" --output $@

# Each script on a faulty input: a DEF without req_valid, the shift
# constraints (which define neither crossing clock), a crossing table
# without its hold row into clk_cfg, and a sign-off report of another DEF
SELFTEST_DIR = $(INTEGRATION_DIR)/selftest

integration-selftest: $(CHECK_DEF) $(CHECK_NETLIST) $(FIGURE_ARRIVALS) $(FIGURE_CROSSINGS) $(ABSTRACT_LEF)
	@mkdir -p $(SELFTEST_DIR)
	python3 scripts/integration_faults.py drop-pin $(CHECK_DEF) req_valid $(SELFTEST_DIR)/no_pin.def
	$(call expect_miss,python3 scripts/pin_map.py --def $(SELFTEST_DIR)/no_pin.def --netlist $(CHECK_NETLIST) \
	  --source "$(LAYOUT_SOURCE)" --output $(SELFTEST_DIR)/pins.rst,$(SELFTEST_DIR)/pins.txt,^FAIL port req_valid)
	$(call expect_miss,OUTPUT=$(SELFTEST_DIR)/shift.tsv \
	  $(call layout_session,scripts/crossing_slack.tcl,func,ss,constraints/$(SDC_LEVEL)_shift.sdc),\
	  $(SELFTEST_DIR)/crossings.txt,^ERROR the constraints define no clock)
	python3 scripts/integration_faults.py drop-row $(INTEGRATION_DIR)/crossings/ff.tsv clk_core clk_cfg hold \
	  $(SELFTEST_DIR)/no_hold.tsv
	$(call expect_miss,python3 scripts/integration_figures.py $(FIGURE_ARGUMENTS) --source "$(LAYOUT_SOURCE)" \
	  --output $(SELFTEST_DIR)/figures.rst --arrivals $(foreach corner,ss tt ff,$(corner)=$(CHECK_DIR)/trunk/$(corner).tsv) \
	  --crossings $(subst ff=$(INTEGRATION_DIR)/crossings/ff.tsv,ff=$(SELFTEST_DIR)/no_hold.tsv,$(CROSSING_FILES)) \
	  $(BUDGET_ARGUMENT),$(SELFTEST_DIR)/figures.txt,^ERROR .*no hold slack from clk_core to clk_cfg)
	python3 scripts/integration_faults.py stale-report $(SIGNOFF_REPORT) $(CHECK_DEF) $(SELFTEST_DIR)/stale_report.json
	$(call expect_miss,python3 scripts/signoff_figures.py $(subst $(SIGNOFF_REPORT),$(SELFTEST_DIR)/stale_report.json,\
	  $(SIGNOFF_ARGUMENTS)) --source "$(LAYOUT_SOURCE)" --output $(SELFTEST_DIR)/signoff.rst,\
	  $(SELFTEST_DIR)/signoff.txt,^ERROR .* judged the DEF sha256)

# The budget check on a layout that misses the budget: the 1.0 layout timed
# with its constraints raised by the budget once more, so that each crossing
# must keep twice the budget. The same tables without TT, and an SS table
# timed with the constraints lowered by the budget (the crossings' jitter
# alone), must stop it without a judgement.
BUDGET_MISS_DEF ?= build/hre/final/$(DESIGN_NAME)_final.def
BUDGET_MISS_SPEF ?= build/hre/final/$(DESIGN_NAME)_final.spef
BUDGET_MISS_SDC ?= constraints/hre_func.sdc
BUDGET_SELFTEST_DIR = $(SELFTEST_DIR)/budget_$(strip $(CROSSING_BUDGET_PS))

# The timing session of checks.mk on the layout that misses the budget
# $(1): corner, $(2): constraints
budget_miss_session = MODE=func CORNER=$(1) LIB_FILES="$(LIBS_$(1))" DEF_FILE=$(BUDGET_MISS_DEF) SDC_FILE=$(2) \
  PARASITICS=$(BUDGET_MISS_SPEF) $(OPENROAD) -exit -threads $(CHECK_THREADS) scripts/crossing_slack.tcl

BUDGET_MISS_INPUTS = $(BUDGET_MISS_DEF) $(BUDGET_MISS_SPEF) scripts/crossing_slack.tcl scripts/load_layout.tcl
BUDGET_MISS_TABLES = $(foreach corner,ss tt ff,$(BUDGET_SELFTEST_DIR)/raised_$(corner).tsv)

$(BUDGET_SELFTEST_DIR)/raised.sdc: $(BUDGET_MISS_SDC) scripts/integration_faults.py
	@mkdir -p $(@D)
	python3 scripts/integration_faults.py raise-uncertainty $< $(CROSSING_BUDGET_PS) $@

$(BUDGET_SELFTEST_DIR)/lowered.sdc: $(BUDGET_MISS_SDC) scripts/integration_faults.py
	@mkdir -p $(@D)
	python3 scripts/integration_faults.py raise-uncertainty $< -$(strip $(CROSSING_BUDGET_PS)) $@

$(BUDGET_SELFTEST_DIR)/raised_%.tsv: $(BUDGET_SELFTEST_DIR)/raised.sdc $(BUDGET_MISS_INPUTS)
	OUTPUT=$@ $(call budget_miss_session,$*,$<) > $(@D)/raised_$*.log 2>&1 \
	  || { tail -20 $(@D)/raised_$*.log; rm -f $@; exit 1; }

$(BUDGET_SELFTEST_DIR)/plain_%.tsv: $(BUDGET_SELFTEST_DIR)/lowered.sdc $(BUDGET_MISS_INPUTS)
	OUTPUT=$@ $(call budget_miss_session,$*,$<) > $(@D)/plain_$*.log 2>&1 \
	  || { tail -20 $(@D)/plain_$*.log; rm -f $@; exit 1; }

BUDGET_FIGURES = python3 scripts/integration_figures.py $(FIGURE_ARGUMENTS) --source "$(LAYOUT_SOURCE)" \
  --output $(BUDGET_SELFTEST_DIR)/figures.rst --arrivals $(foreach corner,ss tt ff,$(corner)=$(CHECK_DIR)/trunk/$(corner).tsv) \
  --budget-ps $(CROSSING_BUDGET_PS) --crossings

.PHONY: integration-budget-selftest

ifneq ($(strip $(CROSSING_BUDGET_PS)),)
integration-selftest: integration-budget-selftest

integration-budget-selftest: $(CHECK_DEF) $(FIGURE_ARRIVALS) $(ABSTRACT_LEF) $(BUDGET_MISS_TABLES) \
    $(BUDGET_SELFTEST_DIR)/plain_ss.tsv
	$(call expect_miss,$(BUDGET_FIGURES) $(foreach corner,ss tt ff,$(corner)=$(BUDGET_SELFTEST_DIR)/raised_$(corner).tsv),\
	  $(BUDGET_SELFTEST_DIR)/miss.txt,^FAIL (SS|TT|FF) (setup|hold) from clk_c[a-z]* to clk_c[a-z]* is -[0-9.]* ps beyond the budget)
	$(call expect_miss,$(BUDGET_FIGURES) $(foreach corner,ss ff,$(corner)=$(BUDGET_SELFTEST_DIR)/raised_$(corner).tsv),\
	  $(BUDGET_SELFTEST_DIR)/no_tt.txt,^ERROR no file for the corners tt)
	$(call expect_miss,$(BUDGET_FIGURES) ss=$(BUDGET_SELFTEST_DIR)/plain_ss.tsv \
	  $(foreach corner,tt ff,$(corner)=$(BUDGET_SELFTEST_DIR)/raised_$(corner).tsv),\
	  $(BUDGET_SELFTEST_DIR)/no_budget.txt,^ERROR .* less than the budget)
else
integration-budget-selftest:
	@echo "ERROR level $(LEVEL) sets no CROSSING_BUDGET_PS"; exit 2
endif
