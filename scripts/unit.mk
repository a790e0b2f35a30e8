# Unit testbenches, each from a random start of its stimulus under a few seeds

UNIT_DIR := build/unit
UNITS := config lists remap sketch swap
UNIT_SEEDS ?= 1 2 3
UNIT_RUNS = $(foreach unit,$(UNITS),$(foreach seed,$(UNIT_SEEDS),$(UNIT_DIR)/$(unit)_$(seed).pass))

.PHONY: unit unit-selftest

unit: $(UNIT_RUNS)

# A unit listed in signoff/pending (key unit-NAME) still runs and shows its
# errors, and the target then fails only if one of its runs passes, since
# its row must then go.
UNIT_MISSES := $(shell sed -n 's/^unit-\([a-z]*\)[[:space:]].*/\1/p' signoff/pending 2>/dev/null)

# A run passes on a zero exit with PASS as its last line
$(UNIT_DIR)/%.pass: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@unit=$(word 1,$(subst _, ,$*)); seed=$(word 2,$(subst _, ,$*)); \
	  $(call simulate_root,tb/unit/hre_$${unit}_tb.f,hre_$${unit}_tb,$$seed,) > $(UNIT_DIR)/$*.log 2>&1; \
	  status=$$?; last=$$(tail -1 $(UNIT_DIR)/$*.log); echo "$* $$last"; \
	  passed=yes; if [ $$status -ne 0 ] || [ "$${last%% *}" != PASS ]; then passed=no; fi; \
	  if echo " $(UNIT_MISSES) " | grep -q " $$unit "; then \
	    if [ $$passed = yes ]; then echo "$* passes but is listed in signoff/pending as unit-$$unit"; exit 1; fi; \
	    grep -m 3 -E "ERROR|FATAL" $(UNIT_DIR)/$*.log; echo "$* listed miss (signoff/pending, unit-$$unit)"; \
	  elif [ $$passed = no ]; then tail -20 $(UNIT_DIR)/$*.log; exit 1; fi
	@touch $@

# The sketch on a copy whose sample register always takes the newest
# request, which samples one cycle parity alone under back-to-back traffic
unit-selftest:
	@mkdir -p $(UNIT_DIR)/selftest
	sed 's/^  assign capture = .*/  assign capture = sample_arrives;/' rtl/hre_sketch.sv > $(UNIT_DIR)/selftest/hre_sketch.sv
	@cmp -s rtl/hre_sketch.sv $(UNIT_DIR)/selftest/hre_sketch.sv && { echo "self-test: the fault was not planted"; exit 1; } || true
	sed 's|^rtl/hre_sketch.sv$$|$(UNIT_DIR)/selftest/hre_sketch.sv|' tb/unit/hre_sketch_tb.f > $(UNIT_DIR)/selftest/sketch.f
	@cmp -s tb/unit/hre_sketch_tb.f $(UNIT_DIR)/selftest/sketch.f && { echo "self-test: the file list was not changed"; exit 1; } || true
	$(call expect_miss,$(call simulate_root,$(UNIT_DIR)/selftest/sketch.f,hre_sketch_tb,1,),\
	  $(UNIT_DIR)/selftest/sketch.log,parity bias)
