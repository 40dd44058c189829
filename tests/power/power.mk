# bank reads of the frame store in the workload run
# the counter is bound into the frame store, so the testbench stays as it is;
# BANK_READS_RTL names the RTL to count, this checkout's or release 1.1's,
# which bank-reads-1.1 takes from its commit with ECO 1's patch applied
BANK_READS_DIR ?= build/bank_reads/current
BANK_READS_RTL ?= rtl
BANK_READS_SOURCES = $(BANK_READS_RTL)/kamchatka_pkg.sv \
  $(filter-out $(BANK_READS_RTL)/kamchatka_pkg.sv,$(sort $(wildcard $(BANK_READS_RTL)/*.sv))) \
  $(sort $(wildcard $(BANK_READS_RTL)/lane/*.sv))
BANK_READS_TB ?= tb
BANK_READS_MODELS ?= tb/kamchatka_sram_fault_pkg.sv tb/kamchatka_sram_faults.sv \
  $(KIT_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BANK_READS_BENCH = tb/cells/sg13g2_slgcp_1.v $(BANK_READS_TB)/kamchatka_model_pkg.sv $(BANK_READS_TB)/kamchatka_tb.sv
RELEASE_1_1 := 53687c2
# release 3.0's bench is the last without the memory test's ports
RELEASE_1_1_BENCH := 03a8747
RELEASE_1_1_DIR := build/bank_reads/release_1_1

bank-reads:
	@mkdir -p $(BANK_READS_DIR)
	$(SIM) $(SIM_OPTIONS) -DFUNCTIONAL $(BANK_READS_MODELS) $(BANK_READS_SOURCES) $(BANK_READS_BENCH) \
	  tests/power/bank_reads.sv $(SIM_TOP) kamchatka_tb +test=workload +period_ns=10 > $(BANK_READS_DIR)/workload.log 2>&1 || \
	  { echo 'the workload run failed'; tail -n 5 $(BANK_READS_DIR)/workload.log; exit 1; }
	@grep -v -e '^FIGURE' $(BANK_READS_DIR)/workload.log | tail -n 1 | grep -qx 'BENCH PASS' || \
	  { echo 'the workload run did not pass'; tail -n 5 $(BANK_READS_DIR)/workload.log; exit 1; }
	@grep '^FIGURE' $(BANK_READS_DIR)/workload.log | tee $(BANK_READS_DIR)/figures.txt

bank-reads-1.1:
	@rm -rf $(RELEASE_1_1_DIR)/src && mkdir -p $(RELEASE_1_1_DIR)/src
	git archive $(RELEASE_1_1) rtl eco | tar -x -C $(RELEASE_1_1_DIR)/src
	git archive $(RELEASE_1_1_BENCH) tb | tar -x -C $(RELEASE_1_1_DIR)/src
	patch -s -p1 -d $(RELEASE_1_1_DIR)/src < $(RELEASE_1_1_DIR)/src/eco/rtl.patch
	$(MAKE) bank-reads BANK_READS_RTL=$(RELEASE_1_1_DIR)/src/rtl BANK_READS_DIR=$(RELEASE_1_1_DIR) \
	  BANK_READS_TB=$(RELEASE_1_1_DIR)/src/tb \
	  BANK_READS_MODELS="$(KIT_SRAM)/verilog/$(SRAM).v $(KIT_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

.PHONY: bank-reads bank-reads-1.1
