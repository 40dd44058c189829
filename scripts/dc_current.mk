# DC current of the supply grids
# sign-off's IR check writes the current of every resistor of its grid model,
# and each is compared with the kit's limit for the width or cut count that
# carries it. The IR folders can point at another sign-off output
DC_CURRENT := python3 scripts/dc_current.py
DC_CURRENT_DIR ?= build/dc_current
DC_CURRENT_CELL_LEF := $(KIT_CELLS)/lef/sg13g2_stdcell.lef
DC_CURRENT_LANE_IR ?= build/signoff/$(LANE)/ir
DC_CURRENT_LANE_DEF ?= build/$(LANE)/final.def
DC_CURRENT_TOP_IR ?= build/signoff/$(TOP)/ir
DC_CURRENT_TOP_DEF ?= build/$(TOP)/final.def
DC_CURRENT_LANE_LEF ?= $(LANE_VIEWS)/$(LANE).lef

dc-current-lane:
	$(DC_CURRENT) --name $(LANE) --def $(DC_CURRENT_LANE_DEF) --ir $(DC_CURRENT_LANE_IR) \
	  --lef $(TECH_LEF) --lef $(DC_CURRENT_CELL_LEF) \
	  --straps Metal5 --report $(DC_CURRENT_DIR)/$(LANE).txt

dc-current-top:
	$(DC_CURRENT) --name $(TOP) --def $(DC_CURRENT_TOP_DEF) --ir $(DC_CURRENT_TOP_IR) \
	  --lef $(TECH_LEF) --lef $(DC_CURRENT_CELL_LEF) --lef $(SRAM_LEF) --lef $(DC_CURRENT_LANE_LEF) \
	  --entry signoff/$(TOP).toml --inside $(SRAM) --pins $(LANE) --report $(DC_CURRENT_DIR)/$(TOP).txt

# the case draws one TopMetal2 strap of VDD 0.5 um wide, and the 10 mA it
# carries are over the 8 mA of that width
DC_CURRENT_CASE := tests/cases/dc_current_narrow
DC_CURRENT_CASE_REPORT := $(DC_CURRENT_DIR)/case/dc_current.txt

check-dc-current-case:
	@mkdir -p $(DC_CURRENT_DIR)/case
	@if $(DC_CURRENT) --name dc_current_narrow --def $(DC_CURRENT_CASE)/final.def --ir $(DC_CURRENT_CASE)/ir \
	  --lef $(TECH_LEF) --entry $(DC_CURRENT_CASE)/sources.toml --report $(DC_CURRENT_CASE_REPORT) \
	  > $(DC_CURRENT_DIR)/case/dc_current.log 2>&1; then \
	  echo "DC current check passed a strap over its limit"; exit 1; fi
	@grep -A1 "^Rows over their limit: 1$$" $(DC_CURRENT_CASE_REPORT) | \
	  grep -q "VDD TopMetal2 (2.000, 5.000) to (50.000, 5.000): 10 mA on 0.500 um .*ratio 1.2500" && \
	  grep -q "1 rows over their limit, 0 errors" $(DC_CURRENT_CASE_REPORT) || \
	  { echo "DC current check failed the case for another reason"; cat $(DC_CURRENT_DIR)/case/dc_current.log; exit 1; }
	@echo "DC current check found the narrowed strap"

dc-current: dc-current-lane dc-current-top check-dc-current-case

.PHONY: dc-current dc-current-lane dc-current-top check-dc-current-case
