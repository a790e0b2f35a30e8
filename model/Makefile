# Murphi models of the swap ordering, checked with rumur

BUILD := ../build/model

RUMUR := rumur
RUMUR_FLAGS := --threads 4 --deadlock-detection stuck
CC := cc
CFLAGS := -O2 -mcx16
LDLIBS := -lpthread

# A variant name is the model name plus dot-separated edits: faultN sets
# FAULT to N, storm sets HOST_STORM, late sets LATE_DUPLICATE.
CHECKS := remap_pipeline swap_messages swap_messages.storm
FAULTS := \
  remap_pipeline.fault1 remap_pipeline.fault2 remap_pipeline.fault3 \
  remap_pipeline.fault4 remap_pipeline.fault5 \
  swap_messages.fault1 swap_messages.fault2 swap_messages.fault3 \
  swap_messages.fault4 swap_messages.storm.fault5 \
  swap_messages.fault6 swap_messages.fault7 swap_messages.fault8 \
  swap_messages.fault9 swap_messages.fault10

# The design fails these, as the models' README describes
LIMITS := swap_messages.late

.PHONY: all check-faults check-limits clean
.NOTPARALLEL:
.SECONDARY:
.SECONDEXPANSION:

all: $(CHECKS:%=pass-%)

check-faults: $(FAULTS:%=fail-%)

check-limits: $(LIMITS:%=fail-%)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.m: $$(word 1,$$(subst ., ,$$*)).m | $(BUILD)
	sed -e 's/^  FAULT: 0;/  FAULT: $(or $(patsubst fault%,%,$(filter fault%,$(subst ., ,$*))),0);/' \
	    $(if $(filter storm,$(subst ., ,$*)),-e 's/^  HOST_STORM: false;/  HOST_STORM: true;/') \
	    $(if $(filter late,$(subst ., ,$*)),-e 's/^  LATE_DUPLICATE: false;/  LATE_DUPLICATE: true;/') \
	    $< > $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

pass-%: $(BUILD)/%.verifier
	@echo "check $*"
	@if ! $< > $(BUILD)/$*.log 2>&1 || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  awk '/error trace for the error/ { found = 1; next } found && NF { print; exit } /violated/ { print; exit }' $(BUILD)/$*.log; \
	  echo "$*: FAIL, see $(BUILD)/$*.log"; exit 1; \
	fi
	@grep "states," $(BUILD)/$*.log

# These variants carry a known fault or limit and must produce a
# counterexample
fail-%: $(BUILD)/%.verifier
	@echo "check $* (expects a counterexample)"
	@if $< > $(BUILD)/$*.log 2>&1; then \
	  echo "$*: passed, but a counterexample was expected"; exit 1; \
	fi
	@awk '/error trace for the error/ { found = 1; next } found && NF { print; exit } /violated/ { print; exit }' $(BUILD)/$*.log

clean:
	rm -rf $(BUILD)
