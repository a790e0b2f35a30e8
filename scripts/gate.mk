# Regional gate check: every bench run again, with the testbench watching
# the five gate enables in idle spells (GATE_CHECK). Sign-off runs the bench
# without it, since the check reads pins inside the block, which a flattened
# netlist does not keep.

GATE_DIR ?= build/gate
GATE_DESIGN ?= design.json
GATE_FILES = { ls tb/models/*.v; python3 -c 'import json; design = json.load(open("$(GATE_DESIGN)")); \
  print("\n".join(design["files"] + design["bench"]["files"]))' | sed "$(1)"; }
GATE_ARGUMENTS = +define+GATE_CHECK $(1) +period_ns=1

.PHONY: gate-run gate-run-selftest

# A run passes on a zero exit with no bench failure in its log
gate-run:
	@mkdir -p $(GATE_DIR)
	@$(call GATE_FILES,) > $(GATE_DIR)/gate.f
	@mapfile -t runs < <(python3 -c 'import json; [print(p) for p in json.load(open("$(GATE_DESIGN)"))["bench"]["plusargs"]]'); \
	  [ $${#runs[@]} -gt 0 ] || { echo "gate run: no bench runs"; exit 1; }; \
	  status=0; \
	  for run in "$${runs[@]}"; do \
	    name=$$(echo "$$run" | sed 's/+test=//; s/ .*//'); \
	    if $(call simulate_root,$(GATE_DIR)/gate.f,hre_tb,1,$(call GATE_ARGUMENTS,$$run)) > $(GATE_DIR)/$$name.log 2>&1 \
	        && ! grep -q "BENCH FAIL" $(GATE_DIR)/$$name.log; then \
	      echo "gate run $$name: pass"; \
	    else \
	      echo "gate run $$name: FAIL"; grep -m3 "BENCH FAIL" $(GATE_DIR)/$$name.log || tail -5 $(GATE_DIR)/$$name.log; \
	      status=1; \
	    fi; \
	  done; \
	  exit $$status

# The idle run on a copy whose sketch gate is never told to close
gate-run-selftest:
	@mkdir -p $(GATE_DIR)/selftest
	sed 's/assign wake_sketch = .*/assign wake_sketch = 1'"'"'b1;/' rtl/hre.sv > $(GATE_DIR)/selftest/hre.sv
	@cmp -s rtl/hre.sv $(GATE_DIR)/selftest/hre.sv && { echo "self-test: the fault was not planted"; exit 1; } || true
	@$(call GATE_FILES,s|^rtl/hre.sv$$|$(GATE_DIR)/selftest/hre.sv|) > $(GATE_DIR)/selftest/gate.f
	$(call expect_miss,$(call simulate_root,$(GATE_DIR)/selftest/gate.f,hre_tb,1,$(call GATE_ARGUMENTS,+test=idle)) \
	  && ! grep -q "BENCH FAIL" $(GATE_DIR)/selftest/idle.log,$(GATE_DIR)/selftest/idle.log,sketch gate enable is 1)
