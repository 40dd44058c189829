MEMORY_TEST_DIR := build/memory_test
MEMORY_TEST_RTL := rtl/kamchatka_memory_test.sv
MEMORY_TEST_OTHER_RTL = $(filter-out rtl/kamchatka_pkg.sv $(MEMORY_TEST_RTL),$(sort $(wildcard rtl/*.sv))) \
  $(sort $(wildcard rtl/lane/*.sv))

.PHONY: memory-test-cases

# broken controllers
# each case is a copy of the controller with one edit, built into the top's
# bench, and the one run that covers the edit has to fail with the expected
# message
MEMORY_TEST_CASES := ascending compare_bit
memory_test_ascending_RUN := test=memory_faults
memory_test_ascending_MESSAGE := bist_fail\[5\] low after edge [0-9]+ of the test .*idempotent coupling
memory_test_compare_bit_RUN := test=memory_faults
memory_test_compare_bit_MESSAGE := bist_fail\[5\] low after edge [0-9]+ of the test .*stuck-at-1 at address 37 bit 37

define memory_test_case
memory-test-case-$(1):
	@mkdir -p $(MEMORY_TEST_DIR)/$(1)
	@sed -f tests/cases/memory_test_$(1)/edit.sed $(MEMORY_TEST_RTL) > $(MEMORY_TEST_DIR)/$(1)/kamchatka_memory_test.sv
	@if cmp -s $(MEMORY_TEST_RTL) $(MEMORY_TEST_DIR)/$(1)/kamchatka_memory_test.sv; then \
	  echo "$(1): the edit does not apply to $(MEMORY_TEST_RTL)"; exit 1; fi
	@if $(MAKE) --no-print-directory -f tb/bench.mk bench BENCH_DIR=$(MEMORY_TEST_DIR)/$(1) \
	  BENCH_RTL="rtl/kamchatka_pkg.sv $(MEMORY_TEST_DIR)/$(1)/kamchatka_memory_test.sv $(MEMORY_TEST_OTHER_RTL)" \
	  BENCH_RUNS=$(memory_test_$(1)_RUN) > $(MEMORY_TEST_DIR)/$(1)/result.txt 2>&1; then \
	  echo "$(1): the bench passed a broken controller"; exit 1; fi
	@grep -q -E '^BENCH FAIL .*$$(memory_test_$(1)_MESSAGE)' $(MEMORY_TEST_DIR)/$(1)/$(subst =,-,$(memory_test_$(1)_RUN)).log || \
	  { echo "$(1): the bench failed for another reason"; tail -n 5 $(MEMORY_TEST_DIR)/$(1)/result.txt; exit 1; }
	@echo "$(1): the bench failed as it should"
	@grep -m 1 '^BENCH FAIL' $(MEMORY_TEST_DIR)/$(1)/$(subst =,-,$(memory_test_$(1)_RUN)).log | sed 's/^/  /'
.PHONY: memory-test-case-$(1)
endef
$(foreach case,$(MEMORY_TEST_CASES),$(eval $(call memory_test_case,$(case))))

memory-test-cases: $(addprefix memory-test-case-,$(MEMORY_TEST_CASES))
