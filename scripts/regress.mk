# Regression runs of the testbench in tests/, on the RTL of 1.0 and on the
# patched copies of 1.1 and 2.3

REGRESS_DIR := build/regress
REGRESS_TOP := hre_regress_tb
REGRESS_SOURCES := tests/hre_regress_pkg.sv tests/hre_regress_tb.sv
REGRESS_MEND_TESTS := cold_channel sample_parity sample_positions cold_order sample_window cold_follow range_follow range_renew
REGRESS_TESTS := $(REGRESS_MEND_TESTS) block_mark slot_high
REGRESS_ECHO_TESTS := early_response early_match

.PHONY: regress eco-regress fast-b-regress

# File list of a level: cell models, the design and the bench package from
# its description, then the regression bench in place of the bench's top
# $(1): design description, $(2): file list
define regress_files
	@mkdir -p $(dir $(2))
	python3 -c 'import glob, json, os, sys; design = json.load(open(sys.argv[1])); \
	  bench = [name for name in design["bench"]["files"] if os.path.basename(name) != "hre_tb.sv"]; \
	  models = sorted(glob.glob(os.path.join(os.path.dirname(bench[0]), "models", "*.v"))); \
	  print("\n".join(models + design["files"] + bench + sys.argv[2:]))' $(1) $(REGRESS_SOURCES) > $(2)
endef

# A run passes on a zero exit with BENCH PASS as its verdict and no
# failure in its log
# $(1): level, $(2): more options of the simulator
define regress_run
	@rm -f $@
	@$(call simulate_root,$<,$(REGRESS_TOP),1,$(2) +test=$*) > $(@D)/$*.log 2>&1; \
	  status=$$?; verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(@D)/$*.log | tail -1); \
	  echo "$(1) $*: $${verdict:-no verdict} (exit $$status)"; \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" $(@D)/$*.log; then \
	    grep -m8 "BENCH FAIL" $(@D)/$*.log || tail -20 $(@D)/$*.log; exit 1; fi
	@touch $@
endef

# Release 1.0
$(REGRESS_DIR)/hre/files.f: $(DESIGN_JSON) $(REGRESS_SOURCES) FORCE
	$(call regress_files,$(DESIGN_JSON),$@)

$(REGRESS_DIR)/hre/%.pass: $(REGRESS_DIR)/hre/files.f FORCE
	$(call regress_run,1.0,)

regress: $(foreach test,$(REGRESS_TESTS),$(REGRESS_DIR)/hre/$(test).pass)

# Release 1.1, with the read response check
$(REGRESS_DIR)/hre_eco/files.f: $(ECO_DESIGN) $(REGRESS_SOURCES) FORCE
	$(call regress_files,$(ECO_DESIGN),$@)

$(REGRESS_DIR)/hre_eco/%.pass: $(REGRESS_DIR)/hre_eco/files.f FORCE
	$(call regress_run,1.1,+define+READ_RESPONSE_CHECK)

eco-regress: $(foreach test,$(REGRESS_TESTS) $(REGRESS_ECHO_TESTS),$(REGRESS_DIR)/hre_eco/$(test).pass)

# Release 2.3, on the grade's clock
$(REGRESS_DIR)/hre_fast_b/files.f: $(FAST_B_DESIGN) $(REGRESS_SOURCES) FORCE
	$(call regress_files,$(FAST_B_DESIGN),$@)

$(REGRESS_DIR)/hre_fast_b/%.pass: $(REGRESS_DIR)/hre_fast_b/files.f FORCE
	$(call regress_run,2.3,+define+READ_RESPONSE_CHECK +period_ns=$(FAST_PERIOD_NS))

fast-b-regress: $(foreach test,$(REGRESS_TESTS) $(REGRESS_ECHO_TESTS),$(REGRESS_DIR)/hre_fast_b/$(test).pass)

# Self-test: every run must fail on the design before its mend. Most 1.0
# runs take a copy of rtl/ with the mends of the lists and the sketch taken
# back. It applies tests/cases/range_renew.patch, which takes back the
# emptying of the cold list after a write of the range, and then
# tests/cases/unmended_rtl.patch, a diff of the files it names from the RTL
# before that mend back to b0b7c34. Three runs have a copy of their own.
# The copy of cold_follow has only the cold list's one-channel rule taken
# back, and that of range_renew only the emptying after a range write. The
# copy of range_follow takes back that emptying too, and has the start mark
# a cold entry outside the installed range blocked again instead of taking
# it off its list (tests/cases/range_block.patch). Either mend alone clears
# the R1 entries out of the list, and the design before range_follow's mend
# had neither. The read response runs take a copy of 1.1 without
# eco/echo_sent.patch. The block mark run has no such design and is held to
# its mutant below.
REGRESS_SELFTEST := $(REGRESS_DIR)/selftest
REGRESS_SELFTEST_RUNS := $(foreach test,$(filter-out cold_follow range_follow range_renew,$(REGRESS_MEND_TESTS)),hre:$(test)) \
  one_channel:cold_follow range_block:range_follow range_renew:range_renew

.PHONY: regress-selftest

$(REGRESS_SELFTEST)/hre/files.f: $(REGRESS_DIR)/hre/files.f tests/cases/range_renew.patch tests/cases/unmended_rtl.patch
	rm -rf $(REGRESS_SELFTEST)/hre && mkdir -p $(REGRESS_SELFTEST)/hre
	cp -r rtl $(REGRESS_SELFTEST)/hre/
	patch -s -p1 -d $(REGRESS_SELFTEST)/hre < tests/cases/range_renew.patch
	patch -s -p1 -d $(REGRESS_SELFTEST)/hre < tests/cases/unmended_rtl.patch
	sed 's|^rtl/|$(REGRESS_SELFTEST)/hre/rtl/|' $< > $@

# An edit that no longer hits exactly one line stops the self-test
$(REGRESS_SELFTEST)/one_channel/files.f: $(REGRESS_DIR)/hre/files.f
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl $(@D)/
	sed -i 's/\(\.ONE_CHANNEL *(1.\)b1)/\1b0)/' $(@D)/rtl/hre_lists.sv
	test "$$(diff rtl/hre_lists.sv $(@D)/rtl/hre_lists.sv | grep -c '^>')" = 1
	sed 's|^rtl/|$(@D)/rtl/|' $< > $@

$(REGRESS_SELFTEST)/range_block/files.f: $(REGRESS_DIR)/hre/files.f tests/cases/range_renew.patch tests/cases/range_block.patch
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl $(@D)/
	patch -s -p1 -d $(@D) < tests/cases/range_renew.patch
	patch -s -p1 -d $(@D) < tests/cases/range_block.patch
	sed 's|^rtl/|$(@D)/rtl/|' $< > $@

# A patch that leaves rtl/ as it is stops the self-test
$(REGRESS_SELFTEST)/range_renew/files.f: $(REGRESS_DIR)/hre/files.f tests/cases/range_renew.patch
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl $(@D)/
	patch -s -p1 -d $(@D) < tests/cases/range_renew.patch
	diff -rq rtl $(@D)/rtl > /dev/null; test $$? = 1
	sed 's|^rtl/|$(@D)/rtl/|' $< > $@

$(REGRESS_SELFTEST)/hre_eco/files.f: $(ECO_DESIGN) $(REGRESS_SOURCES)
	rm -rf $(REGRESS_SELFTEST)/hre_eco && mkdir -p $(REGRESS_SELFTEST)/hre_eco
	cp -r rtl tb design.json $(REGRESS_SELFTEST)/hre_eco/
	patch -s -p1 -d $(REGRESS_SELFTEST)/hre_eco < eco/echo_check.patch
	python3 eco/flow/design_paths.py $(REGRESS_SELFTEST)/hre_eco > $(REGRESS_SELFTEST)/hre_eco/design_paths.json
	$(call regress_files,$(REGRESS_SELFTEST)/hre_eco/design_paths.json,$@)

regress-selftest: $(REGRESS_SELFTEST)/hre/files.f $(REGRESS_SELFTEST)/one_channel/files.f \
    $(REGRESS_SELFTEST)/range_block/files.f $(REGRESS_SELFTEST)/range_renew/files.f $(REGRESS_SELFTEST)/hre_eco/files.f
	@for pair in $(REGRESS_SELFTEST_RUNS); do \
	  copy=$${pair%%:*}; test=$${pair#*:}; \
	  log=$(REGRESS_SELFTEST)/$$copy/$$test.log; \
	  if $(call simulate_root,$(REGRESS_SELFTEST)/$$copy/files.f,$(REGRESS_TOP),1,+test=$$test) > $$log 2>&1 \
	      && ! grep -q "BENCH FAIL" $$log; then \
	    echo "self-test: $$test passed on the design before its mend"; exit 1; fi; \
	  grep -m1 "BENCH FAIL" $$log || { tail -20 $$log; \
	    echo "self-test: $$test failed without judging"; exit 1; }; \
	done
	@for test in $(REGRESS_ECHO_TESTS); do \
	  if $(call simulate_root,$(REGRESS_SELFTEST)/hre_eco/files.f,$(REGRESS_TOP),1,+define+READ_RESPONSE_CHECK +test=$$test) \
	      > $(REGRESS_SELFTEST)/hre_eco/$$test.log 2>&1 && ! grep -q "BENCH FAIL" $(REGRESS_SELFTEST)/hre_eco/$$test.log; then \
	    echo "self-test: $$test passed on the design before its mend"; exit 1; fi; \
	  grep -m1 "BENCH FAIL" $(REGRESS_SELFTEST)/hre_eco/$$test.log || { tail -20 $(REGRESS_SELFTEST)/hre_eco/$$test.log; \
	    echo "self-test: $$test failed without judging"; exit 1; }; \
	done
	@echo "self-test: every regression run failed on the design before its mend, as it must"

# Mutants that the sign-off drew on 2.3 and its bench let through, and two
# of the slot check that the bench and the other runs let through, each
# planted by one sed edit in a copy of rtl/ and named after the run that
# must catch it. The files edited are the same in every release. Cold cell
# 10 counts an equal figure as less, a new hot entry takes the block mark of
# hot entry 12 whatever its stripe, the sample register counts idle cycles
# as requests, and the slot check compares stripe A of each slot with the
# command's A on bits 30:0 only. block_mark_flight is the fault that the
# block mark run was first written for: a new hot entry takes the block mark
# of the insert in flight when the stripes differ, and slot_high_b compares
# stripe B of each slot with the command's A on bits 30:0 only.
REGRESS_MUTANT_DIR := $(REGRESS_DIR)/mutants
REGRESS_MUTANTS := cold_order block_mark block_mark_flight sample_window slot_high slot_high_b

mutant_file_cold_order := hre_lists_array.sv
mutant_edit_cold_order := s/(ASCENDING ? cell_less\[j\]/(ASCENDING ? (cell_less[j] | (j == 10 \&\& cell_equal[j]))/
mutant_file_block_mark := hre_lists_array.sv
mutant_edit_block_mark := s/count_stripes <= shifted(\(.*\));/count_stripes <= shifted(\1) ^ (DEPTH'(1) << 12);/
mutant_file_block_mark_flight := hre_lists_array.sv
mutant_edit_block_mark_flight := s/shifted(stripe_raw \& kept, flight_stripe,/shifted(stripe_raw \& kept, ~flight_stripe,/
mutant_test_block_mark_flight := block_mark
mutant_file_sample_window := hre_sketch.sv
mutant_edit_sample_window := s/if (sample_arrives \& (held_passed_q/if (1'b1 \& (held_passed_q/
mutant_file_slot_high := hre_swap_start.sv
mutant_edit_slot_high := s/if ((slot_stripe_a\[s\*32 +: 32\] == stripe_a)/if ((slot_stripe_a[s*32 +: 31] == stripe_a)/
mutant_file_slot_high_b := hre_swap_start.sv
mutant_edit_slot_high_b := s/| (slot_stripe_b\[s\*32 +: 32\] == stripe_a))/| (slot_stripe_b[s*32 +: 31] == stripe_a))/
mutant_test_slot_high_b := slot_high

# Each mutant with its run, as MUTANT:RUN
REGRESS_MUTANT_RUNS := $(foreach mutant,$(REGRESS_MUTANTS),$(mutant):$(or $(mutant_test_$(mutant)),$(mutant)))

.PHONY: regress-mutants-selftest

# An edit that no longer applies to exactly one line stops the self-test
$(REGRESS_MUTANT_DIR)/%/files.f: $(REGRESS_DIR)/hre/files.f FORCE
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl $(@D)/
	sed -i "$(mutant_edit_$*)" $(@D)/rtl/$(mutant_file_$*)
	test "$$(diff rtl/$(mutant_file_$*) $(@D)/rtl/$(mutant_file_$*) | grep -c '^>')" = 1
	sed 's|^rtl/|$(@D)/rtl/|' $< > $@

regress-mutants-selftest: $(foreach mutant,$(REGRESS_MUTANTS),$(REGRESS_MUTANT_DIR)/$(mutant)/files.f)
	@for pair in $(REGRESS_MUTANT_RUNS); do \
	  mutant=$${pair%%:*}; test=$${pair#*:}; \
	  log=$(REGRESS_MUTANT_DIR)/$$mutant/$$test.log; \
	  if $(call simulate_root,$(REGRESS_MUTANT_DIR)/$$mutant/files.f,$(REGRESS_TOP),1,+test=$$test) > $$log 2>&1 \
	      && ! grep -q "BENCH FAIL" $$log; then \
	    echo "self-test: $$test passed with the mutant $$mutant planted"; exit 1; fi; \
	  verdict=$$(grep -m1 "BENCH FAIL" $$log) || { tail -20 $$log; \
	    echo "self-test: $$test failed without judging on the mutant $$mutant"; exit 1; }; \
	  echo "$$mutant: $$verdict"; \
	done
	@echo "self-test: every mutant run failed, as it must"
