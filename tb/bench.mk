BENCH_DIR ?= build/bench
BENCH_JOBS ?= 4
BENCH_PERIOD_NS ?= 10

# the kit's core behind the bench's own fault layer
BENCH_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_SRAM_MODELS = tb/kamchatka_sram_fault_pkg.sv tb/kamchatka_sram_faults.sv \
  $(BENCH_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_RTL = rtl/kamchatka_pkg.sv \
  $(filter-out rtl/kamchatka_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  $(sort $(wildcard rtl/lane/*.sv))
BENCH_SOURCES = tb/cells/sg13g2_slgcp_1.v tb/kamchatka_model_pkg.sv tb/kamchatka_tb.sv
BENCH_BINARY = $(BENCH_DIR)/obj/Vkamchatka_tb

# one entry per run, the plusargs joined by commas
BENCH_RUNS ?= test=basic test=r4 test=r3 test=backpressure test=r6 test=resets,seed=1 \
  test=config_reset test=swap test=workload test=frame_end test=frame_end_rules test=frame_end_alternate \
  test=memory_traffic test=memory_resets test=memory_faults test=memory_scan

.PHONY: bench bench-build

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_SRAM_MODELS) $(BENCH_RTL) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL --top-module kamchatka_tb -Mdir $(BENCH_DIR)/obj \
	  $(BENCH_SRAM_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_BINARY)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
	  log=$(BENCH_DIR)/$$(echo $$run | tr '=,' '-_').log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) $$args > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1); \
	  if [ "$$verdict" = 'BENCH PASS' ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-22s pass %6.1f s\n' $$run $$seconds; \
	  else \
	    printf '%-22s FAIL %6.1f s\n' $$run $$seconds; tail -n 3 $$log; status=1; \
	  fi; \
	done; \
	exit $$status
