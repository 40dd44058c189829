LANE_BENCH_DIR := build/lane_bench
LANE_BENCH_RTL := rtl/lane/kamchatka_lane.sv
LANE_BENCH_SEEDS := 1 2
LANE_BENCH_PARTS = $(filter-out $(LANE_BENCH_RTL),$(sort $(wildcard rtl/lane/*.sv)))
LANE_BENCH_COMMON = tb/cells/sg13g2_slgcp_1.v rtl/kamchatka_pkg.sv rtl/kamchatka_clock_gate.sv
lane_bench_run = SIM_COMMAND="$(SIM) $(SIM_OPTIONS) $(LANE_BENCH_COMMON) $(1)" SIM_TOP="$(SIM_TOP)" \
  bash tests/lane/lane_bench.sh
LANE_BENCH = $(call lane_bench_run,$(LANE_BENCH_PARTS))

.PHONY: lane-checks lane-bench lane-cases

lane-checks: lane-bench lane-cases

lane-bench:
	@status=0; \
	for seed in $(LANE_BENCH_SEEDS); do \
	  $(LANE_BENCH) $(LANE_BENCH_DIR)/bench_$$seed.log $(LANE_BENCH_RTL) $$seed || status=1; \
	done; \
	exit $$status

# broken lanes
# each case is a copy of one lane file with one edit, the top file unless
# the case names another, and the bench has to fail on it with the expected
# message
LANE_CASES := flags_lost every_cycle outside_loads inside_not_reset sum_restart zero_fallback table_every_cycle \
  sum_last_row
lane_flags_lost_MESSAGE := outside pixel [0-9]+: flags expected
lane_every_cycle_MESSAGE := loaded at the edge after cycle [0-9]+ with no pixel in its load cycles
lane_outside_loads_MESSAGE := loaded at the edge after cycle [0-9]+ in cycle [0-9]+ of outside pixel [0-9]+, which does not load it
lane_inside_not_reset_MESSAGE := loaded at the edge after cycle [0-9]+ after the reset in cycle [0-9]+ cut pixel [0-9]+
lane_sum_restart_MESSAGE := inside pixel [0-9]+: out_pixel expected [0-9a-f]+, seen [0-9a-f]+
lane_zero_fallback_MESSAGE := inside pixel [0-9]+ \(zero weight sum\): out_pixel expected [0-9a-f]+, seen [0-9a-f]+
lane_table_every_cycle_MESSAGE := table write register \(u_table.write_address, write_data\) loaded at the edge after cycle [0-9]+ with cfg_valid low
lane_sum_last_row_MESSAGE := weight sums \(weight_sum, weighted_sum\) not clocked at the edge after cycle [0-9]+, in cycle 10 of inside pixel [0-9]+, which loads it
lane_zero_fallback_FILE := rtl/lane/kamchatka_lane_divide.sv
lane_table_every_cycle_FILE := rtl/lane/kamchatka_lane_table.sv

define lane_case
lane_$(1)_FILE ?= $(LANE_BENCH_RTL)
lane_$(1)_COPY = $(LANE_BENCH_DIR)/cases/$(1)/$$(notdir $$(lane_$(1)_FILE))
lane_$(1)_PARTS = $$(patsubst $$(lane_$(1)_FILE),$$(lane_$(1)_COPY),$$(LANE_BENCH_PARTS))
lane_$(1)_TOP = $$(patsubst $$(lane_$(1)_FILE),$$(lane_$(1)_COPY),$$(LANE_BENCH_RTL))
lane-case-$(1):
	@mkdir -p $(LANE_BENCH_DIR)/cases/$(1)
	@sed -f tests/cases/lane_$(1)/edit.sed $$(lane_$(1)_FILE) > $$(lane_$(1)_COPY)
	@if cmp -s $$(lane_$(1)_FILE) $$(lane_$(1)_COPY); then \
	  echo "$(1): the edit does not apply to $$(lane_$(1)_FILE)"; exit 1; fi
	@if $$(call lane_bench_run,$$(lane_$(1)_PARTS)) $(LANE_BENCH_DIR)/cases/$(1)/bench.log $$(lane_$(1)_TOP) 1 \
	  > $(LANE_BENCH_DIR)/cases/$(1)/result.txt; then \
	  echo "$(1): the bench passed a broken lane"; exit 1; fi
	@grep -q -E '^LANE FAIL: .*$$(lane_$(1)_MESSAGE)' $(LANE_BENCH_DIR)/cases/$(1)/bench.log || \
	  { echo "$(1): the bench failed for another reason"; grep '^LANE' $(LANE_BENCH_DIR)/cases/$(1)/bench.log | head -n 5; exit 1; }
	@echo "$(1): the bench failed as it should"
	@grep -m 1 -E '$$(lane_$(1)_MESSAGE)' $(LANE_BENCH_DIR)/cases/$(1)/bench.log | sed 's/^/  /'
.PHONY: lane-case-$(1)
endef
$(foreach case,$(LANE_CASES),$(eval $(call lane_case,$(case))))

lane-cases: $(addprefix lane-case-,$(LANE_CASES))
