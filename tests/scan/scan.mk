SCAN_DIR := build/scan
SCAN_LANE_NETLIST := build/$(LANE)/final.v
SCAN_TOP_NETLIST = $(firstword $(wildcard build/$(TOP)/final.v) build/$(TOP)/place.v)
SCAN_SYNTH_NETLISTS := build/synth/$(LANE)/$(LANE).v build/synth/$(TOP)/$(TOP).v
SCAN_CELL_MODELS := $(KIT_CELLS)/verilog/sg13g2_stdcell.v $(KIT_CELLS)/verilog/sg13g2_udp.v
SCAN_SRAM_MODELS := $(KIT_SRAM)/verilog/$(SRAM).v $(KIT_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

SCAN_NETLIST_SIM = SIM_COMMAND="$(SIM) $(SIM_OPTIONS) $(SIM_NETLIST) -DFUNCTIONAL $(SCAN_CELL_MODELS) $(SCAN_SRAM_MODELS)" \
  SIM_TOP="$(SIM_TOP)"
SCAN_RTL_SIM = SIM_COMMAND="$(SIM) $(SIM_OPTIONS) -DFUNCTIONAL $(SCAN_SRAM_MODELS) tb/cells/sg13g2_slgcp_1.v" \
  SIM_TOP="$(SIM_TOP)"

.PHONY: scan-checks scan-shift scan-capture reset-state scan-cases

scan-checks: scan-shift scan-capture reset-state scan-cases

# shift and capture on each level
# the netlists are not made here, because each level's layout is a long run
# of its own, and a missing netlist fails the target
scan-shift-lane:
	@$(SCAN_NETLIST_SIM) scripts/scan_bench.sh shift $(SCAN_DIR)/lane_shift scan_lane_tb $(SCAN_LANE_NETLIST)
	@cat $(SCAN_DIR)/lane_shift/chains.txt

scan-shift-top:
	@$(SCAN_NETLIST_SIM) scripts/scan_bench.sh shift $(SCAN_DIR)/top_shift scan_top_tb $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST)
	@cat $(SCAN_DIR)/top_shift/chains.txt

scan-capture-lane:
	@$(SCAN_NETLIST_SIM) scripts/scan_bench.sh capture $(SCAN_DIR)/lane_capture scan_lane_tb $(SCAN_LANE_NETLIST)
	@grep -e '^zeros' -e '^ones' $(SCAN_DIR)/lane_capture/capture.log

scan-capture-top:
	@$(SCAN_NETLIST_SIM) scripts/scan_bench.sh capture $(SCAN_DIR)/top_capture scan_top_tb $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST)
	@grep -e '^zeros' -e '^ones' $(SCAN_DIR)/top_capture/capture.log

scan-shift: scan-shift-lane scan-shift-top
scan-capture: scan-capture-lane scan-capture-top
.PHONY: scan-shift-lane scan-shift-top scan-capture-lane scan-capture-top

# reset state in four states
reset-state-rtl:
	@$(SCAN_RTL_SIM) scripts/reset_bench.sh rtl $(SCAN_DIR)/reset $(TOP_RTL)

reset-state-synth:
	@$(SCAN_NETLIST_SIM) scripts/reset_bench.sh synthesized_netlist $(SCAN_DIR)/reset $(SCAN_SYNTH_NETLISTS)

reset-state-layout:
	@$(SCAN_NETLIST_SIM) scripts/reset_bench.sh layout_netlist $(SCAN_DIR)/reset $(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST)

reset-state: reset-state-rtl reset-state-synth reset-state-layout
.PHONY: reset-state-rtl reset-state-synth reset-state-layout

# faulty netlists
# each case is a copy of a good netlist with one fault, and its bench has to
# fail on it with the expected message
SCAN_CASES := link enable bypass unreset
link_NETLIST = $(SCAN_LANE_NETLIST)
link_BENCH = $(SCAN_NETLIST_SIM) scripts/scan_bench.sh shift $(SCAN_DIR)/case_link scan_lane_tb $(SCAN_DIR)/cases/link.v
link_MESSAGE := with no scan input behind it
enable_NETLIST = $(SCAN_LANE_NETLIST)
enable_BENCH = $(SCAN_NETLIST_SIM) scripts/scan_bench.sh shift $(SCAN_DIR)/case_enable scan_lane_tb $(SCAN_DIR)/cases/enable.v
enable_MESSAGE := ^chain 1: (cycle|scan_out)
bypass_NETLIST = $(SCAN_TOP_NETLIST)
bypass_BENCH = $(SCAN_NETLIST_SIM) scripts/scan_bench.sh capture $(SCAN_DIR)/case_bypass scan_top_tb $(SCAN_DIR)/cases/bypass.v \
  $(SCAN_LANE_NETLIST)
bypass_MESSAGE := ^zeros: .* has RESET_B 0 at the capture edge
unreset_NETLIST = build/synth/$(TOP)/$(TOP).v
unreset_BENCH = $(SCAN_NETLIST_SIM) scripts/reset_bench.sh unreset $(SCAN_DIR)/case_unreset build/synth/$(LANE)/$(LANE).v \
  $(SCAN_DIR)/cases/unreset.v
unreset_MESSAGE := ^in reset, edge 2: a control output is unknown

define scan_case
scan-case-$(1):
	@mkdir -p $(SCAN_DIR)/cases
	@tclsh scripts/scan_case.tcl $(1) $$($(1)_NETLIST) $(SCAN_DIR)/cases/$(1).v > $(SCAN_DIR)/cases/$(1).txt
	@if $$($(1)_BENCH) > $(SCAN_DIR)/cases/$(1).log 2>&1; then \
	  echo "$(1): the bench passed a netlist with a fault"; exit 1; fi
	@cat $(SCAN_DIR)/cases/$(1).log $$$$(find $(SCAN_DIR)/case_$(1) -name '*.log') | grep -q -E '$$($(1)_MESSAGE)' || \
	  { echo "$(1): the bench failed for another reason"; tail -n 12 $(SCAN_DIR)/cases/$(1).log; exit 1; }
	@echo "$$$$(cat $(SCAN_DIR)/cases/$(1).txt), and the bench failed as it should"
.PHONY: scan-case-$(1)
endef
$(foreach case,$(SCAN_CASES),$(eval $(call scan_case,$(case))))

scan-cases: $(addprefix scan-case-,$(SCAN_CASES))
