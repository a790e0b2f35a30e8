# Run lists of the top bench with tests/bench/hre_tb_pkg.patch, which holds
# a cold figure of a stripe never requested to its count-min bound instead
# of to 0, on 1.0 and on the patched copies of 1.1 and 2.3

BENCH_PATCH := tests/bench/hre_tb_pkg.patch
BENCH_PATCH_DIR := build/bench_patch
BENCH_PATCH_TOP := hre_tb
BENCH_LISTS_SEEDS ?= 1 2 3

.PHONY: bench-lists eco-bench-lists fast-b-bench-lists bench-lists-selftest

# Patched copy of a level's bench package. A copy that takes the patch at
# an offset would otherwise leave a backup beside it.
# $(1): bench package of the level
define bench_patch_copy
	@mkdir -p $(@D)
	cp $(1) $@
	patch -s --no-backup-if-mismatch $@ < $(BENCH_PATCH)
endef

# File list of a level: cell models, the design and its bench, with the
# patched package in place of the bench's own
# $(1): design description, $(2): patched package, $(3): file list
define bench_patch_files
	@mkdir -p $(dir $(3))
	python3 -c 'import glob, json, os, sys; design = json.load(open(sys.argv[1])); \
	  bench = design["bench"]["files"]; \
	  models = sorted(glob.glob(os.path.join(os.path.dirname(bench[0]), "models", "*.v"))); \
	  bench = [sys.argv[2] if os.path.basename(name) == "hre_tb_pkg.sv" else name for name in bench]; \
	  print("\n".join(models + design["files"] + bench))' $(1) $(2) > $(3)
endef

# A run passes on a zero exit with BENCH PASS as its verdict and no
# failure in its log. The stem is the seed.
# $(1): level, $(2): more options of the simulator
define bench_lists_run
	@rm -f $@
	@$(call simulate_root,$<,$(BENCH_PATCH_TOP),$*,$(2) +test=lists) > $(@D)/lists_$*.log 2>&1; \
	  status=$$?; verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(@D)/lists_$*.log | tail -1); \
	  echo "$(1) lists, seed $*: $${verdict:-no verdict} (exit $$status)"; \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" $(@D)/lists_$*.log; then \
	    grep -m8 "BENCH FAIL" $(@D)/lists_$*.log || tail -20 $(@D)/lists_$*.log; exit 1; fi
	@touch $@
endef

# Release 1.0
$(BENCH_PATCH_DIR)/hre_tb_pkg.sv: tb/hre_tb_pkg.sv $(BENCH_PATCH)
	$(call bench_patch_copy,$<)

$(BENCH_PATCH_DIR)/hre/files.f: $(DESIGN_JSON) $(BENCH_PATCH_DIR)/hre_tb_pkg.sv FORCE
	$(call bench_patch_files,$(DESIGN_JSON),$(BENCH_PATCH_DIR)/hre_tb_pkg.sv,$@)

$(BENCH_PATCH_DIR)/hre/lists_%.pass: $(BENCH_PATCH_DIR)/hre/files.f FORCE
	$(call bench_lists_run,1.0,)

bench-lists: $(foreach seed,$(BENCH_LISTS_SEEDS),$(BENCH_PATCH_DIR)/hre/lists_$(seed).pass)

# Release 1.1
$(BENCH_PATCH_DIR)/hre_eco/hre_tb_pkg.sv: $(ECO_DESIGN) $(BENCH_PATCH)
	$(call bench_patch_copy,$(ECO_SRC)/tb/hre_tb_pkg.sv)

$(BENCH_PATCH_DIR)/hre_eco/files.f: $(ECO_DESIGN) $(BENCH_PATCH_DIR)/hre_eco/hre_tb_pkg.sv FORCE
	$(call bench_patch_files,$(ECO_DESIGN),$(BENCH_PATCH_DIR)/hre_eco/hre_tb_pkg.sv,$@)

$(BENCH_PATCH_DIR)/hre_eco/lists_%.pass: $(BENCH_PATCH_DIR)/hre_eco/files.f FORCE
	$(call bench_lists_run,1.1,)

eco-bench-lists: $(foreach seed,$(BENCH_LISTS_SEEDS),$(BENCH_PATCH_DIR)/hre_eco/lists_$(seed).pass)

# Release 2.3, on the grade's clock
$(BENCH_PATCH_DIR)/hre_fast_b/hre_tb_pkg.sv: $(FAST_B_DESIGN) $(BENCH_PATCH)
	$(call bench_patch_copy,$(FAST_B_SRC)/tb/hre_tb_pkg.sv)

$(BENCH_PATCH_DIR)/hre_fast_b/files.f: $(FAST_B_DESIGN) $(BENCH_PATCH_DIR)/hre_fast_b/hre_tb_pkg.sv FORCE
	$(call bench_patch_files,$(FAST_B_DESIGN),$(BENCH_PATCH_DIR)/hre_fast_b/hre_tb_pkg.sv,$@)

$(BENCH_PATCH_DIR)/hre_fast_b/lists_%.pass: $(BENCH_PATCH_DIR)/hre_fast_b/files.f FORCE
	$(call bench_lists_run,2.3,+period_ns=$(FAST_PERIOD_NS))

fast-b-bench-lists: $(foreach seed,$(BENCH_LISTS_SEEDS),$(BENCH_PATCH_DIR)/hre_fast_b/lists_$(seed).pass)

# Self-test, seed 1. The locked bench must fail lists on today's RTL with
# its zero figure check, and the patched bench must fail it on a copy of
# rtl/ whose probes start each stripe's figure at 1 instead of 0, with the
# bound check. The patched runs on the RTL itself come from bench-lists.
BENCH_SELFTEST_DIR := $(BENCH_PATCH_DIR)/selftest

$(BENCH_SELFTEST_DIR)/locked/files.f: $(DESIGN_JSON) tb/hre_tb_pkg.sv FORCE
	$(call bench_patch_files,$(DESIGN_JSON),tb/hre_tb_pkg.sv,$@)

# An edit that no longer hits exactly one line stops the self-test
$(BENCH_SELFTEST_DIR)/inflated/files.f: $(BENCH_PATCH_DIR)/hre/files.f FORCE
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl $(@D)/
	sed -i "s/== 2'd0) ? 18'd0 : figure_q;/== 2'd0) ? 18'd1 : figure_q;/" $(@D)/rtl/hre_sketch.sv
	test "$$(diff rtl/hre_sketch.sv $(@D)/rtl/hre_sketch.sv | grep -c '^>')" = 1
	sed 's|^rtl/|$(@D)/rtl/|' $< > $@

# Failures of the zero figure check and of the bound check
BENCH_ZERO_FAILURE := never requested but has figure [0-9]+$$
BENCH_BOUND_FAILURE := never requested but has figure [0-9]+, above its bound

# $(1): copy, $(2): pattern of the failure that the run must report
define bench_lists_expect_fail
	@log=$(BENCH_SELFTEST_DIR)/$(1)/lists.log; \
	  if $(call simulate_root,$(BENCH_SELFTEST_DIR)/$(1)/files.f,$(BENCH_PATCH_TOP),1,+test=lists) > $$log 2>&1 \
	      && ! grep -q "BENCH FAIL" $$log; then \
	    echo "self-test: lists passed on the $(1) copy"; exit 1; fi; \
	  grep -m1 -E "$(2)" $$log || { grep -m8 "BENCH FAIL" $$log || tail -20 $$log; \
	    echo "self-test: lists on the $(1) copy failed, but not by the check under test"; exit 1; }
endef

bench-lists-selftest: bench-lists $(BENCH_SELFTEST_DIR)/locked/files.f $(BENCH_SELFTEST_DIR)/inflated/files.f
	$(call bench_lists_expect_fail,locked,$(BENCH_ZERO_FAILURE))
	$(call bench_lists_expect_fail,inflated,$(BENCH_BOUND_FAILURE))
	@echo "self-test: the locked bench fails lists on the RTL, the patched one passes it and fails it on the inflated figure, as they must"
