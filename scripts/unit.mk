# Unit testbenches, each from a random start of its stimulus under a few seeds

UNIT_DIR := build/unit
UNITS := config lists remap sketch swap
UNIT_SEEDS ?= 1 2 3
UNIT_RUNS = $(foreach unit,$(UNITS),$(foreach seed,$(UNIT_SEEDS),$(UNIT_DIR)/$(unit)_$(seed).pass))

.PHONY: unit unit-selftest

unit: $(UNIT_RUNS)

# A run passes on a zero exit with PASS as its last line
$(UNIT_DIR)/%.pass: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@unit=$(word 1,$(subst _, ,$*)); seed=$(word 2,$(subst _, ,$*)); \
	  $(call simulate_root,tb/unit/hre_$${unit}_tb.f,hre_$${unit}_tb,$$seed,) > $(UNIT_DIR)/$*.log 2>&1; \
	  status=$$?; last=$$(tail -1 $(UNIT_DIR)/$*.log); echo "$* $$last"; \
	  if [ $$status -ne 0 ] || [ "$${last%% *}" != PASS ]; then tail -20 $(UNIT_DIR)/$*.log; exit 1; fi
	@touch $@

# The hot pick on a copy of the lists that takes only values above the
# threshold, where the specification passes one equal to it
unit-selftest:
	@mkdir -p $(UNIT_DIR)/selftest
	sed 's/(hot_found_value >= cfg_hot_threshold)/(hot_found_value > cfg_hot_threshold)/' rtl/hre_lists.sv \
	  > $(UNIT_DIR)/selftest/hre_lists.sv
	@cmp -s rtl/hre_lists.sv $(UNIT_DIR)/selftest/hre_lists.sv && { echo "self-test: the fault was not planted"; exit 1; } || true
	sed 's|^rtl/hre_lists.sv$$|$(UNIT_DIR)/selftest/hre_lists.sv|' tb/unit/hre_lists_tb.f > $(UNIT_DIR)/selftest/lists.f
	$(call expect_miss,$(call simulate_root,$(UNIT_DIR)/selftest/lists.f,hre_lists_tb,1,),\
	  $(UNIT_DIR)/selftest/lists.log,threshold equal to the best entry must pass)
