# ====================================================================
# tests.mk
# Checks of the patched cases and testbench
# ====================================================================

ECO_TEST_DIR := $(patsubst %/,%,$(dir $(ECO_SOURCE)))

# Run of the patched bench that carries the set_status test
ECO_BENCH_RUN := +test=coef_race +also=set_status

.PHONY: eco-case-diff eco-case-diff-negative eco-bench eco-bench-base-negative

# --------------------------------------------------------------------
# Cases
# --------------------------------------------------------------------

eco-case-diff: $(ECO_SOURCE)/ready
	@python3 scripts/case_diff.py tests/cases $(ECO_SOURCE)/tests/cases > $(ECO_TEST_DIR)/case_diff.log; \
	status=$$?; \
	cat $(ECO_TEST_DIR)/case_diff.log; \
	test $$status -eq 0

# Bit 20 of the last status beat of coef_race (record 3, DSP, set 0) is
# cleared in a copy. The comparison must fail and name that word.
ECO_NEGATIVE_CASES := $(ECO_TEST_DIR)/case_diff_negative

eco-case-diff-negative: $(ECO_SOURCE)/ready
	rm -rf $(ECO_NEGATIVE_CASES)
	cp -r $(ECO_SOURCE)/tests/cases $(ECO_NEGATIVE_CASES)
	sed -i '$$ s/^03108000$$/03008000/' $(ECO_NEGATIVE_CASES)/coef_race/expect.hex
	@tail -1 $(ECO_NEGATIVE_CASES)/coef_race/expect.hex | grep -qx 03008000 \
	    || { echo "eco-case-diff-negative: the status beat was not found"; exit 1; }
	@word=$$(( $$(wc -l < $(ECO_NEGATIVE_CASES)/coef_race/expect.hex) - 2 )); \
	python3 scripts/case_diff.py tests/cases $(ECO_NEGATIVE_CASES) > $(ECO_TEST_DIR)/case_diff_negative.log; \
	status=$$?; \
	grep "^FAIL" $(ECO_TEST_DIR)/case_diff_negative.log; \
	echo "eco-case-diff-negative: exit $$status, changed word $$word"; \
	test $$status -eq 1 && grep -q "^FAIL coef_race expect.hex word $$word: base 03108000, copy 03008000" \
	    $(ECO_TEST_DIR)/case_diff_negative.log \
	    || { echo "eco-case-diff-negative: the changed bit was not found"; exit 1; }

# --------------------------------------------------------------------
# Testbench
# --------------------------------------------------------------------

# $(1) log name, $(2) file list, $(3) plusargs, $(4) test of the exit status and log
define eco_bench
	@start=$$(date +%s); \
	$(SIM) -f $(2) $(3) > $(ECO_TEST_DIR)/$(1).log 2>&1; \
	status=$$?; \
	grep -E "^(BENCH|run |set status)" $(ECO_TEST_DIR)/$(1).log | head -6; \
	echo "$(1): exit $$status, $$(( $$(date +%s) - start )) s"; \
	$(4)
endef

eco-bench: $(ECO_SOURCE)/ready
	$(call eco_bench,bench,$(ECO_SOURCE)/tb/files.f,$(ECO_BENCH_RUN), \
	    test $$status -eq 0 && grep -q "^BENCH PASS" $(ECO_TEST_DIR)/bench.log)

# The patched bench and cases on the unchanged RTL, whose status beats
# never carry the set. The bench must report bit 21.
$(ECO_TEST_DIR)/base_files.f: $(ECO_SOURCE)/ready
	sed 's#^-y $(ECO_SOURCE)/rtl$$#-y rtl#' $(ECO_SOURCE)/tb/files.f > $@
	@grep -qx -- "-y rtl" $@ || { echo "no RTL folder in $(ECO_SOURCE)/tb/files.f"; exit 1; }

eco-bench-base-negative: $(ECO_TEST_DIR)/base_files.f
	$(call eco_bench,bench_base_negative,$<,+test=set_status, \
	    test $$status -ne 0 && grep -q "^BENCH FAIL.*bit 21" $(ECO_TEST_DIR)/bench_base_negative.log \
	    || { echo "eco-bench-base-negative: the missing set bit was not found"; exit 1; })
