FRAME_STORE_DIR := build/frame_store
FRAME_STORE_RTL := rtl/kamchatka_frame_store.sv
FRAME_STORE_SEEDS := 1 2
FRAME_STORE_SOURCES = $(KIT_SRAM)/verilog/$(SRAM).v $(KIT_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tb/cells/sg13g2_slgcp_1.v rtl/kamchatka_pkg.sv rtl/kamchatka_clock_gate.sv rtl/kamchatka_sram_1024x64.sv
FRAME_STORE_BENCH = SIM_COMMAND="$(SIM) $(SIM_OPTIONS) -DFUNCTIONAL $(FRAME_STORE_SOURCES)" SIM_TOP="$(SIM_TOP)" \
  bash tests/frame_store/frame_store_bench.sh

.PHONY: frame-store-checks frame-store-bench frame-store-cases

frame-store-checks: frame-store-bench frame-store-cases

frame-store-bench:
	@status=0; \
	for seed in $(FRAME_STORE_SEEDS); do \
	  $(FRAME_STORE_BENCH) $(FRAME_STORE_DIR)/bench_$$seed.log $(FRAME_STORE_RTL) $$seed || status=1; \
	done; \
	exit $$status

# broken frame stores
# each case is a copy of the frame store with one edit, and the bench has to
# fail on it with the expected message
FRAME_STORE_CASES := no_invalidate always_read outside_read outside_none no_hold no_reset_clear
frame_store_no_invalidate_MESSAGE := \(write at the read address\) bank 2: expected a read of [0-9a-f]+, the macro was idle
frame_store_always_read_MESSAGE := a read of [0-9a-f]+ that was not expected, the tag holds it
frame_store_outside_read_MESSAGE := a read of [0-9a-f]+ that was not expected, the pixel is outside the sector and the tag is valid
frame_store_outside_none_MESSAGE := bank [0-7]: expected a read of [0-9a-f]+, the macro was idle
frame_store_no_hold_MESSAGE := taps of line bank [0-3] .* expected [0-9a-f]+, seen [0-9a-f]+
frame_store_no_reset_clear_MESSAGE := \(reset [^)]*\) bank [0-7]: expected a read of [0-9a-f]+, the macro was idle

define frame_store_case
frame-store-case-$(1):
	@mkdir -p $(FRAME_STORE_DIR)/cases/$(1)
	@sed -f tests/cases/frame_store_$(1)/edit.sed $(FRAME_STORE_RTL) > $(FRAME_STORE_DIR)/cases/$(1)/kamchatka_frame_store.sv
	@if cmp -s $(FRAME_STORE_RTL) $(FRAME_STORE_DIR)/cases/$(1)/kamchatka_frame_store.sv; then \
	  echo "$(1): the edit does not apply to $(FRAME_STORE_RTL)"; exit 1; fi
	@if $(FRAME_STORE_BENCH) $(FRAME_STORE_DIR)/cases/$(1)/bench.log \
	  $(FRAME_STORE_DIR)/cases/$(1)/kamchatka_frame_store.sv 1 > $(FRAME_STORE_DIR)/cases/$(1)/result.txt; then \
	  echo "$(1): the bench passed a broken frame store"; exit 1; fi
	@grep -q -E '^FRAME STORE FAIL: .*$$(frame_store_$(1)_MESSAGE)' $(FRAME_STORE_DIR)/cases/$(1)/bench.log || \
	  { echo "$(1): the bench failed for another reason"; grep '^FRAME STORE' $(FRAME_STORE_DIR)/cases/$(1)/bench.log | head -n 5; exit 1; }
	@echo "$(1): the bench failed as it should"
	@grep -m 1 -E '$$(frame_store_$(1)_MESSAGE)' $(FRAME_STORE_DIR)/cases/$(1)/bench.log | sed 's/^/  /'
.PHONY: frame-store-case-$(1)
endef
$(foreach case,$(FRAME_STORE_CASES),$(eval $(call frame_store_case,$(case))))

frame-store-cases: $(addprefix frame-store-case-,$(FRAME_STORE_CASES))
