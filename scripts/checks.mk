# The project's own checks of the targets that sign-off does not measure

include tools/checks.mk

CHECK_DIR := build/checks
FINAL_DIR := build/$(LEVEL)/final

# Layout under check, the final one unless named on the command line
CHECK_DEF ?= $(FINAL_DIR)/$(DESIGN_NAME)_final.def
CHECK_NETLIST ?= $(FINAL_DIR)/$(DESIGN_NAME)_final.v

# Extracted parasitics by corner. ASAP7 has one set of extraction rules, so
# one file serves every corner. The word "placement" instead estimates them
# from placement, for a layout that has no routing yet; every figure is
# then marked as an estimate.
CHECK_SPEF ?= $(FINAL_DIR)/$(DESIGN_NAME)_final.spef
SLOW_SPEF ?= $(CHECK_SPEF)
FAST_SPEF ?= $(CHECK_SPEF)
TYPICAL_SPEF ?= $(CHECK_SPEF)

# Limits of the specification
SLVT_LIMIT_PCT := 32
GATED_LEAST_PCT := 85
INSERTION_LIMIT_PS := 350
SKEW_LIMIT_PS := 80
IDLE_LIMIT_PCT := 18

# IR feed: a 16 um pad length of each M9 strap, with a point every 2 um
FEED_LAYER := M9
FEED_PAD_UM := 16
FEED_POINT_UM := 2
FEED_PITCH_UM := 50
IR_SOURCES ?= signoff/$(LEVEL)_sources.toml

# Power is judged only where activity reaches as many pins as sign-off asks
LEAST_ANNOTATED_PCT := 95

# Spare-cell islands, on a level that has them (SPARES = 1 in its settings):
# reach from every standard cell, islands in each region and near the
# EPOCH_LENGTH register
SPARES ?=
SPARE_REACH_UM := 20
SPARE_LEAST_ISLANDS := 3
SPARE_NEAR_REGISTER := 6
SPARE_REGISTER := u_config.epoch_length_q

CHECK_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
TYPICAL_LIB_FILES = $(call corner_libs,RVT,TT) $(call corner_libs,LVT,TT) $(call corner_libs,SLVT,TT)
LIBS_ss = $(SLOW_LIB_FILES) $(ADDITIONAL_LIBS)
LIBS_ff = $(FAST_LIB_FILES) $(ADDITIONAL_LIBS)
LIBS_tt = $(TYPICAL_LIB_FILES) $(ADDITIONAL_LIBS)
SPEF_ss = $(SLOW_SPEF)
SPEF_ff = $(FAST_SPEF)
SPEF_tt = $(TYPICAL_SPEF)

OPENROAD ?= openroad
CHECK_THREADS ?= 4
SIM_SEED ?= 1
XCHECK_SEEDS ?= 1 2 3
SCAN_CHAINS = $(shell echo $$(($(SCAN_CHAINS_CORE) + $(SCAN_CHAINS_CFG))))

# One timing session on the layout
# $(1): script, $(2): mode, $(3): corner, $(4): constraints
layout_session = MODE=$(strip $(2)) CORNER=$(strip $(3)) LIB_FILES="$(LIBS_$(strip $(3)))" DEF_FILE=$(CHECK_DEF) \
  SDC_FILE=$(strip $(4)) PARASITICS=$(SPEF_$(strip $(3))) $(OPENROAD) -exit -threads $(CHECK_THREADS) $(1)

# Result lines of a check's log
RESULT_LINES = ^(FIGURE|PASS|FAIL|ERROR|NOTE|note|over)[ :]

# A self-test runs a check on a faulty input, which must fail on a miss
# rather than stop without a judgement.
# $(1): command, $(2): log, $(3): pattern that the miss prints
define expect_miss
	@if ( $(1) ) > $(2) 2>&1; then cat $(2); echo "self-test: the check passed a faulty input"; exit 1; fi
	@grep -E "$(3)" $(2) | head -5 || { tail -20 $(2); echo "self-test: the check failed without judging"; exit 1; }
	@echo "self-test: the check failed on its faulty input, as it must"
endef

.PHONY: checks checks-selftest check-slvt check-slvt-selftest check-gating check-gating-selftest \
  check-trunk check-trunk-selftest check-clock-slew check-clock-slew-selftest check-idle-power \
  check-idle-power-selftest ir-sources check-ir-sources check-ir-sources-selftest check-xcheck \
  check-xcheck-selftest check-scan check-scan-selftest check-views check-views-selftest \
  check-handoff-sdc check-handoff-sdc-selftest

checks: check-slvt check-gating check-trunk check-clock-slew check-idle-power check-ir-sources \
  check-xcheck check-scan check-views check-handoff-sdc

checks-selftest: check-slvt-selftest check-gating-selftest check-trunk-selftest \
  check-clock-slew-selftest check-idle-power-selftest check-ir-sources-selftest \
  check-xcheck-selftest check-scan-selftest check-views-selftest check-handoff-sdc-selftest

ifeq ($(strip $(SPARES)),1)
.PHONY: check-spares check-spares-selftest check-spares-tie-selftest
checks: check-spares
checks-selftest: check-spares-selftest check-spares-tie-selftest
ifneq ($(strip $(USED_SPARES)),)
.PHONY: check-spares-used-selftest
checks-selftest: check-spares-used-selftest
endif
endif

FORCE:

# SLVT share of the standard cells
check-slvt: $(CHECK_DEF)
	@mkdir -p $(CHECK_DIR)
	python3 scripts/check_slvt.py --def $(CHECK_DEF) --lef $(CHECK_LEFS) --limit $(SLVT_LIMIT_PCT) \
	  | tee $(CHECK_DIR)/slvt.txt

check-slvt-selftest: $(CHECK_DEF)
	@mkdir -p $(CHECK_DIR)/selftest
	python3 scripts/selftest_inputs.py all-slvt $(CHECK_DEF) $(CHECK_DIR)/selftest/all_slvt.def
	$(call expect_miss,python3 scripts/check_slvt.py --def $(CHECK_DIR)/selftest/all_slvt.def \
	  --lef $(CHECK_LEFS) --limit $(SLVT_LIMIT_PCT),$(CHECK_DIR)/selftest/slvt.txt,^FAIL)

# Flops behind a regional gate
check-gating: $(CHECK_DEF)
	@mkdir -p $(CHECK_DIR)
	python3 scripts/check_gating.py --def $(CHECK_DEF) --lef $(CHECK_LEFS) --limit $(GATED_LEAST_PCT) \
	  | tee $(CHECK_DIR)/gating.txt

# The lists region holds over half of the flops, so taking its gate away
# must bring the share under the limit.
check-gating-selftest: $(CHECK_DEF)
	@mkdir -p $(CHECK_DIR)/selftest
	python3 scripts/selftest_inputs.py ungate --region lists $(CHECK_DEF) $(CHECK_DIR)/selftest/ungated.def
	$(call expect_miss,python3 scripts/check_gating.py --def $(CHECK_DIR)/selftest/ungated.def \
	  --lef $(CHECK_LEFS) --limit $(GATED_LEAST_PCT),$(CHECK_DIR)/selftest/gating.txt,^FAIL)

# Trunk table: clock arrivals at SS and FF in mode func
$(CHECK_DIR)/trunk/%.tsv: $(CHECK_DEF) FORCE
	@mkdir -p $(@D)
	OUTPUT=$@ $(call layout_session,scripts/trunk_arrivals.tcl,func,$*,$(FUNC_SDC)) > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; exit 1; }
	@grep -E "$(RESULT_LINES)" $(@D)/$*.log || true

TRUNK_ARGUMENTS = --def $(CHECK_DEF) --lef $(CHECK_LEFS) --insertion-limit $(INSERTION_LIMIT_PS) \
  --skew-limit $(SKEW_LIMIT_PS)

check-trunk: $(CHECK_DIR)/trunk/ss.tsv $(CHECK_DIR)/trunk/ff.tsv
	python3 scripts/trunk_table.py $(TRUNK_ARGUMENTS) --output $(CHECK_DIR)/trunk_table.rst \
	  --arrivals ss=$(CHECK_DIR)/trunk/ss.tsv ff=$(CHECK_DIR)/trunk/ff.tsv

# One flop of the measured arrivals is made 400 ps late
check-trunk-selftest: $(CHECK_DIR)/trunk/ss.tsv
	@mkdir -p $(CHECK_DIR)/selftest
	python3 scripts/selftest_inputs.py late-sink --delay 400 $< $(CHECK_DIR)/selftest/late_sink.tsv
	$(call expect_miss,python3 scripts/trunk_table.py $(TRUNK_ARGUMENTS) \
	  --output $(CHECK_DIR)/selftest/trunk_table.rst --arrivals ss=$(CHECK_DIR)/selftest/late_sink.tsv,\
	  $(CHECK_DIR)/selftest/trunk.txt,^FAIL ss: .* over $(INSERTION_LIMIT_PS) ps)

# Clock-path slew in each mode at each corner, where the constraints set a
# limit for it
CLOCK_SLEW_RUNS = $(foreach mode,func shift,$(foreach corner,ss tt ff,$(CHECK_DIR)/clock_slew/$(mode)_$(corner).pass))

$(CHECK_DIR)/clock_slew/%.pass: $(CHECK_DEF) FORCE
	@mkdir -p $(@D)
	@rm -f $@
	$(call layout_session,scripts/clock_slew.tcl,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),\
	  constraints/$(SDC_LEVEL)_$(word 1,$(subst _, ,$*)).sdc) > $(@D)/$*.log 2>&1; \
	  status=$$?; grep -E "$(RESULT_LINES)" $(@D)/$*.log; exit $$status
	touch $@

check-clock-slew: $(CLOCK_SLEW_RUNS)

# A copy of the functional constraints with a 1 ps limit, which no clock pin meets
check-clock-slew-selftest: $(CHECK_DEF)
	@mkdir -p $(CHECK_DIR)/selftest
	cp $(FUNC_SDC) $(CHECK_DIR)/selftest/clock_slew.sdc
	printf '\nset_max_transition 1 -clock_path [all_clocks]\n' >> $(CHECK_DIR)/selftest/clock_slew.sdc
	$(call expect_miss,$(call layout_session,scripts/clock_slew.tcl,func,ss,$(CHECK_DIR)/selftest/clock_slew.sdc),\
	  $(CHECK_DIR)/selftest/clock_slew.txt,^FAIL)

# Spare-cell islands: mix, ties, clocks and chains of the spare flops, and
# their places. CHECK_DEF may also name the placed layout. After a metal
# fix (USED_SPARES set), the spares that it uses are checked against its
# mapping instead of their ties.
ifeq ($(strip $(SPARES)),1)
SPARE_ARGUMENTS = --lef $(CHECK_LEFS) --reach $(SPARE_REACH_UM) --least-per-region $(SPARE_LEAST_ISLANDS) \
  --near-register $(SPARE_NEAR_REGISTER) --register $(SPARE_REGISTER)
ifneq ($(strip $(USED_SPARES)),)
SPARE_ARGUMENTS += --used $(USED_SPARES)
endif
ifneq ($(strip $(SPARE_SWAP_TAP_FLOPS)),)
SPARE_ARGUMENTS += --swap-tap-flops $(SPARE_SWAP_TAP_FLOPS)
endif

check-spares: $(CHECK_DEF) $(USED_SPARES)
	@mkdir -p $(CHECK_DIR)
	python3 scripts/check_spares.py --def $(CHECK_DEF) $(SPARE_ARGUMENTS) | tee $(CHECK_DIR)/spares.txt

# A copy of the layout without one spare gate, which the check must name
check-spares-selftest: $(CHECK_DEF)
	@mkdir -p $(CHECK_DIR)/selftest
	python3 scripts/selftest_inputs.py drop-spare $(CHECK_DEF) $(CHECK_DIR)/selftest/dropped_spare.def \
	  | tee $(CHECK_DIR)/selftest/dropped_spare.txt
	$(call expect_miss,python3 scripts/check_spares.py --def $(CHECK_DIR)/selftest/dropped_spare.def $(SPARE_ARGUMENTS),\
	  $(CHECK_DIR)/selftest/spares.txt,^FAIL .*$$(sed -n 's/^drop-spare: removed //p' $(CHECK_DIR)/selftest/dropped_spare.txt))

# A copy of the layout in which one input of an unused spare gate is cut
# from its island's tie
check-spares-tie-selftest: $(CHECK_DEF) $(USED_SPARES)
	@mkdir -p $(CHECK_DIR)/selftest
	awk 'FILENAME == ARGV[1] { if ($$1 == "spare") used[$$2] = 1; next } \
	  /^ *- spare_[a-z0-9_]+_(low|high) / { for (i = 3; i < NF; i++) \
	    if ($$i == "(" && $$(i + 1) !~ /_(flop|tielo|tiehi)/ && !($$(i + 1) in used)) { print $$(i + 1), $$(i + 2); exit } }' \
	  $(or $(USED_SPARES),/dev/null) $(CHECK_DEF) > $(CHECK_DIR)/selftest/cut_tie.txt
	read cell pin < $(CHECK_DIR)/selftest/cut_tie.txt && [ -n "$$pin" ] \
	  && sed "s/ ( $$cell $$pin )//" $(CHECK_DEF) > $(CHECK_DIR)/selftest/cut_tie.def \
	  && ! cmp -s $(CHECK_DEF) $(CHECK_DIR)/selftest/cut_tie.def || { echo "no tied input of an unused spare found"; exit 1; }
	$(call expect_miss,python3 scripts/check_spares.py --def $(CHECK_DIR)/selftest/cut_tie.def $(SPARE_ARGUMENTS),\
	  $(CHECK_DIR)/selftest/cut_tie_spares.txt,^FAIL $$(tr ' ' / < $(CHECK_DIR)/selftest/cut_tie.txt) is on None)

# A copy of the layout in which the first pin of the first used spare is
# moved onto the net of its second pin
ifneq ($(strip $(USED_SPARES)),)
check-spares-used-selftest: $(CHECK_DEF) $(USED_SPARES)
	@mkdir -p $(CHECK_DIR)/selftest
	awk '$$1 == "spare" { split($$4, first, "="); split($$5, second, "="); print $$2, first[1], first[2], second[2]; exit }' \
	  $(USED_SPARES) > $(CHECK_DIR)/selftest/moved_pin.txt
	read cell pin old new < $(CHECK_DIR)/selftest/moved_pin.txt && [ -n "$$new" ] && [ "$$old" != "$$new" ] \
	  && grep -q " ( $$cell $$pin )" $(CHECK_DEF) \
	  && sed -E -e "s/ \( $$cell $$pin \)//" -e "s/^( *- $$new )/\1( $$cell $$pin ) /" $(CHECK_DEF) \
	    > $(CHECK_DIR)/selftest/moved_pin.def \
	  && grep -q "^ *- $$new ( $$cell $$pin ) " $(CHECK_DIR)/selftest/moved_pin.def \
	  || { echo "the first pin of the first used spare was not found in $(CHECK_DEF)"; exit 1; }
	$(call expect_miss,python3 scripts/check_spares.py --def $(CHECK_DIR)/selftest/moved_pin.def $(SPARE_ARGUMENTS),\
	  $(CHECK_DIR)/selftest/moved_pin_spares.txt,^FAIL $$(awk '{ print $$1 "/" $$2 " is on " $$4 }' $(CHECK_DIR)/selftest/moved_pin.txt))
endif
endif

# Netlist simulation. The kit has simulation models of its RVT cells only;
# LVT and SLVT cells have the same functions, so the simulated copy names
# their RVT twins.
SIM_DIR := $(CHECK_DIR)/sim
KIT_MODELS = $(PLATFORM_DIR)/verilog/stdcell/empty.v $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
MACRO_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram7_64x256.v
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; design = json.load(open("$(DESIGN_JSON)")); \
  print(" ".join([design["model"]] + design["bench"]["files"]))')

$(SIM_DIR)/$(DESIGN_NAME).v: $(CHECK_NETLIST)
	@mkdir -p $(@D)
	sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' $< > $@

$(SIM_DIR)/netlist.f: $(SIM_DIR)/$(DESIGN_NAME).v
	printf '%s\n' $(abspath $(KIT_MODELS) $(MACRO_MODELS) $<) > $@

# Idle power: activity of the workload's steady window and of the idle
# window, each from a second run that records only that window
POWER_DIR := $(CHECK_DIR)/power

# The bench prints the window's ends to 0.1 ns, and at a period that is no
# whole number of ps the run stops at the last clock edge before the end, so
# the recorded time may fall short of the window by up to half a period.
WINDOW_TOLERANCE_PS := 600

.SECONDARY: $(foreach run,workload idle,$(POWER_DIR)/$(run).log $(POWER_DIR)/$(run)_pins.saif)

$(POWER_DIR)/bench.f: $(SIM_DIR)/netlist.f $(BENCH_FILES)
	@mkdir -p $(@D)
	{ cat $<; printf '%s\n' $(abspath $(BENCH_FILES)); } > $@

$(POWER_DIR)/%.log: $(POWER_DIR)/bench.f $(MACRO_MODELS)
	$(call simulate,$<,$(BENCH_TOP),$(SIM_SEED),$(SIM_NETLIST_OPTIONS) $(BENCH_OPTIONS) +test=$*) > $@.new 2>&1 \
	  || { tail -20 $@.new; exit 1; }
	@grep "^BENCH PASS" $@.new || { tail -20 $@.new; echo "the $* run fails on the netlist"; exit 1; }
	mv $@.new $@

$(POWER_DIR)/%_pins.saif: $(POWER_DIR)/%.log $(CHECK_NETLIST)
	start=$$(awk '$$1 == "FIGURE" && $$2 == "$*_start_ns" { printf "%d", $$3 * 1000 }' $<); \
	  end=$$(awk '$$1 == "FIGURE" && $$2 == "$*_end_ns" { printf "%d", $$3 * 1000 }' $<); \
	  if [ -z "$$start" ] || [ -z "$$end" ]; then echo "no $*_start_ns or $*_end_ns in $<"; exit 1; fi; \
	  $(call simulate_window,$(POWER_DIR)/bench.f,$(BENCH_TOP),$(SIM_SEED),$(SIM_NETLIST_OPTIONS) $(BENCH_OPTIONS) +test=$*,\
	    $(POWER_DIR)/$*.saif,$(BENCH_TOP).dut,$$start,$$end,$(POWER_DIR)/$*_window.log); \
	  python3 scripts/saif_pins.py --saif $(POWER_DIR)/$*.saif --netlist $(CHECK_NETLIST) --scope $(BENCH_TOP)/dut \
	    --label $* --window-ps $$((end - start)) --tolerance-ps $(WINDOW_TOLERANCE_PS) --output $@ \
	    | tee $(POWER_DIR)/$*_pins.txt

POWER_SESSION = WORKLOAD_SAIF=$(1) IDLE_SAIF=$(2) SAIF_SCOPE=$(BENCH_TOP)/dut LIMIT_PCT=$(IDLE_LIMIT_PCT) \
  LEAST_ANNOTATED_PCT=$(LEAST_ANNOTATED_PCT) $(call layout_session,scripts/idle_power.tcl,func,tt,$(FUNC_SDC))

check-idle-power: $(POWER_DIR)/workload_pins.saif $(POWER_DIR)/idle_pins.saif $(CHECK_DEF)
	$(call POWER_SESSION,$(POWER_DIR)/workload_pins.saif,$(POWER_DIR)/idle_pins.saif) > $(POWER_DIR)/power.log 2>&1; \
	  status=$$?; grep -h "FIGURE enable_duty" $(POWER_DIR)/workload_pins.txt $(POWER_DIR)/idle_pins.txt; \
	  grep -E "$(RESULT_LINES)|annotated" $(POWER_DIR)/power.log; exit $$status

# The workload's activity stands in for the idle run
check-idle-power-selftest: $(POWER_DIR)/workload_pins.saif $(CHECK_DEF)
	@mkdir -p $(CHECK_DIR)/selftest
	$(call expect_miss,$(call POWER_SESSION,$(POWER_DIR)/workload_pins.saif,$(POWER_DIR)/workload_pins.saif),\
	  $(CHECK_DIR)/selftest/power.txt,^FAIL)

# IR feed points from the final layout's M9 straps
FEED_ARGUMENTS = --layer $(FEED_LAYER) --pad $(FEED_PAD_UM) --spacing $(FEED_POINT_UM) --pitch $(FEED_PITCH_UM)

ir-sources: $(CHECK_DEF)
	python3 scripts/ir_sources.py --def $(CHECK_DEF) $(FEED_ARGUMENTS) --output $(IR_SOURCES)

check-ir-sources: $(CHECK_DEF)
	python3 scripts/ir_sources.py --def $(CHECK_DEF) $(FEED_ARGUMENTS) --check $(IR_SOURCES)

# Sources written for this layout must not match one whose VDD strap moved
check-ir-sources-selftest: $(CHECK_DEF)
	@mkdir -p $(CHECK_DIR)/selftest
	python3 scripts/ir_sources.py --def $(CHECK_DEF) $(FEED_ARGUMENTS) --output $(CHECK_DIR)/selftest/sources.toml
	python3 scripts/selftest_inputs.py move-strap --layer $(FEED_LAYER) --net VDD $(CHECK_DEF) \
	  $(CHECK_DIR)/selftest/moved_strap.def
	$(call expect_miss,python3 scripts/ir_sources.py --def $(CHECK_DIR)/selftest/moved_strap.def \
	  $(FEED_ARGUMENTS) --check $(CHECK_DIR)/selftest/sources.toml,$(CHECK_DIR)/selftest/sources.txt,^FAIL VDD)

# Four-state run of the RTL from an unknown start
XCHECK_DIR := $(CHECK_DIR)/xcheck
XCHECK_TOP := hre_xcheck_tb
XCHECK_BENCH := tb/hre_xcheck_tb.sv
RTL_MODELS := $(sort $(wildcard tb/models/*.v))

# $(1): RTL folder, $(2): file list
define xcheck_list
	@mkdir -p $(dir $(2))
	printf '%s\n' $(abspath $(patsubst rtl/%,$(1)/%,$(RTL_FILES)) $(RTL_MODELS) $(XCHECK_BENCH)) > $(2)
endef

# $(1): RTL folder, $(2): file list, $(3): output folder
xcheck_runs = failed=0; for seed in $(XCHECK_SEEDS); do \
    $(call simulate,$(2),$(XCHECK_TOP),$$seed,$(call sim_library,$(abspath $(1)))) > $(3)/seed$$seed.log 2>&1; \
    status=$$?; \
    if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(3)/seed$$seed.log; then \
      failed=$$((failed + 1)); echo "FAIL seed $$seed"; grep -E "BENCH FAIL|ERROR|error" $(3)/seed$$seed.log | head -5; \
    else echo "PASS seed $$seed"; fi; \
  done; echo "FIGURE xcheck_failed_seeds $$failed"; [ $$failed -eq 0 ]

check-xcheck: $(RTL_FILES) $(RTL_MODELS) $(XCHECK_BENCH)
	$(call xcheck_list,rtl,$(XCHECK_DIR)/files.f)
	@$(call xcheck_runs,rtl,$(XCHECK_DIR)/files.f,$(XCHECK_DIR))

# A copy of the RTL whose AXI write response valid has lost its reset, so
# axil_bvalid stays unknown until the first write
BROKEN_RTL := $(CHECK_DIR)/selftest/rtl

check-xcheck-selftest: $(RTL_FILES) $(RTL_MODELS) $(XCHECK_BENCH)
	rm -rf $(BROKEN_RTL) && mkdir -p $(BROKEN_RTL) $(CHECK_DIR)/selftest/xcheck
	cp rtl/*.sv $(BROKEN_RTL)/
	sed -i '0,/^ *bvalid_q <= 1.b0;/{/^ *bvalid_q <= 1.b0;/d}' $(BROKEN_RTL)/hre_config_axi.sv
	@! cmp -s rtl/hre_config_axi.sv $(BROKEN_RTL)/hre_config_axi.sv || { echo "the reset to remove was not found"; exit 1; }
	$(call xcheck_list,$(BROKEN_RTL),$(CHECK_DIR)/selftest/xcheck/files.f)
	$(call expect_miss,$(call xcheck_runs,$(BROKEN_RTL),$(CHECK_DIR)/selftest/xcheck/files.f,$(CHECK_DIR)/selftest/xcheck),\
	  $(CHECK_DIR)/selftest/xcheck.txt,unknown control output)

# Scan shift through every chain of the netlist
SCAN_DIR := $(CHECK_DIR)/scan
SCAN_TOP := hre_scan_tb
SCAN_BENCH := tb/scan/hre_scan_tb.sv

$(SCAN_DIR)/hre_scan_chains.svh: $(CHECK_NETLIST) scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py --netlist $< --lef $(CHECK_LEFS) --chains $(SCAN_CHAINS) --output $@

$(SCAN_DIR)/files.f: $(SIM_DIR)/netlist.f $(SCAN_BENCH)
	@mkdir -p $(@D)
	{ cat $<; printf '%s\n' $(abspath $(SCAN_BENCH)); } > $@

# $(1): file list, $(2): log
scan_run = $(call simulate,$(1),$(SCAN_TOP),$(SIM_SEED),$(SIM_NETLIST_OPTIONS) \
  $(call sim_include,$(abspath $(SCAN_DIR)))) > $(2) 2>&1; \
  status=$$?; grep -E "FIGURE|SCAN|ERROR|error" $(2); [ $$status -eq 0 ] && grep -q "^SCAN PASS" $(2)

check-scan: $(SCAN_DIR)/files.f $(SCAN_DIR)/hre_scan_chains.svh
	@$(call scan_run,$(SCAN_DIR)/files.f,$(SCAN_DIR)/shift.log)

# The chains of the netlist are expected, but the simulated copy has the
# scan input of its first scan flop tied low
check-scan-selftest: $(SCAN_DIR)/hre_scan_chains.svh $(SIM_DIR)/$(DESIGN_NAME).v
	@mkdir -p $(CHECK_DIR)/selftest/scan
	python3 scripts/selftest_inputs.py cut-chain $(SIM_DIR)/$(DESIGN_NAME).v $(CHECK_DIR)/selftest/scan/$(DESIGN_NAME).v
	{ grep -v '/$(DESIGN_NAME)\.v$$' $(SIM_DIR)/netlist.f; \
	  printf '%s\n' $(abspath $(CHECK_DIR)/selftest/scan/$(DESIGN_NAME).v $(SCAN_BENCH)); } \
	  > $(CHECK_DIR)/selftest/scan/files.f
	$(call expect_miss,$(call scan_run,$(CHECK_DIR)/selftest/scan/files.f,$(CHECK_DIR)/selftest/scan/shift.log),\
	  $(CHECK_DIR)/selftest/scan/result.txt,chain [0-9]+: )

# Timing models of the hand-off against flat timing of the routed block:
# worst boundary slack by port group, in each mode at each corner. The flat
# run times the layout from the constraints that the models were written
# from; the model run times one instance of the block in a wrapper.
VIEWS_BUILT ?= build/$(LEVEL)/views
VIEWS_CHECK_DIR := $(CHECK_DIR)/views
VIEW_MODES := func shift
VIEW_CORNERS := slow typical fast
VIEW_RUNS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_WRAPPER := $(VIEWS_CHECK_DIR)/$(DESIGN_NAME)_wrapper.v
STA ?= sta
LIBS_slow = $(LIBS_ss)
LIBS_typical = $(LIBS_tt)
LIBS_fast = $(LIBS_ff)
SPEF_slow = $(SPEF_ss)
SPEF_typical = $(SPEF_tt)
SPEF_fast = $(SPEF_ff)

# Tolerances of the model against flat timing, derived in the integration
# notes
VIEW_OPTIMISTIC_PS := 5
VIEW_PESSIMISTIC_PCT := 1

VIEW_COMPARE = python3 scripts/check_views.py compare --optimistic-ps $(VIEW_OPTIMISTIC_PS) \
  --pessimistic-pct $(VIEW_PESSIMISTIC_PCT)

$(VIEW_WRAPPER): $(CHECK_NETLIST) scripts/check_views.py
	@mkdir -p $(@D)
	python3 scripts/check_views.py wrapper --netlist $< --top $(DESIGN_NAME) --wrapper $(DESIGN_NAME)_wrapper --output $@

# A run that stops leaves no results, which the comparison then reports
$(VIEWS_CHECK_DIR)/flat_%.tsv: $(CHECK_DEF) $(CHECK_SPEF) scripts/check_views.tcl scripts/load_layout.tcl \
    $(foreach mode,$(VIEW_MODES),$(VIEWS_BUILT)/$(mode)_model.sdc)
	@mkdir -p $(@D)
	VIEW=flat OUTPUT=$@ $(call layout_session,scripts/check_views.tcl,$(word 1,$(subst _, ,$*)),\
	  $(word 2,$(subst _, ,$*)),$(VIEWS_BUILT)/$(word 1,$(subst _, ,$*))_model.sdc) > $(@D)/flat_$*.log 2>&1 \
	  || { tail -5 $(@D)/flat_$*.log; rm -f $@; }

$(VIEWS_CHECK_DIR)/model_%.tsv: $(VIEWS_CHECK_DIR)/flat_%.tsv $(VIEWS_BUILT)/$(DESIGN_NAME)_%.lib $(VIEW_WRAPPER) \
    scripts/check_views.tcl
	VIEW=model MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  SDC_FILE=$(VIEWS_BUILT)/$(word 1,$(subst _, ,$*))_model.sdc LIBERTY=$(word 2,$^) WRAPPER=$(VIEW_WRAPPER) \
	  WRAPPER_TOP=$(DESIGN_NAME)_wrapper REFERENCES=$< OUTPUT=$@ \
	  $(STA) -no_splash -exit -threads $(CHECK_THREADS) scripts/check_views.tcl > $(@D)/model_$*.log 2>&1 \
	  || { tail -5 $(@D)/model_$*.log; rm -f $@; }

check-views: $(foreach run,$(VIEW_RUNS),$(VIEWS_CHECK_DIR)/flat_$(run).tsv $(VIEWS_CHECK_DIR)/model_$(run).tsv)
	$(VIEW_COMPARE) --results $(VIEWS_CHECK_DIR) --modes $(VIEW_MODES) --corners $(VIEW_CORNERS) \
	  | tee $(VIEWS_CHECK_DIR)/table.txt

# A copy of the functional SS model whose rst_n setup arc is 20 ps short,
# timed against the real flat run
VIEWS_SELFTEST_DIR := $(CHECK_DIR)/selftest/views

check-views-selftest: $(VIEWS_CHECK_DIR)/flat_func_slow.tsv $(VIEWS_BUILT)/$(DESIGN_NAME)_func_slow.lib $(VIEW_WRAPPER)
	@mkdir -p $(VIEWS_SELFTEST_DIR)
	python3 scripts/check_views.py shift-arc --liberty $(VIEWS_BUILT)/$(DESIGN_NAME)_func_slow.lib --pin rst_n \
	  --timing-type setup_rising --delay -20 --output $(VIEWS_SELFTEST_DIR)/$(DESIGN_NAME)_func_slow.lib
	cp $(VIEWS_CHECK_DIR)/flat_func_slow.tsv $(VIEWS_SELFTEST_DIR)/flat_func_slow.tsv
	$(call expect_miss,VIEW=model MODE=func CORNER=slow SDC_FILE=$(VIEWS_BUILT)/func_model.sdc \
	  LIBERTY=$(VIEWS_SELFTEST_DIR)/$(DESIGN_NAME)_func_slow.lib WRAPPER=$(VIEW_WRAPPER) \
	  WRAPPER_TOP=$(DESIGN_NAME)_wrapper REFERENCES=$(VIEWS_SELFTEST_DIR)/flat_func_slow.tsv \
	  OUTPUT=$(VIEWS_SELFTEST_DIR)/model_func_slow.tsv \
	  $(STA) -no_splash -exit -threads $(CHECK_THREADS) scripts/check_views.tcl \
	  && $(VIEW_COMPARE) --results $(VIEWS_SELFTEST_DIR) --modes func --corners slow,\
	  $(VIEWS_SELFTEST_DIR)/result.txt,^FAIL func slow reset_in setup)

# Hand-off constraints of each mode against the sign-off ones, as the
# parent's timer reads them on the hand-off netlist
HANDOFF_SDC_DIR := $(CHECK_DIR)/handoff_sdc
HANDOFF_SDC_BUILT := $(foreach mode,$(VIEW_MODES),$(VIEWS_BUILT)/$(DESIGN_NAME)_$(mode).sdc)

# $(1): mode, $(2): hand-off constraints
handoff_sdc_check = HANDOFF_SDC=$(2) SIGNOFF_SDC=constraints/$(SDC_LEVEL)_$(strip $(1)).sdc NETLIST=$(CHECK_NETLIST) \
  TOP=$(DESIGN_NAME) LIB_FILES="$(LIBS_ss)" $(STA) -no_splash -exit scripts/check_handoff_sdc.tcl

check-handoff-sdc: $(HANDOFF_SDC_BUILT) $(CHECK_NETLIST) scripts/check_handoff_sdc.tcl
	@mkdir -p $(HANDOFF_SDC_DIR)
	@status=0; for mode in $(VIEW_MODES); do \
	  $(call handoff_sdc_check,$$mode,$(VIEWS_BUILT)/$(DESIGN_NAME)_$$mode.sdc) > $(HANDOFF_SDC_DIR)/$$mode.log 2>&1 \
	    && grep -q "^PASS" $(HANDOFF_SDC_DIR)/$$mode.log || status=1; \
	  grep -E "$(RESULT_LINES)" $(HANDOFF_SDC_DIR)/$$mode.log; \
	done; exit $$status

# The check must fail on the sign-off constraints copied unchanged, on a
# port delay with a unit in it, and on the built constraints without the
# west request port's delays
HANDOFF_SDC_SELFTEST_DIR := $(HANDOFF_SDC_DIR)/selftest
HANDOFF_SDC_FUNC := $(VIEWS_BUILT)/$(DESIGN_NAME)_func.sdc

check-handoff-sdc-selftest: $(HANDOFF_SDC_FUNC) $(CHECK_NETLIST) scripts/check_handoff_sdc.tcl
	@mkdir -p $(HANDOFF_SDC_SELFTEST_DIR)
	$(call expect_miss,$(call handoff_sdc_check,func,tests/cases/handoff_sdc_copied_func.sdc),\
	  $(HANDOFF_SDC_SELFTEST_DIR)/copied.txt,^FAIL .* set_driving_cell: )
	grep -E "^FAIL .* (source: |at_mean_arrival is not)" $(HANDOFF_SDC_SELFTEST_DIR)/copied.txt
	sed -E '/get_ports req_\*/s/-max ([0-9.]+)/-max \1ps/' $(HANDOFF_SDC_FUNC) > $(HANDOFF_SDC_SELFTEST_DIR)/unit.sdc
	$(call expect_miss,$(call handoff_sdc_check,func,$(HANDOFF_SDC_SELFTEST_DIR)/unit.sdc),\
	  $(HANDOFF_SDC_SELFTEST_DIR)/unit.txt,^FAIL .* the delay '[0-9.]+ps', which is not a number)
	grep -v "get_ports req_\*" $(HANDOFF_SDC_FUNC) > $(HANDOFF_SDC_SELFTEST_DIR)/no_request_delays.sdc
	$(call expect_miss,$(call handoff_sdc_check,func,$(HANDOFF_SDC_SELFTEST_DIR)/no_request_delays.sdc),\
	  $(HANDOFF_SDC_SELFTEST_DIR)/no_request_delays.txt,^FAIL req_valid has no max input delay against clk_core)

# Cones of the clk_cfg to clk_core crossing on this layout at SS: the
# endpoints below CONES_LIMIT_PS and every clk_cfg register that clk_core
# reads, as a table in CONES_DOC
CONES_LIMIT_PS ?= 40
CONES_DIR = $(CHECK_DIR)/cones
CONES_DOC ?= $(CONES_DIR)/cones.rst

.PHONY: crossing-cones crossing-cones-selftest

$(CONES_DIR)/ss.tsv: $(CHECK_DEF) $(CHECK_SPEF) $(FUNC_SDC) scripts/crossing_cones.tcl scripts/load_layout.tcl
	@mkdir -p $(@D)
	OUTPUT=$@ LIMIT_PS=$(CONES_LIMIT_PS) $(call layout_session,scripts/crossing_cones.tcl,func,ss,$(FUNC_SDC)) \
	  > $(@D)/ss.log 2>&1 || { tail -20 $(@D)/ss.log; rm -f $@; exit 1; }

crossing-cones: $(CONES_DIR)/ss.tsv scripts/cone_table.py
	python3 scripts/cone_table.py --cones $< --source "$(LAYOUT_SOURCE)" --output $(CONES_DOC)

# The script on the shift constraints, which define neither clock, and the
# table on a cone file without its register lines
crossing-cones-selftest: $(CONES_DIR)/ss.tsv
	@mkdir -p $(CONES_DIR)/selftest
	$(call expect_miss,OUTPUT=$(CONES_DIR)/selftest/shift.tsv LIMIT_PS=$(CONES_LIMIT_PS) \
	  $(call layout_session,scripts/crossing_cones.tcl,func,ss,$(SHIFT_SDC)),\
	  $(CONES_DIR)/selftest/shift.txt,^ERROR the constraints define no clock)
	grep -v "^register" $< > $(CONES_DIR)/selftest/no_registers.tsv
	$(call expect_miss,python3 scripts/cone_table.py --cones $(CONES_DIR)/selftest/no_registers.tsv --source test \
	  --output $(CONES_DIR)/selftest/cones.rst,$(CONES_DIR)/selftest/table.txt,^ERROR .*no register line)

# Hold buffers of the layout CHECK_DEF (with FAST_SPEF, or "placement") by
# the clocks of their worst hold path at FF, or on a layout without them
# the hold endpoints below 0, into HOLD_OUT
.PHONY: hold-count
hold-count:
	@mkdir -p $(dir $(HOLD_OUT))
	OUTPUT=$(HOLD_OUT) HOLD_PATTERN='hold*' HOLD_LIMIT_PS=0 \
	  $(call layout_session,scripts/hold_buffers.tcl,func,ff,$(FUNC_SDC)) > $(HOLD_OUT).log 2>&1 \
	  || { tail -20 $(HOLD_OUT).log; exit 1; }
	@tail -1 $(HOLD_OUT).log
