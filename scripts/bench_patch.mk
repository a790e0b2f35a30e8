# Runs of the top bench with its two patches, on 1.0 and on the patched
# copies of 1.1 and 2.3. tests/bench/hre_tb_pkg.patch holds a cold figure of
# a stripe never requested to its count-min bound instead of to 0.
# tests/bench/hre_tb_mutants.patch, applied after it, adds the cold order
# check to the end of the lists run and the block mark check to the end of
# the table_ways run, each after a reset of its own.

BENCH_PATCHES := tests/bench/hre_tb_pkg.patch tests/bench/hre_tb_mutants.patch
BENCH_PATCH_DIR := build/bench_patch
BENCH_PATCH_TOP := hre_tb
BENCH_LISTS_SEEDS ?= 1 2 3
BENCH_TABLE_SEEDS ?= 1

.PHONY: bench-lists eco-bench-lists fast-b-bench-lists bench-lists-selftest
.PHONY: bench-table-ways eco-bench-table-ways fast-b-bench-table-ways bench-mutants-selftest

# Patched copy of a level's bench package, the patches in order. A copy
# that takes a patch at an offset would otherwise leave a backup beside it.
# $(1): bench package of the level
define bench_patch_copy
	@mkdir -p $(@D)
	cp $(1) $@
	for file in $(BENCH_PATCHES); do patch -s --no-backup-if-mismatch $@ < $$file || exit 1; done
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
# $(1): level, $(2): run, $(3): more options of the simulator
define bench_patch_run
	@rm -f $@
	@$(call simulate_root,$<,$(BENCH_PATCH_TOP),$*,$(3) +test=$(2)) > $(@D)/$(2)_$*.log 2>&1; \
	  status=$$?; verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(@D)/$(2)_$*.log | tail -1); \
	  echo "$(1) $(2), seed $*: $${verdict:-no verdict} (exit $$status)"; \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" $(@D)/$(2)_$*.log; then \
	    grep -m8 "BENCH FAIL" $(@D)/$(2)_$*.log || tail -20 $(@D)/$(2)_$*.log; exit 1; fi
	@touch $@
endef

# Release 1.0
$(BENCH_PATCH_DIR)/hre_tb_pkg.sv: tb/hre_tb_pkg.sv $(BENCH_PATCHES)
	$(call bench_patch_copy,$<)

$(BENCH_PATCH_DIR)/hre/files.f: $(DESIGN_JSON) $(BENCH_PATCH_DIR)/hre_tb_pkg.sv FORCE
	$(call bench_patch_files,$(DESIGN_JSON),$(BENCH_PATCH_DIR)/hre_tb_pkg.sv,$@)

$(BENCH_PATCH_DIR)/hre/lists_%.pass: $(BENCH_PATCH_DIR)/hre/files.f FORCE
	$(call bench_patch_run,1.0,lists,)

$(BENCH_PATCH_DIR)/hre/table_ways_%.pass: $(BENCH_PATCH_DIR)/hre/files.f FORCE
	$(call bench_patch_run,1.0,table_ways,)

bench-lists: $(foreach seed,$(BENCH_LISTS_SEEDS),$(BENCH_PATCH_DIR)/hre/lists_$(seed).pass)

bench-table-ways: $(foreach seed,$(BENCH_TABLE_SEEDS),$(BENCH_PATCH_DIR)/hre/table_ways_$(seed).pass)

# Release 1.1
$(BENCH_PATCH_DIR)/hre_eco/hre_tb_pkg.sv: $(ECO_DESIGN) $(BENCH_PATCHES)
	$(call bench_patch_copy,$(ECO_SRC)/tb/hre_tb_pkg.sv)

$(BENCH_PATCH_DIR)/hre_eco/files.f: $(ECO_DESIGN) $(BENCH_PATCH_DIR)/hre_eco/hre_tb_pkg.sv FORCE
	$(call bench_patch_files,$(ECO_DESIGN),$(BENCH_PATCH_DIR)/hre_eco/hre_tb_pkg.sv,$@)

$(BENCH_PATCH_DIR)/hre_eco/lists_%.pass: $(BENCH_PATCH_DIR)/hre_eco/files.f FORCE
	$(call bench_patch_run,1.1,lists,)

$(BENCH_PATCH_DIR)/hre_eco/table_ways_%.pass: $(BENCH_PATCH_DIR)/hre_eco/files.f FORCE
	$(call bench_patch_run,1.1,table_ways,)

eco-bench-lists: $(foreach seed,$(BENCH_LISTS_SEEDS),$(BENCH_PATCH_DIR)/hre_eco/lists_$(seed).pass)

eco-bench-table-ways: $(foreach seed,$(BENCH_TABLE_SEEDS),$(BENCH_PATCH_DIR)/hre_eco/table_ways_$(seed).pass)

# Release 2.3, on the grade's clock
$(BENCH_PATCH_DIR)/hre_fast_b/hre_tb_pkg.sv: $(FAST_B_DESIGN) $(BENCH_PATCHES)
	$(call bench_patch_copy,$(FAST_B_SRC)/tb/hre_tb_pkg.sv)

$(BENCH_PATCH_DIR)/hre_fast_b/files.f: $(FAST_B_DESIGN) $(BENCH_PATCH_DIR)/hre_fast_b/hre_tb_pkg.sv FORCE
	$(call bench_patch_files,$(FAST_B_DESIGN),$(BENCH_PATCH_DIR)/hre_fast_b/hre_tb_pkg.sv,$@)

$(BENCH_PATCH_DIR)/hre_fast_b/lists_%.pass: $(BENCH_PATCH_DIR)/hre_fast_b/files.f FORCE
	$(call bench_patch_run,2.3,lists,+period_ns=$(FAST_PERIOD_NS))

$(BENCH_PATCH_DIR)/hre_fast_b/table_ways_%.pass: $(BENCH_PATCH_DIR)/hre_fast_b/files.f FORCE
	$(call bench_patch_run,2.3,table_ways,+period_ns=$(FAST_PERIOD_NS))

fast-b-bench-lists: $(foreach seed,$(BENCH_LISTS_SEEDS),$(BENCH_PATCH_DIR)/hre_fast_b/lists_$(seed).pass)

fast-b-bench-table-ways: $(foreach seed,$(BENCH_TABLE_SEEDS),$(BENCH_PATCH_DIR)/hre_fast_b/table_ways_$(seed).pass)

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

# $(1): copy, $(2): pattern of the failure that the run must report, $(3): run
define bench_expect_fail
	@log=$(BENCH_SELFTEST_DIR)/$(1)/$(3).log; \
	  if $(call simulate_root,$(BENCH_SELFTEST_DIR)/$(1)/files.f,$(BENCH_PATCH_TOP),1,+test=$(3)) > $$log 2>&1 \
	      && ! grep -q "BENCH FAIL" $$log; then \
	    echo "self-test: $(3) passed on the $(1) copy"; exit 1; fi; \
	  grep -m1 -E "$(2)" $$log || { grep -m8 "BENCH FAIL" $$log || tail -20 $$log; \
	    echo "self-test: $(3) on the $(1) copy failed, but not by the check under test"; exit 1; }
endef

bench-lists-selftest: bench-lists $(BENCH_SELFTEST_DIR)/locked/files.f $(BENCH_SELFTEST_DIR)/inflated/files.f
	$(call bench_expect_fail,locked,$(BENCH_ZERO_FAILURE),lists)
	$(call bench_expect_fail,inflated,$(BENCH_BOUND_FAILURE),lists)
	@echo "self-test: the locked bench fails lists on the RTL, the patched one passes it and fails it on the inflated figure, as they must"

# Self-test of the second patch, seed 1. The two sign-off mutants that only
# the regression runs cold_order and block_mark caught are planted by their
# edits in scripts/regress.mk, each in a copy of rtl/, and the patched run
# that now holds the check must fail on its copy with the check's failure.
# Cold cell 10 counts an equal figure as less, and bit 12 of the hot list's
# stripe matches is inverted, which gives a new entry a wrong block mark.
BENCH_MUTANTS := cold_order block_mark
BENCH_ORDER_FAILURE := but the walk probes [0-9a-f]+ after
BENCH_MARK_FAILURE := no automatic swap of Y

# An edit that no longer hits exactly one line stops the self-test
$(foreach mutant,$(BENCH_MUTANTS),$(BENCH_SELFTEST_DIR)/$(mutant)/files.f): $(BENCH_SELFTEST_DIR)/%/files.f: $(BENCH_PATCH_DIR)/hre/files.f FORCE
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl $(@D)/
	sed -i "$(mutant_edit_$*)" $(@D)/rtl/$(mutant_file_$*)
	test "$$(diff rtl/$(mutant_file_$*) $(@D)/rtl/$(mutant_file_$*) | grep -c '^>')" = 1
	sed 's|^rtl/|$(@D)/rtl/|' $< > $@

bench-mutants-selftest: bench-lists bench-table-ways $(foreach mutant,$(BENCH_MUTANTS),$(BENCH_SELFTEST_DIR)/$(mutant)/files.f)
	$(call bench_expect_fail,cold_order,$(BENCH_ORDER_FAILURE),lists)
	$(call bench_expect_fail,block_mark,$(BENCH_MARK_FAILURE),table_ways)
	@echo "self-test: the patched bench passes lists and table_ways on the RTL and fails each with its mutant planted, as it must"
